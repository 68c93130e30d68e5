include = ["signoff/lichen.limits.toml", "signoff/lichen.common.toml"]
name = "lichen-eco"

# Release 1.2: the lane status ECO on release 1.0's final database. The design, bench and
# model are the patched copy that make writes in build/eco/source, and synth is that copy's
# synthesis, which equiv compares with the final netlist.
design = "build/eco/design.json"

[files]
synth = "build/eco/lichen/synth.v"
odb = "build/eco/lichen/final.odb"
gds = "build/eco/lichen/final.gds"

# The ECO adds cells and wires only. No flop is added, so the clock tree keeps its sinks.
[frozen]
start = "build/lichen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Place the new gates in gaps of the fill, and move or remove no cell of release 1.0
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Add one release inverter and three reset gates for each of the four lanes
[[goal]]
figure = "cells_added"
min = 16
max = 16

# Bound the nets with new wires. The edits change the pins of 20 nets and add 16, the net
# that ends inside a pin on a router window edge is routed afresh, and the router rewires
# one neighbour. Writing the loaded routes back, it also drops the taper of
# the clock nets' segments at their pins, which a reload with no edit does too: 236 clock
# nets differ in the DEF only by that, and sign-off counted 199 rerouted nets in all in run
# release-1.1. The bound is about a quarter above that count. A reroute with the placement
# free touched 8,155 nets in run hold-margin.
[[goal]]
figure = "nets_rerouted"
max = 250
