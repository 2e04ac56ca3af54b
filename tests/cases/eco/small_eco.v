module small (clk, in, out);
 input clk;
 input [1:0] in;
 output out;

 wire n1;
 wire n2;
 /* the replaced cells */
 OAI22xp5_ASAP7_75t_R b_oai (.A1(in[0]), .A2(in[1]), .B1(n1), .B2(n2), .Y(n1));
 INVxp67_ASAP7_75t_R b_inv (.A(n1),
    .Y(n2));
 // a flop with an escaped name
 SDFHx1_ASAP7_75t_R \u_x.bit[0]  (.CLK(clk), .D(n2), .SE(1'b0), .SI(1'b0), .QN(out));
 fakeram_256x64 u_ram (.clk(clk),
    .rd_out({n1,
    n2}));
 assign n3 = n2;
endmodule
