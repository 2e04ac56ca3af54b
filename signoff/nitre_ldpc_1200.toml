# The 1,200 MHz speed grade: the frozen RTL on the updated kit from synthesis on, laid out by the
# frozen database's flow with the grade's settings (make gds-1200, flow/levels/nitre_ldpc_1200.*).
include = ["signoff/nitre_ldpc_1200.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc_1200.level.toml"]

# the grade's design description: dec_clk at 0.833 ns, fab_clk at 1.25 ns, the bench's fabric
# period as its define
design = "designs/nitre_ldpc_1200.json"

# Sign-off's bench holds twelve runs at most and the design description has twelve, so the
# decoder-reset pairs of make reset-entry-bench count here for coverage and mutants; the bench
# and gate-level checks and a release do not run them.
[[extra_bench]]
top = "nitre_ldpc_tb"
files = ["sim/nitre_sram_model.sv", "sim/fakeram7_256x256.sv", "sim/fakeram7_64x256.sv", "sim/fakeram_256x128.sv",
         "sim/fakeram_256x64.sv", "sim/ICGx1_ASAP7_75t_R.sv", "tb/nitre_ldpc_tb.sv"]
defines = { FAB_PERIOD_NS = "1.25" }
timescale = "1ns/1ps"
plusargs = ["+test=reset_entry +seed=17"]

[files]
synth = "build/grade/flow/synth/nitre_ldpc.v"
def = "build/grade/flow/final/nitre_ldpc.def"
gds = "build/grade/flow/final/nitre_ldpc.gds"

# the committed hand-off LEF and Liberty must equal the ones that make views-1200 builds
[[rebuilt]]
committed = "views/grade/*.lef"
built = "build/grade/views/grade/*.lef"

[[rebuilt]]
committed = "views/grade/*.lib"
built = "build/grade/views/grade/*.lib"
