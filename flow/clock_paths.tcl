# Lichen clock paths

source [file dirname [info script]]/report_setup.tcl

set clocks {core_clk fabric_clk rx0_clk rx1_clk rx2_clk rx3_clk}
set shown [expr {[info exists ::env(PATHS_SHOWN)] ? $::env(PATHS_SHOWN) : 3}]

# Read one corner and time the trees as the clock report does
read_corner_design paths
set_propagated_clock [all_clocks]
unset_timing_derate
set parasitics [read_parasitics]
sta::find_timing 1
puts "paths: $database at $corner, parasitics $parasitics, no derates, late rising arrivals"
set block [ord::get_db_block]

# Latest rising arrival at a pin in ps, or "" where the clock does not reach it
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# Pin position in um
proc position {pin} {
    lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found x y
    return [list [um $x] [um $y]]
}

# Half perimeter of a net's pins in um; the wire capacitance shows the routed length
proc net_length {net} {
    set db_net [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$db_net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Total capacitance on a net in fF at this corner, pins and wire
proc net_load {net} {
    set corner [sta::cmd_scene]
    set pins [sta::Net_pin_capacitance $net $corner max]
    set wire [sta::Net_wire_capacitance $net $corner max]
    return [list [expr {$pins * 1e15}] [expr {$wire * 1e15}]]
}

# Cells from the clock port down to a sink: {input output} pin pairs, root first
proc chain {sink} {
    set stages {}
    set pin $sink
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set input ""
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $candidate lib_pin_name] in {A CLK}} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            error "paths: no clock input on [get_full_name $cell]"
        }
        set stages [linsert $stages 0 [list $input $driver]]
        set pin $input
    }
    return $stages
}

# Name of the branch that a sink hangs below: its clock gate with any copy suffix, else ungated
proc branch {stages} {
    set name ungated
    foreach stage $stages {
        set cell [get_cells -of_objects [lindex $stage 1]]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set name [regsub {_split_[0-9]+$} [get_full_name $cell] ""]
        }
    }
    return $name
}

# Show one sink's path stage by stage
proc show_path {label sink} {
    set stages [chain $sink]
    lassign [position $sink] x y
    puts [format "paths:   %s %s at (%.1f, %.1f), %.1f ps, %s" $label [get_full_name $sink] $x $y [arrival $sink] [branch $stages]]
    set loads [concat [lmap stage [lrange $stages 1 end] {lindex $stage 0}] [list $sink]]
    foreach stage $stages load $loads {
        lassign $stage input output
        set cell [get_cells -of_objects $output]
        set net [get_nets -of_objects $output]
        lassign [position $output] out_x out_y
        lassign [position $load] load_x load_y
        set length [net_length $net]
        lassign [net_load $net] pin_cap wire_cap
        set cell_delay [expr {[arrival $output] - [arrival $input]}]
        set wire_delay [expr {[arrival $load] - [arrival $output]}]
        puts [format "paths:     %-14s %-44s (%6.1f, %6.1f) cell %5.1f  wire %5.1f ps  %3d loads  hpwl %6.1f um  %5.1f + %5.1f fF  to %6.1f um away" \
            [get_property $cell ref_name] [get_full_name $cell] $out_x $out_y $cell_delay $wire_delay \
            [llength [get_pins -of_objects $net -filter "direction == input"]] $length $pin_cap $wire_cap \
            [expr {abs($load_x - $out_x) + abs($load_y - $out_y)}]]
    }
    set port_net [get_nets -of_objects [lindex $stages 0 0]]
    puts [format "paths:     %-14s %-44s wire %5.1f ps to the first cell" port [get_full_name $port_net] \
        [arrival [lindex $stages 0 0]]]
}

foreach clock $clocks {
    # Gather the register clock pins and the macro clock pins of the clock
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend sinks $pin
    }
    foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
                lappend sinks $pin
            }
        }
    }
    if {![llength $sinks]} {
        report_fail paths "$clock reaches no sink"
    }

    # Time every sink and sort it into its branch and depth
    set timed {}
    set branches [dict create]
    set members [dict create]
    set depths [dict create]
    foreach pin [lsort -unique $sinks] {
        set time [arrival $pin]
        if {$time eq ""} {
            report_fail paths "$clock does not reach [get_full_name $pin]"
        }
        set stages [chain $pin]
        set name [branch $stages]
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set name "macro pins"
        } elseif {$name eq "ungated"} {
            set name "ungated, [llength $stages] cells"
        }
        lassign [position $pin] x y
        lappend timed [list $time $pin $x $y]
        dict lappend branches $name $time
        dict lappend members $name [list $time $pin]
        dict lappend depths [llength $stages] $time
    }
    set timed [lsort -real -index 0 $timed]
    set earliest [lindex $timed 0 0]
    set latest [lindex $timed end 0]
    puts [format "paths: %s %s, %d sinks, %.1f to %.1f ps, skew %.1f ps" $corner $clock [llength $timed] \
        $earliest $latest [expr {$latest - $earliest}]]

    # Spread of each branch, latest first
    set rows {}
    dict for {name times} $branches {
        set times [lsort -real $times]
        lappend rows [list [lindex $times end] $name [llength $times] [lindex $times 0] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row high name count low mean
        puts [format "paths:   branch %-40s %5d sinks  %6.1f to %6.1f ps  mean %6.1f  spread %5.1f" \
            $name $count $low $high $mean [expr {$high - $low}]]
    }

    # Spread by the number of cells from the port
    foreach depth [lsort -integer [dict keys $depths]] {
        set times [lsort -real [dict get $depths $depth]]
        puts [format "paths:   depth %2d  %5d sinks  %6.1f to %6.1f ps" $depth [llength $times] [lindex $times 0] [lindex $times end]]
    }

    # Where the earliest and latest sinks sit, by thirds of the die width
    set width [um [[$block getDieArea] dx]]
    foreach {label group} [list all $timed earliest [lrange $timed 0 19] latest [lrange $timed end-19 end]] {
        set thirds {0 0 0}
        foreach entry $group {
            set third [expr {min(2, int(3 * [lindex $entry 2] / $width))}]
            lset thirds $third [expr {[lindex $thirds $third] + 1}]
        }
        puts [format "paths:   %-8s %4d sinks: %d west, %d middle, %d east" $label [llength $group] {*}$thirds]
    }

    # Each of the earliest and latest sinks, cell by cell
    for {set i 0} {$i < $shown && $i < [llength $timed]} {incr i} {
        show_path latest [lindex $timed end-$i 1]
    }
    for {set i 0} {$i < $shown && $i < [llength $timed]} {incr i} {
        show_path earliest [lindex $timed $i 1]
    }

    # The latest and earliest of the largest ungated branch, which the tree builder balanced alone
    set largest ""
    dict for {name group} $members {
        if {[string match ungated* $name] && ($largest eq "" || [llength $group] > [llength [dict get $members $largest]])} {
            set largest $name
        }
    }
    if {$largest ne ""} {
        set group [lsort -real -index 0 [dict get $members $largest]]
        show_path "ungated latest" [lindex $group end 1]
        show_path "ungated earliest" [lindex $group 0 1]
    }
}
puts "paths: done at $corner"
