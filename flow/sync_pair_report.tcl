# Lichen synchronizer pair report

source [file dirname [info script]]/report_setup.tcl

set pair_count 74

# Read the database and one corner only, as sign-off does
read_corner_design sync

# Propagate the clocks once they have trees
set block [ord::get_db_block]
set clocking [propagate_built_clocks]
set parasitics [read_parasitics]
sta::find_timing 1
puts "sync: $database at $corner, $clocking clocks, parasitics $parasitics"

set failures 0
proc fail {message} {
    incr ::failures
    puts "sync: FAIL $message"
}

# Pairs as global placement listed them, with their masters. Flattening names a second
# stage after the net that it drives, so the pair is taken from the list.
if {![info exists ::env(SYNC_LIST)] || ![file exists $::env(SYNC_LIST)]} {
    report_fail sync "give SYNC_LIST, the pair list that global placement wrote"
}
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set pairs {}
set file [open $::env(SYNC_LIST)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line " "] first_name first_master second_name second_master
    set found {}
    foreach name [list $first_name $second_name] {
        if {[dict exists $by_name $name]} {
            lappend found [dict get $by_name $name]
        } else {
            fail "listed stage $name is not in the database"
        }
    }
    if {[llength $found] == 2} {
        lappend pairs [list {*}$found $first_master $second_master]
    }
}
close $file
puts "sync: [llength $pairs] pairs read from $::env(SYNC_LIST)"

