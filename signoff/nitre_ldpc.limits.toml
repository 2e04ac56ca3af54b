kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.0
fakeram_256x64 = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "dec_clk"
modes = ["func"]
period_ns = 1.0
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

[[goal]]
figure = "bench_hard2_cycles"
max = 2750

# the outline at which the frozen design reads 51.5% by the specification's measure, the lower edge
# of the 52% target, so that the kit-update ECO can add area inside the same outline
[[goal]]
figure = "die_area_um2"
max = 56800
