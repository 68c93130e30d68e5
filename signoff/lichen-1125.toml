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

# Power from the workload run at this grade's core period, which the bench reads from
# +period_ns ahead of the design's own period that sign-off appends
[power]
workload = "test=workload +period_ns=0.888"

# Release 2.2 draws at most 75.0 mW at TT on the workload (release 2.1: 74.1 mW), spares
# included, with less standard cell area than release 2.0's 8,176.77 um2
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "cell_area_um2"
max = 8176.7
