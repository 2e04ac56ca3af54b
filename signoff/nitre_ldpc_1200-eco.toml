# The normalization ECO on the 1,200 MHz grade's routed database: a normalization code for each
# read level (registers 0x120 to 0x122), patched into the grade's final layout by the scripted
# stages of eco/norm (make norm-eco). It keeps the grade's locked limits, corners, feed points and
# outline; its RTL and bench are the released ones with the patches of eco/norm applied to a copy.
include = ["signoff/nitre_ldpc_1200.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc_1200.level.toml"]
name = "nitre_ldpc_1200-eco"

# the patched design description: the patched RTL and bench, the grade's periods
design = "designs/nitre_ldpc_1200_eco.json"

# The patched RTL synthesized with the grade's settings, the normalizer kept as a module and the
# netlist written flat, is the synthesized netlist that equivalence compares the ECO's final
# netlist with.
[files]
synth = "build/grade-eco/synth/nitre_ldpc_flat.v"
def = "build/grade-eco/final/nitre_ldpc.def"
gds = "build/grade-eco/final/nitre_ldpc.gds"

# Against the grade's final database: ports, pins and outline unchanged, and the clock tree but
# for the leaves that the new registers join.
[frozen]
start = "build/grade/flow/final/nitre_ldpc.def"
keep = ["ports", "pins", "outline", "clock_tree"]

# the committed hand-off abstract and timing models of this database (make views-copy-1200-eco)
[[rebuilt]]
committed = "views/grade-eco/*.lef"
built = "build/grade-eco/views/grade-eco/*.lef"

[[rebuilt]]
committed = "views/grade-eco/*.lib"
built = "build/grade-eco/views/grade-eco/*.lib"
