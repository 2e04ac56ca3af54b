include = ["signoff/nitre_ldpc.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc.level.toml"]
name = "nitre_ldpc-eco"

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

# The ECO swaps cells in the routed layout and changes no function, so equivalence keeps the
# frozen design's synthesized netlist as its reference, and the RTL stays the design's own.
[files]
synth = "build/flow/synth/nitre_ldpc.v"
def = "build/eco/final/nitre_ldpc.def"
gds = "build/eco/final/nitre_ldpc.gds"

# extraction with the updated kit's raised wire capacitance
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# No cell of the frozen clock tree (its buffers, clock gates and sinks) is banned, so the ECO
# leaves the tree in place and clock_tree is kept. Placement and netlist change by design.
[frozen]
start = "build/flow/final/nitre_ldpc.def"
keep = ["ports", "pins", "outline", "clock_tree"]

# the committed hand-off abstract and timing models of this database (make views-copy-eco)
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/views/eco/*.lib"
