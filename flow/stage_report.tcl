# Lichen stage timing report

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb
prepare_design

# Time the stage with the sign-off constraints, port budgets at the mean clock arrival,
# in a session of its own because their reference pins make repair impractical
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Extract a routed design, else estimate from the global routes or the placement
if {[design_is_routed]} {
    extract_routed $build/$stage.spef {ss ff}
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_stage $stage
report_clock_trees $stage
