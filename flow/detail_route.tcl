# Lichen detailed route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/fill.tcl

read_db $build/groute.odb
prepare_design
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
if {![grt::have_routes]} {
    error "route: $build/groute.odb holds no global routes"
}

# Fill the rows before routing (flow/fill.tcl)
fill_rows

# Route
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
if {![design_is_routed -verbose]} {
    error "route: some nets are not routed"
}
check_antennas -report_file $build/reports/route_antennas.txt

# Write the database before extraction, which drops the router's patches
write_stage route

# Report timing on extracted parasitics
extract_routed $build/route.spef {ss ff}
report_stage route
report_clock_trees route
