# Lichen global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/repair.tcl

read_db $build/cts.odb
prepare_design

# Read the constraints for repair, with the clocks propagated through the tree
read_repair_constraints

# Put a buffer at every port but the clocks, which sign-off asks for at each port that
# switches, and which gives hold repair a driver to work on: it inserts nothing at a
# top-level port, so lane inputs wired straight to their registers stayed at -54 ps of
# hold at FF through the tree stage's repair. buffer_ports skips a port under case
# analysis, so test_mode is freed while it runs.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# Reserve less of M6 and M7, which hold no cell pins and carry long straight wires,
# among them the mesh bus over the banks where M6 is the only horizontal layer
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# Route; any overflow left stops the stage here. The routes are resistance aware: on the
# placement estimate's units the critical path nets came out 1.75 times as resistive on
# the global routes as every net was estimated (run baseline-888), and the option lifted
# worst setup at this stage from -54.1 to -41.1 ps on the same tree.
file mkdir $build/reports
pin_access
global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# Repair slew and capacitance on the routed estimates, then legalize and reroute what moved
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/groute_congestion_design.rpt

# Repair setup on the routes by sizing and threshold voltage alone, with a margin for what
# detailed routing takes. Buffering made 540 moves in 20 minutes here (run full-pass). On
# the tree of run baseline-888 this sequence took worst setup from -54.1 to -9.9 ps in
# 150 moves and then stalled, so the moves are capped.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 20 -max_utilization 70 -sequence "unbuffer,vt_swap,sizeup,swap" -skip_last_gasp \
    -max_iterations 300 -verbose

# Repair hold at both corners and reroute what moved. The tree stage has repaired hold
# with a 5 ps margin, and the same margin serves here.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 30 -allow_setup_violations -max_passes 2 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/reports/groute_congestion_timing.rpt
check_placement -verbose

# The kit's LEF has no antenna rules, so this only confirms that there is nothing to repair
check_antennas -report_file $build/reports/groute_antennas.txt

# Connect the supplies of the cells added here
global_connect

write_stage groute
