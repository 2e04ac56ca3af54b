b_oai OAI22xp33_ASAP7_75t_R b_oai OAI22xp5_ASAP7_75t_R
b_fa FAx1_ASAP7_75t_R b_fa_eco_a XNOR2xp5_ASAP7_75t_R b_fa_eco_b XNOR2xp5_ASAP7_75t_R b_fa_eco_c AO22x1_ASAP7_75t_R
b_inv INVxp33_ASAP7_75t_R b_inv INVxp67_ASAP7_75t_R
