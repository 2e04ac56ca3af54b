include = ["signoff/nitre_ldpc.limits.toml", "signoff/nitre_ldpc.common.toml"]

[files]
synth = "build/flow/synth/nitre_ldpc.v"
def = "build/flow/final/nitre_ldpc.def"
gds = "build/flow/final/nitre_ldpc.gds"
