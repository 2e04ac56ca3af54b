# The normalizer sits behind the min tracker, whose minima reach it late in the decoder cycle
# (about 700 ps of 833 on the grade's routed layout at SS), while the code comes straight from a
# register; it is built for the shortest path from the minimum.
create_clock -name normalizer_clk -period 833
set_input_delay 0 -clock normalizer_clk [get_ports code*]
set_input_delay 700 -clock normalizer_clk [get_ports magnitude*]
set_output_delay 0 -clock normalizer_clk [all_outputs]
