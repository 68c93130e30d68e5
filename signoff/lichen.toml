include = ["signoff/lichen.limits.toml", "signoff/lichen.common.toml"]
design = "design.json"

# The 1.0625 GHz grade, timed at its own core period on the layout closed at 1.125 GHz
[vars]
core_period = "941"

[files]
synth = "build/lichen/synth.v"
odb = "build/lichen/final.odb"
gds = "build/lichen/final.gds"

# Release 2.2 draws at most 74.0 mW at TT on the workload (release 2.1: 73.0 mW), spares
# included, with less standard cell area than release 2.0's 8,176.77 um2
[[goal]]
figure = "power_mw"
max = 74.0

[[goal]]
figure = "cell_area_um2"
max = 8176.7
