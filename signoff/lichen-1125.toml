include = ["signoff/lichen-1125.limits.toml", "signoff/lichen.common.toml"]
name = "lichen-1125"
design = "design.json"

# The 1.125 GHz grade, which the flow closes
[vars]
core_period = "888"

[files]
synth = "build/lichen/synth.v"
odb = "build/lichen/final.odb"
gds = "build/lichen/final.gds"
