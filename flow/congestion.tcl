# Lichen congestion estimate at placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/place.odb
prepare_design

# Route globally with few rip-up rounds, allowing overflow, to map the congestion of the placed design
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $build/reports/congestion.rpt -verbose
