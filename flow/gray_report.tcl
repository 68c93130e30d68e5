# Lichen Gray bus report

source [file dirname [info script]]/report_setup.tcl

set spread_limit 120.0
set delay_limit 600.0
set bus_width 7

# Read the database and one corner only, as sign-off does
read_corner_design gray

# Propagate the clocks once they have trees
set block [ord::get_db_block]
set clocking [propagate_built_clocks]

# Read or estimate parasitics
set parasitics [read_parasitics]

# Search every arrival now, since the vertex queries below do not start the search
sta::find_timing 1
puts "gray: $database at $corner, $clocking clocks, parasitics $parasitics, SDC derates applied"

# Latest arrival at a pin in ps, over both edges unless one is named
proc arrival {pin {edge ""}} {
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} {
        set path [sta::vertex_worst_arrival_path $vertex max]
    } else {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    }
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# Clock arrival at a register. The search gives clock pins their wire delays even when the
# clock is ideal, and applies the ideal latency only at path ends, so that case is zero here.
proc clock_arrival {pin} {
    if {$::clocking eq "ideal"} {
        return 0.0
    }
    return [arrival $pin rise]
}

# Each bus runs from its Gray register into the first stages of one synchronizer
set buses {}
foreach lane {0 1 2 3} {
    lappend buses "lane $lane write pointer" rx${lane}_clk core_clk u_buffer$lane.u_write_pointer_sync.stage1_q*
    lappend buses "lane $lane read pointer" core_clk rx${lane}_clk u_buffer$lane.u_read_pointer_sync.stage1_q*
}

set failed 0
foreach {bus launch_clock capture_clock pattern} $buses {
    set first_stages [get_cells -quiet $pattern -filter "ref_name =~ DFF*"]
    if {[llength $first_stages] != $bus_width} {
        puts "gray: FAIL $bus not found: $pattern matches [llength $first_stages] cells, expected $bus_width"
        incr failed
        continue
    }

    # Per bit: delay from the launch clock pin to D, and arrival at D against the capture clock
    set worst_delay -1e9
    set offsets {}
    set missing 0
    foreach cell $first_stages {
        set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        set capture [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set launchers [get_fanin -to $data -flat -startpoints_only -only_cells]
        if {[llength $launchers] != 1} {
            puts "gray: FAIL $bus: [get_full_name $cell] has [llength $launchers] launching registers"
            incr missing
            continue
        }
        set launch [get_pins -of_objects $launchers -filter "lib_pin_name == CLK"]
        set launch_name [get_full_name [lindex $launchers 0]]
        if {[get_name [get_property $launch clocks]] ne $launch_clock
            || [get_name [get_property $capture clocks]] ne $capture_clock} {
            puts "gray: FAIL $bus: $launch_name to [get_full_name $cell] is not $launch_clock to $capture_clock"
            incr missing
            continue
        }
        set data_arrival [arrival $data]
        set launch_arrival [clock_arrival $launch]
        set capture_arrival [clock_arrival $capture]
        if {$data_arrival eq "" || $launch_arrival eq "" || $capture_arrival eq ""} {
            puts "gray: FAIL $bus: no arrival at [get_full_name $cell]"
            incr missing
            continue
        }
        set delay [expr {$data_arrival - $launch_arrival}]
        if {$delay > $worst_delay} {
            set worst_delay $delay
            set worst_bit [get_full_name $cell]
        }
        lappend offsets [list [expr {$data_arrival - $capture_arrival}] [get_full_name $cell]]
    }
    if {$missing} {
        incr failed
        continue
    }

    set offsets [lsort -real -index 0 $offsets]
    set spread [expr {[lindex $offsets end 0] - [lindex $offsets 0 0]}]
    set verdict pass
    if {$spread > $spread_limit || $worst_delay > $delay_limit} {
        set verdict FAIL
        incr failed
    }
    puts [format "gray: %-4s %-22s %-10s to %-10s delay %6.1f ps (limit %3.0f)  spread %6.1f ps (limit %3.0f)  %s" \
        $corner $bus $launch_clock $capture_clock $worst_delay $delay_limit $spread $spread_limit $verdict]
    puts "gray:      slowest $worst_bit, earliest [lindex $offsets 0 1], latest [lindex $offsets end 1]"
}

if {$failed} {
    puts "GRAY REPORT FAIL: $failed misses at $corner"
    exit 1
}
puts "GRAY REPORT PASS at $corner"
