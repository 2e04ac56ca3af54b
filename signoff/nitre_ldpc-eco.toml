include = ["signoff/nitre_ldpc.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc.level.toml"]
name = "nitre_ldpc-eco"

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
