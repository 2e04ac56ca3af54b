# The 1,200 MHz speed grade: the frozen RTL on the updated kit from synthesis on, laid out by the
# frozen database's flow with the grade's settings (make gds-1200, flow/levels/nitre_ldpc_1200.*).
include = ["signoff/nitre_ldpc_1200.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc_1200.level.toml"]

# the grade's design description: dec_clk at 0.833 ns, fab_clk at 1.25 ns, the bench's fabric
# period as its define
design = "designs/nitre_ldpc_1200.json"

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
