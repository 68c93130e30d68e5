include = ["signoff/lichen.limits.toml", "signoff/lichen.common.toml"]
design = "design.json"

# Release 1.0, the frozen design, built by the flow in build/lichen
[files]
synth = "build/lichen/synth.v"
odb = "build/lichen/final.odb"
gds = "build/lichen/final.gds"
