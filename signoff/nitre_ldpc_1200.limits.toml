kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the macro figures given at 1.0 GHz, scaled to the 1,200 MHz decoder clock
[power.macro_mw]
fakeram7_256x256 = 7.2
fakeram_256x128 = 4.8
fakeram7_64x256 = 3.6
fakeram_256x64 = 3.6

# every crossing and reset bound shorter than the 833 ps decoder period
[timing]
max_delay_ns = 0.8

# the 1,200 MHz grade for a 2,400 MT/s flash bus
[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = "dec_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "sr_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_max_iteration_cycles"
max = 1250

[[goal]]
figure = "bench_max_init_cycles"
max = 216

# four decoders a channel at 2,400 MT/s: 1,152 bytes every 480 ns each, 1,920 ns a codeword
[[goal]]
figure = "bench_hard2_cycles"
max = 2304

# the grade's own outline, 289.440 x 194.400 um, at which its routed design reads 52%
[[goal]]
figure = "die_area_um2"
max = 56300
