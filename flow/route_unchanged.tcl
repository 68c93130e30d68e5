# Lichen detailed route of unchanged routes

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/eco_procs.tcl

# Read a routed stage and route it again with nothing changed, as an ECO session would
read_db $build/route.odb
prepare_design
global_route -start_incremental

# Take the wires off the nets that end inside a pin on a router window edge, only when
# ECO_REROUTE_EDGE_PINS is set, so that the default matches the ECO sessions of release 1.1
if {[info exists ::env(ECO_REROUTE_EDGE_PINS)] && $::env(ECO_REROUTE_EDGE_PINS)} {
    set edge_nets [window_edge_pin_nets]
    foreach net $edge_nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "route-unchanged: [llength $edge_nets] nets end inside a pin on a router window edge, wires taken off"
}
global_route -end_incremental

# Route and report where the router stops
set start [clock seconds]
set failed [catch {detailed_route -output_drc $build/reports/route_unchanged_drc.rpt -verbose 1} message]
puts [format "route-unchanged: %s after %.2f min%s" [expr {$failed ? "stopped" : "done"}] \
    [expr {([clock seconds] - $start) / 60.0}] [expr {$failed ? ": $message" : ""}]]
