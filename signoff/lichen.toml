include = ["signoff/lichen.limits.toml", "signoff/lichen.common.toml"]
design = "design.json"

# The 1.0625 GHz grade, timed at its own core period on the layout closed at 1.125 GHz
[vars]
core_period = "941"

[files]
synth = "build/lichen/synth.v"
odb = "build/lichen/final.odb"
gds = "build/lichen/final.gds"
