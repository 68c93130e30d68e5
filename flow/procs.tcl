# Lichen flow procedures

# Convert between database units and microns
proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {args} {
    foreach sdc $args {
        tee -variable ::sdc_output [list read_sdc $sdc]
        set output $::sdc_output
        set warnings [regexp -all -inline -line {^.*WARNING.*$} $output]
        if {[llength $warnings]} {
            error "$sdc: [llength $warnings] warnings while reading:\n[join $warnings \n]"
        }
    }
}

# Extract a routed design into the file spef and read it at each named timing corner, or
# once where none is named. Read in one step while two corners were loaded, the extraction
# left the slow corner optimistic by about 290 ps against sign-off in run full-pass. The
# cuts take the platform's resistances, which the technology LEF leaves out.
proc extract_routed {spef corners} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    if {![llength $corners]} {
        read_spef $spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Write a stage's database
proc write_stage {stage} {
    write_db $::build/$stage.odb
    puts "wrote $::build/$stage.odb"
}

# Classify a path end point as a port, a macro pin or a register pin
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        return macro
    }
    return reg
}

# Write the stage's timing figures and the worst paths by clock and by class
proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    set figures [dict create]

    # Worst setup slack per clock at the slow corner, worst hold at both corners
    foreach pathend [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes ss] {
        set clock [get_property $pathend endpoint_clock]
        set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $pathend slack]
        if {![dict exists $figures wns_$name] || $slack < [dict get $figures wns_$name]} {
            dict set figures wns_$name $slack
        }
    }
    foreach scene {ss ff} {
        set worst 1e9
        foreach pathend [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -scenes $scene] {
            set worst [expr {min($worst, [get_property $pathend slack])}]
        }
        dict set figures hold_$scene $worst
    }

    # Every endpoint's worst setup path at the slow corner, by clock and class
    set total 0.0
    set classes [dict create]
    foreach pathend [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -scenes ss] {
        set clock [get_property $pathend endpoint_clock]
        set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set class "$name [pin_kind [get_property $pathend startpoint]]-[pin_kind [get_property $pathend endpoint]]"
        set slack [get_property $pathend slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
        if {![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0]} {
            set failing [expr {[dict exists $classes $class] ? [lindex [dict get $classes $class] 1] : 0}]
            dict set classes $class [list $slack $failing [get_full_name [get_property $pathend startpoint]] [get_full_name [get_property $pathend endpoint]]]
        }
        if {$slack < 0} {
            dict set classes $class [lreplace [dict get $classes $class] 1 1 [expr {[lindex [dict get $classes $class] 1] + 1}]]
        }
    }
    dict set figures tns_ss $total
    set file [open $reports/${stage}_classes.txt w]
    puts $file [format "%-28s %10s %8s  %s" class worst_ps failing "worst path"]
    foreach class [lsort [dict keys $classes]] {
        lassign [dict get $classes $class] slack failing from to
        puts $file [format "%-28s %10.1f %8d  %s -> %s" $class $slack $failing $from $to]
    }
    close $file

    report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

    # Count cells and area, leaving out taps
    set cells 0
    set area 0.0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    dict set figures cells $cells
    dict set figures cell_area_um2 $area

    set file [open $::build/$stage.figures w]
    dict for {key value} $figures {
        puts $file "$key $value"
        puts "figure: $stage $key $value"
    }
    close $file
}

