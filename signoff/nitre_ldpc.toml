include = ["signoff/nitre_ldpc.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc.level.toml"]

# Sign-off's bench holds twelve runs at most and the design description has twelve, so the
# decoder-reset pairs of make reset-entry-bench count here for coverage and mutants; the bench
# and gate-level checks and a release do not run them.
[[extra_bench]]
top = "nitre_ldpc_tb"
files = ["sim/nitre_sram_model.sv", "sim/fakeram7_256x256.sv", "sim/fakeram7_64x256.sv", "sim/fakeram_256x128.sv",
         "sim/fakeram_256x64.sv", "sim/ICGx1_ASAP7_75t_R.sv", "tb/nitre_ldpc_tb.sv"]
defines = { FAB_PERIOD_NS = "1.25" }
timescale = "1ns/1ps"
plusargs = ["+test=reset_entry +seed=16"]

[files]
synth = "build/flow/synth/nitre_ldpc.v"
def = "build/flow/final/nitre_ldpc.def"
gds = "build/flow/final/nitre_ldpc.gds"

# the committed hand-off abstract and timing models of this database (make views-copy-frozen)
[[rebuilt]]
committed = "views/frozen/*.lef"
built = "build/views/frozen/*.lef"

[[rebuilt]]
committed = "views/frozen/*.lib"
built = "build/views/frozen/*.lib"