# Every first stage in the database is listed
set listed [lmap pair $pairs {lindex $pair 0}]
set first_stages 0
foreach inst [$block getInsts] {
    if {[string match *stage1_q* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
        incr first_stages
        if {$inst ni $listed} {
            fail "first stage [string map {\\ ""} [$inst getName]] is not listed"
        }
    }
}
if {$first_stages != $pair_count || [llength $pairs] != $pair_count} {
    fail "found $first_stages first stages and [llength $pairs] listed pairs, not $pair_count"
}

# Latest arrival at a pin for one edge, in ps
proc arrival {pin edge} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# Worst slack of the paths from one register to a pin, in the SDC's unit (ps)
proc pair_slack {from to side} {
    set worst ""
    foreach pathend [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1] {
        set slack [expr {[get_property $pathend slack] * 1.0}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells from a second stage's D back to its first stage, or "" when the chain does not reach it
proc cells_between {first second} {
    set cells {}
    set net [[$second findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $cells]
        }
        if {$driver eq $first} {
            return [list ok $cells]
        }
        lappend cells $driver
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return [list "" $cells]
}

# Measure each pair
set lines {}
set figures [dict create]
foreach pair $pairs {
    lassign $pair first second first_master second_master
    set name1 [string map {\\ ""} [$first getName]]
    set name2 [string map {\\ ""} [$second getName]]
    set faults {}

    # Place: the facing edges' gap, the centres' distance and how the cells meet
    set box1 [$first getBBox]
    set box2 [$second getBBox]
    set overlap_x [expr {min([$box1 xMax], [$box2 xMax]) - max([$box1 xMin], [$box2 xMin])}]
    set overlap_y [expr {min([$box1 yMax], [$box2 yMax]) - max([$box1 yMin], [$box2 yMin])}]
    set gap [um [expr {max(0, -$overlap_x) + max(0, -$overlap_y)}]]
    set dx [expr {([$box1 xMin] + [$box1 xMax] - [$box2 xMin] - [$box2 xMax]) / 2.0}]
    set dy [expr {([$box1 yMin] + [$box1 yMax] - [$box2 yMin] - [$box2 yMax]) / 2.0}]
    set centres [um [expr {abs($dx) + abs($dy)}]]
    if {$overlap_x > 0 && $overlap_y > 0} {
        set meeting overlapping
    } elseif {$overlap_x == 0 && $overlap_y == [$box1 getDY] && $overlap_y == [$box2 getDY]} {
        set meeting row
    } elseif {$overlap_y == 0 && $overlap_x > 0} {
        set meeting stacked
    } else {
        set meeting apart
    }
    if {$meeting ni {row stacked}} {
        lappend faults "stages $meeting, facing edges $gap um apart"
    }
    if {![$first isFixed] || ![$second isFixed]} {
        lappend faults "placement [$first getPlacementStatus] and [$second getPlacementStatus], not fixed"
    }

    # Cells and loads between the stages
    set qn [$first findITerm QN]
    set net [$qn getNet]
    lassign [cells_between $first $second] reached cells
    if {$reached eq ""} {
        lappend faults "D of the second stage is not driven from the first stage"
    }
    if {[llength $cells]} {
        lappend faults "cells between the stages: [join [lmap cell $cells {string map {\\ ""} [$cell getName]}] {, }]"
    }
    set extra {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {$iterm ne $qn && $iterm ne [$second findITerm D] && [lsearch -exact $cells [$iterm getInst]] < 0} {
                lappend extra [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $extra] || [llength [$net getBTerms]]} {
            lappend faults "extra loads on the first stage's output: [join [concat $extra [lmap bterm [$net getBTerms] {$bterm getName}]] {, }]"
        }
        if {![$net isDoNotTouch]} {
            lappend faults "net [$net getName] is not dont_touch"
        }
    }

    # Masters against the list
    foreach inst [list $first $second] name [list $name1 $name2] master [list $first_master $second_master] {
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is [[$inst getMaster] getName], listed as $master"
        }
    }

    # Wire: the pins' distance, and the delay from QN to D, which takes the routed wire from
    # the SPEF. dbWire's getLength reaches Tcl as a pointer, so the routed length is not read.
    set wire_from pins
    set pin1 [[$first findITerm QN] getBBox]
    set pin2 [[$second findITerm D] getBBox]
    set length [um [expr {abs([$pin1 xMin] + [$pin1 xMax] - [$pin2 xMin] - [$pin2 xMax]) / 2
        + abs([$pin1 yMin] + [$pin1 yMax] - [$pin2 yMin] - [$pin2 yMax]) / 2}]]
    set cell1 [get_cells -quiet [$first getName]]
    set from_pin [get_pins -quiet -of_objects $cell1 -filter "lib_pin_name == QN"]
    set to_pin [get_pins -quiet -of_objects [get_cells -quiet [$second getName]] -filter "lib_pin_name == D"]
    set delay ""
    set setup ""
    set hold ""
    if {[llength $from_pin] != 1 || [llength $to_pin] != 1} {
        lappend faults "no timing pins for the pair"
    } else {
        foreach edge {rise fall} {
            set start [arrival $from_pin $edge]
            set end [arrival $to_pin $edge]
            if {$start ne "" && $end ne "" && ($delay eq "" || $end - $start > $delay)} {
                set delay [expr {$end - $start}]
            }
        }
        set setup [pair_slack $cell1 $to_pin max]
        set hold [pair_slack $cell1 $to_pin min]
        if {$delay eq "" || $setup eq "" || $hold eq ""} {
            lappend faults "a delay or slack could not be read"
        } else {
            dict lappend figures delay $delay
            dict lappend figures setup $setup
            dict lappend figures hold $hold
        }
    }
    dict lappend figures centres $centres
    dict lappend figures length $length

    set verdict [expr {[llength $faults] ? "FAIL" : "pass"}]
    puts [format "sync: %-3s %-46s %-46s %-8s gap %.3f um, centres %.3f um, cells %s, wire %.2f um (%s) %s ps, setup %s ps, hold %s ps  %s" \
        $corner $name1 $name2 $meeting $gap $centres [expr {[llength $cells] ? [llength $cells] : "none"}] $length $wire_from \
        [expr {$delay eq "" ? "-" : [format %.1f $delay]}] [expr {$setup eq "" ? "-" : [format %.1f $setup]}] \
        [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $verdict]
    foreach fault $faults {
        fail "$name1 to $name2: $fault"
    }
}

# Summary
proc range {figures key format} {
    if {![dict exists $figures $key]} {
        return "none"
    }
    set values [lsort -real [dict get $figures $key]]
    return "[format $format [lindex $values 0]] to [format $format [lindex $values end]]"
}
puts "sync: $corner [llength $pairs] pairs, the stages of a pair must share an edge (abutting in a row or stacked in neighbouring rows, facing edges 0 um apart)"
puts "sync: $corner centres [range $figures centres %.3f] um, wire [range $figures length %.2f] um and [range $figures delay %.1f] ps"
puts "sync: $corner stage 1 to stage 2 setup [range $figures setup %.1f] ps, hold [range $figures hold %.1f] ps"
if {$failures} {
    puts "SYNC PAIR REPORT FAIL: $failures faults at $corner"
    exit 1
}
puts "SYNC PAIR REPORT PASS at $corner"
