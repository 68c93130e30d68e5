# Lichen placement repair and legalization

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/global.odb
prepare_design
read_constraints constraints/func.sdc

# Leave scan_en free in the flow so that shift paths get hold repair; sign-off holds it by mode
unset_case_analysis [get_ports scan_en]

# Give every tied input its own tie cell next to it
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Buffer long and heavy nets (scan_en, test_mode, the mesh), then legalize. test_mode is
# freed meanwhile: held at 0 by case analysis, its net was left unbuffered, and sign-off
# read 465 ps of slew on it across the die in run two-cycle-take.
estimate_parasitics -placement
# Buffers above BUFx8 are barred here: in run mends 415 of this repair's 433 buffers drove
# scan_en, and 416 were BUFx16f (136 um2). Later stages may use them.
unset_case_analysis [get_ports test_mode]
set big_buffers [get_lib_cells {*/BUFx10_* */BUFx12_* */BUFx12f_* */BUFx16f_* */BUFx24_*}]
set_dont_use $big_buffers
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $big_buffers
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# Repair setup with ideal clocks and a margin for what the tree and the routes take, then
# legalize again. Without the margin, placed core_clk slack of -0.3 ps became -52.8 ps
# once the tree was built and -106.9 ps at global route (run first-route). At 888 ps the
# worst 100 endpoints lost 95 ps on average from placement to global route (run
# baseline-888), so the margin is 100 ps; the repair stops short of it.
repair_timing -setup -setup_margin 100 -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing by clock and class
report_stage place

# Connect the supplies of the cells added here, and check that every cell reaches the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the database, and a DEF for the layout picture
write_stage place
write_def $build/place.def
