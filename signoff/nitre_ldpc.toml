include = ["signoff/nitre_ldpc.limits.toml", "signoff/nitre_ldpc.common.toml", "signoff/nitre_ldpc.level.toml"]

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
