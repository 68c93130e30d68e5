# Lichen constraints for timing repair after the clock tree
#
# Sign-off times the command, readout, mesh and scan ports from a register at the mean
# clock arrival (a -reference_pin, see the SDC). With such a reference pin, repair_timing
# retimes the whole design after every move and made no progress in half an hour. For
# repair, those budgets are given instead as numbers from the ideal clock edge: the
# clock's mean register arrival is measured once, as sign-off measures it, and added to
# each input delay and taken from each output delay. The slow corner's mean serves the
# -max budgets. The numbers are one for both corners, so a -min budget would be right at
# one corner only. Hold on the scan, core-clock and mesh inputs is repaired against a
# pessimistic budget (see below): in run full-pass the command inputs, left out of hold
# repair, missed hold at sign-off by 39.0 ps at SS, and in run two-cycle-take the mesh
# inputs missed by 20.9 ps at FF. Hold on the outputs is left out of repair here and judged
# by the stage reports, which read the real SDC. The lane ports are
# timed at the pin in every mode and are read unchanged.

namespace eval ::repair_budget {
    variable inputs {command_valid command_data[*] readout_ready mesh_in[*] scan_in[*]}
    variable outputs {command_ready readout_valid readout_data[*] readout_last mesh_out[*] scan_out[*]}
    variable means {}

    # A clock's mean register arrival at one corner, in the SDC's unit
    proc mean {clock corner} {
        variable means
        if {![dict exists $means $clock]} {
            # Measure with the clocks propagated, then make them ideal again so that the
            # SDC's later at_mean_arrival calls name no reference pin
            set_propagated_clock [all_clocks]
            lassign [::clock_arrival::measure $clock] name pins corners
            unset_propagated_clock [all_clocks]
            foreach name {ss ff} {
                if {![dict exists $corners $name]} {
                    error "repair_budget: no arrival measured for $clock at $name"
                }
                dict set means $clock $name [sta::time_sta_ui [dict get $corners $name]]
            }
            puts [format "repair_budget: %s mean register arrival %.1f ps at ss, %.1f ps at ff" $clock \
                [dict get $means $clock ss] [dict get $means $clock ff]]
        }
        return [dict get $means $clock $corner]
    }

    # Whether every object is one of the named ports; an error if only some are
    proc all_named {objects patterns} {
        set names [dict create]
        foreach port [get_ports $patterns] {
            dict set names [get_full_name $port] 1
        }
        set named 0
        set other 0
        foreach object $objects {
            foreach port [expr {[string match _*_p_Port $object] ? [list $object] : [get_ports $object]}] {
                if {[dict exists $names [get_full_name $port]]} { incr named } else { incr other }
            }
        }
        if {$named && $other} {
            error "repair_budget: a port delay mixes mean-arrival ports with others"
        }
        return [expr {$named > 0}]
    }

    # set_input_delay or set_output_delay with the mean arrival folded into the value
    proc delay {command sign patterns args} {
        set clock ""
        set side ""
        set flags {}
        set positional {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -- $word {
                -clock { set clock [lindex $args [incr i]]; lappend flags -clock $clock }
                -reference_pin { error "repair_budget: a reference pin while reading repair constraints" }
                -max - -min { set side $word; lappend flags $word }
                default {
                    if {[string match -* $word]} { lappend flags $word } else { lappend positional $word }
                }
            }
        }
        lassign $positional value objects
        if {$clock ne "" && [all_named $objects $patterns]} {
            if {$side eq ""} {
                error "repair_budget: $command on mean-arrival ports without -max or -min"
            }
            if {$side eq "-max"} {
                set value [expr {$value + $sign * [mean $clock ss]}]
            } elseif {[all_named $objects {scan_in* scan_out* command_valid command_data* readout_ready mesh_in*}]} {
                # Scan ports and the core and fabric clock inputs keep a hold budget: the earlier mean
                # arrival for an input and the later one for an output, which asks for more
                # delay than either corner needs on paths with most of a period to spare
                set value [expr {$value + $sign * [mean $clock [expr {$sign > 0 ? "ff" : "ss"}]]}]
            }
        }
        ::sta::repair_budget_$command {*}$flags $value $objects
    }
}

proc read_repair_constraints {} {
    set ::clock_tree_built 0
    # Make the clocks ideal first: a clock created again by the SDC keeps its propagation,
    # and the SDC would then name reference pins
    if {[llength [all_clocks]]} {
        unset_propagated_clock [all_clocks]
    }
    # The mean arrivals are measured on the placement's estimates, as the tree was built
    estimate_parasitics -placement
    # The SDC's commands reach both the sta namespace's commands and their global
    # imports, so both are wrapped while it is read
    set wrapped {}
    foreach {command sign ports} {set_input_delay 1 inputs set_output_delay -1 outputs} {
        foreach scope {::sta:: ::} {
            rename $scope$command ${scope}repair_budget_$command
            proc $scope$command {args} "::repair_budget::delay $command $sign \$::repair_budget::$ports {*}\$args"
            lappend wrapped $scope $command
        }
    }
    set failed [catch {read_constraints constraints/func.sdc} message options]
    foreach {scope command} $wrapped {
        rename $scope$command ""
        rename ${scope}repair_budget_$command $scope$command
    }
    if {$failed} {
        return -options $options $message
    }
    if {![dict size $::repair_budget::means]} {
        error "repair_budget: no port budget was read"
    }
    set_propagated_clock [all_clocks]
    # Shift paths get hold repair in the flow; sign-off holds scan_en by mode
    unset_case_analysis [get_ports scan_en]
    # Hold on the other mean-arrival ports is judged by the stage reports (see above)
    set_false_path -hold -to [get_ports {command_ready readout_valid readout_data[*] readout_last mesh_out[*]}]
}
