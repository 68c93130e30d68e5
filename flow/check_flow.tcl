# Lichen flow checks

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/global.odb
prepare_design
set mode $::env(MODE)
set block [ord::get_db_block]

# Read the mode's SDC as sign-off does; a name that matches nothing stops here
read_constraints constraints/$mode.sdc
puts "check: $mode constraints read without warnings"

# No unconstrained endpoint, unclocked register, loop or missing output delay.
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave
# every gated register unclocked in shift, so scan_en is freed here and only the
# scan enable pins themselves may stay unconstrained.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    check_timing_setup {*/SE}
} else {
    check_timing_setup
}
puts "check: $mode has no unconstrained endpoint"

# Only clocks, resets and the static test inputs may lack an input delay
set allowed [list scan_en test_mode]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend allowed [get_full_name $source]
    }
}
if {$mode eq "func"} {
    lappend allowed core_rst_n fabric_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n
}
tee -variable ::input_output {check_setup -verbose -no_input_delay}
set missing {}
foreach line [split $::input_output \n] {
    set port [string trim $line]
    if {$port ne "" && ![string match Warning* $port] && $port ni $allowed} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    error "check: $mode inputs without a delay: $missing"
}
puts "check: $mode inputs all have a delay or are asynchronous"

# Every supply pin on its net, and both nets in one piece. Globally placed cells are
# not yet on their rows, so only the grid itself is checked physically.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            incr open
        }
    }
}
if {$open} {
    error "check: $open supply pins are not connected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "check: every supply pin is connected"