# Stop on an unconstrained endpoint, a missing output delay, a loop or an unclocked register;
# endpoints that match one of the exempt patterns are left out
proc check_timing_setup {{exempt {}}} {
    tee -variable ::setup_output {check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
    set faults {}
    foreach line [split $::setup_output \n] {
        set item [string trim $line]
        if {$item eq "" || [string match Warning* $item]} {
            continue
        }
        set skip 0
        foreach pattern $exempt {
            if {[string match $pattern $item]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend faults $item
        }
    }
    if {[llength $faults]} {
        error "check_setup is not clean, [llength $faults] items:\n[join [lrange $faults 0 49] \n]"
    }
    puts "check_setup: clean"
}

# Write each clock's insertion and skew at its register clock pins, per corner, as sign-off
# measures them (the latency of the active edge, midway between early and late)
proc report_clock_trees {stage} {
    set reports $::build/reports
    file mkdir $reports
    set file [open $reports/${stage}_clocks.txt w]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times [dict create]
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner [expr {$time * 1e12}]
            }
        }
        dict for {corner values} $times {
            set values [lsort -real $values]
            set low [lindex $values 0]
            set high [lindex $values end]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set line [format "%-10s %-3s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
                $clock $corner [llength $values] $low $high $mean [expr {$high - $low}]]
            puts $file $line
            puts "clock: $stage $line"
        }
    }
    close $file
    report_clock_skew -setup -digits 1 >> $reports/${stage}_clocks.txt
    report_clock_latency -digits 1 >> $reports/${stage}_clocks.txt
}

# Register data pins under the hold margin at either corner, with their worst slack
proc hold_endpoints {margin} {
    set pins [dict create]
    foreach scene {ss ff} {
        foreach pathend [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
                -slack_max $margin -scenes $scene] {
            set pin [get_property $pathend endpoint]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [get_full_name $pin]
            set slack [get_property $pathend slack]
            if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
                dict set pins $name $slack
            }
        }
    }
    return $pins
}

# Put a delay cell in front of each register pin of endpoints in the row above it, the
# larger for the larger shortfall, and return the new cells and every net whose pins
# changed. At the cell's origin instead, the cells for the link memory's inputs were
# legalized 28 to 31 um from its pins and missed setup by 112.6 ps.
proc insert_hold_buffers {endpoints margin index {prefix eco_hold}} {
    set block [ord::get_db_block]
    set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    unset_dont_use [lmap cell $delay_cells {get_lib_cells */$cell}]
    set row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells {}
    set nets {}
    # Take a smaller cell where the pin's setup slack would not cover the cell's delay at SS,
    # which is about twice that at FF: an HB3 took 136 ps at SS in front of the time
    # memory's address, which had 107 ps of setup slack.
    set setup_cost {45.0 70.0 100.0 135.0}
    set setup_floor 10.0
    dict for {name slack} $endpoints {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        set size [expr {min(3, int(($margin - $slack) / 8.0))}]
        while {$size >= 0 && $setup < [lindex $setup_cost $size] + $setup_floor} {
            incr size -1
        }
        if {$size < 0} {
            puts [format "hold: %s misses hold by %.1f ps with too little setup slack for a delay cell" $name [expr {-$slack}]]
            continue
        }
        lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set cell [lindex $delay_cells $size]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Start a macro pin's cell just outside the macro's edge nearest the pin
        set owner [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$owner getMaster] isBlock]} {
            set edge [$owner getBBox]
            set gaps [list [expr {$x - [$edge xMin]}] [expr {[$edge xMax] - $x}] [expr {$y - [$edge yMin]}] [expr {[$edge yMax] - $y}]]
            switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
                0 { set x [expr {[$edge xMin] - [dbu 1.0]}] }
                1 { set x [expr {[$edge xMax] + [dbu 1.0]}] }
                2 { set y [expr {[$edge yMin] - [dbu 1.0]}] }
                3 { set y [expr {[$edge yMax] + [dbu 1.0]}] }
            }
        }

        # Snap to the row above, where the fill is cleared by rows
        set y [expr {$row_y + (($y - $row_y) / $row_height + 1) * $row_height}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
            -location [list [um $x] [um $y]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index

        # Take the new cell and net from the pin, since the tool may append a number to their names
        set net [get_nets -of_objects $pin]
        lappend nets [sta::sta_to_db_net $net]
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        incr index
    }
    return [list $cells $nets]
}

# The scan chains of one clock, ordered by their scan_in pins from west to east
proc chains_west_to_east {block chains} {
    set ports {}
    foreach chain $chains {
        set pin_box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
        lappend ports [list [$pin_box xMin] $chain]
    }
    return [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}
