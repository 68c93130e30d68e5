# Lichen detailed route of unchanged routes

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

# Read a routed stage and route it again with nothing changed, as an ECO session would
read_db $build/route.odb
prepare_design
global_route -start_incremental
global_route -end_incremental

# Route and report where the router stops
set start [clock seconds]
set failed [catch {detailed_route -output_drc $build/reports/route_unchanged_drc.rpt -verbose 1} message]
puts [format "route-unchanged: %s after %.2f min%s" [expr {$failed ? "stopped" : "done"}] \
    [expr {([clock seconds] - $start) / 60.0}] [expr {$failed ? ": $message" : ""}]]
