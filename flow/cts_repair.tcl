# Lichen repair after the clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/repair.tcl

read_db $build/cts_tree.odb
prepare_design

# Measure the port budgets' mean arrival in a session of its own. In the session that
# built the trees, the clock nets took the M5 clock wire estimate and the core registers'
# mean read 217.6 ps at SS, against 321.5 ps here and 317.4 ps on the extracted routes
# of run full-pass.
read_repair_constraints

# Repair slew and load, such as on the enable nets of the clock gate copies, then setup,
# then hold at both corners, on the placement estimates. The global route stage repairs
# hold again on its routes with a 5 ps margin, so the same margin serves here. With 15 ps,
# 4,482 endpoints fell under the margin at FF on the tree of run gate-copies, 2,605 of them
# scan inputs, and the repair inserted 7,648 hold buffers in 71 minutes. Hold repair weighs
# a buffer against the worst setup slack through the driver, over all its loads, although
# the buffer goes in front of the failing loads only: a scan input hung on a register whose
# data paths had 40 ps of setup slack was left at -66 ps of hold. -allow_setup_violations
# lets it buffer those; a buffer in front of a data input that also ends a long path can
# cost setup there, which the later repair stages see.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_utilization 70 -verbose

# Put a delay cell in front of each hold endpoint under the margin that the filter command
# accepts, each cell driving its pin alone, in up to three rounds. Returns the index that
# the next cell's name takes.
proc delay_cell_rounds {kind margin filter index} {
    for {set round 1} {$round <= 3} {incr round} {
        set endpoints [dict create]
        dict for {name slack} [hold_endpoints $margin] {
            if {[{*}$filter $name]} {
                dict set endpoints $name $slack
            }
        }
        if {![dict size $endpoints]} {
            break
        }
        lassign [insert_hold_buffers $endpoints $margin $index tree_hold] cells nets
        incr index [llength $cells]
        puts "cts: $kind hold round $round, [dict size $endpoints] pins under the margin, [llength $cells] delay cells"
        if {![llength $cells]} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
    return $index
}

proc macro_pin {name} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getMaster] isBlock]
}

proc port_launched {name} {
    foreach pathend [find_timing_paths -path_delay min -to [get_pins $name] -scenes {ss ff}] {
        if {[get_property [get_property $pathend startpoint] is_port]} {
            return 1
        }
    }
    return 0
}

proc port_launched_register {name} {
    return [expr {![macro_pin $name] && [port_launched $name]}]
}

# The macro inputs under a 15 ps hold margin. The general repair below buffered such pins at
# their drivers, on nets shared with setup-critical paths: in run attempt-1 those buffers
# cost the worst endpoint 57 ps at global route, and the stored record's inputs to the banks
# still missed hold by 2.2 ps at FF after routing. The larger margin covers what the routes
# took.
set index [delay_cell_rounds macro 15.0 macro_pin 0]

# The register inputs under the general 5 ps margin whose worst hold path starts at an input
# port. The general repair strings buffers on such paths: in release 2.0 the lane, command
# and scan inputs' 176 endpoints took 672 hold buffers, almost four each, where one delay
# cell serves. Their setup slack bounds each cell as at the macros.
set index [delay_cell_rounds port 5.0 port_launched_register $index]
set_dont_use $::dont_use_cells

repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 30 -allow_setup_violations -verbose
detailed_placement
check_placement -verbose

# Connect the supplies of the cells added here
global_connect

write_stage cts
