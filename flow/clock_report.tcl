# Lichen clock tree report

source [file dirname [info script]]/report_setup.tcl

set skew_limit 80.0
set insertion_limit 350.0
set lane_budget 170.0
set clocks {core_clk rx0_clk rx1_clk rx2_clk rx3_clk fabric_clk}

# Read the database and one corner only, as sign-off does
read_corner_design clock
set_propagated_clock [all_clocks]

# Measure the trees themselves, without the on-chip variation derates that timing adds
unset_timing_derate

# Read or estimate parasitics
set parasitics [read_parasitics]

# Search every arrival now, since the vertex queries below do not start the search
sta::find_timing 1
puts "clock: $database at $corner, parasitics $parasitics, no derates, late arrivals"

# Measure each clock at its register and macro clock pins
set block [ord::get_db_block]
set failed 0
foreach clock $clocks {
    set sinks [all_registers -clock $clock -clock_pins]

    # Add the macro clock pins that the register query leaves out, such as a regfile's write clock
    set listed [dict create]
    foreach pin $sinks {
        dict set listed [get_full_name $pin] 1
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            foreach reaching [get_property $pin clocks] {
                if {[get_name $reaching] eq $clock && ![dict exists $listed [get_full_name $pin]]} {
                    lappend sinks $pin
                    dict set listed [get_full_name $pin] 1
                }
            }
        }
    }
    if {[llength $sinks] == 0} {
        puts "clock: FAIL $clock reaches no register"
        incr failed
        continue
    }

    # Call it a tree only if the port drives no sink directly
    set port_net [[$block findBTerm $clock] getNet]
    set direct 0
    foreach iterm [$port_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]
            || [string match ICG* [$master getName]]} {
            incr direct
        }
    }
    if {$direct > 0} {
        puts "clock: FAIL $clock has no tree: its port drives $direct sinks and clock gates directly"
        incr failed
        continue
    }

    # Rising arrival at every sink, relative to the clock edge at the port
    set register_arrivals {}
    set macro_arrivals {}
    set earliest 1e9
    set latest -1e9
    set total 0.0
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path eq "NULL"} {
            puts "clock: FAIL $clock does not reach [get_full_name $pin]"
            incr failed
            continue
        }
        set arrival [expr {[$path arrival] * 1e12}]
        set total [expr {$total + $arrival}]
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macro_arrivals $arrival
        } else {
            lappend register_arrivals $arrival
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }
    if {$latest < 0} {
        continue
    }
    set skew [expr {$latest - $earliest}]
    set mean [expr {$total / [llength $sinks]}]

    set verdict pass
    if {$skew > $skew_limit || $latest > $insertion_limit} {
        set verdict FAIL
        incr failed
    }
    puts [format "clock: %-4s %-10s %5d sinks  insertion %6.1f ps (limit %3.0f)  mean %6.1f  earliest %6.1f  skew %5.1f ps (limit %2.0f)  %s" \
        $corner $clock [llength $sinks] $latest $insertion_limit $mean $earliest $skew $skew_limit $verdict]
    puts "clock:      latest $latest_pin, earliest $earliest_pin"

    # Show the registers apart from the macro clock pins, which hang on the register tree
    if {[llength $macro_arrivals] && [llength $register_arrivals]} {
        set registers [lsort -real $register_arrivals]
        set macros [lsort -real $macro_arrivals]
        puts [format "clock:      %d registers %.1f to %.1f ps (skew %.1f), %d macro clock pins %.1f to %.1f ps" \
            [llength $registers] [lindex $registers 0] [lindex $registers end] \
            [expr {[lindex $registers end] - [lindex $registers 0]}] \
            [llength $macros] [lindex $macros 0] [lindex $macros end]]
    }

    # Note a lane tree over the plan's budget, which the lane input timing assumes
    if {$corner eq "ss" && [string match rx* $clock] && $latest > $lane_budget} {
        puts [format "clock:      note: %s is %.1f ps over the plan's lane tree budget of %.0f ps" \
            $clock [expr {$latest - $lane_budget}] $lane_budget]
    }
}

if {$failed} {
    puts "CLOCK REPORT FAIL: $failed misses at $corner"
    exit 1
}
puts "CLOCK REPORT PASS at $corner"
