# Lichen spare cell pool

set block [ord::get_db_block]
set core [$block getCoreArea]

# Group contents: kind, master, count, tie of its inputs. ASAP7 has no 2:1 mux; AO22 with one
# of the inverters makes one. NAND-like inputs sit low and NOR-like inputs high, so that each
# tie cell has loads and nothing takes it for idle.
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_R 2 low
    nor2 NOR2x1_ASAP7_75t_R 3 high
    inv INVx1_ASAP7_75t_R 2 high
    aoi21 AOI21x1_ASAP7_75t_R 1 high
    oai21 OAI21x1_ASAP7_75t_R 1 low
    ao22 AO22x1_ASAP7_75t_R 1 low
    xor2 XOR2x1_ASAP7_75t_R 2 low
    xnor2 XNOR2x1_ASAP7_75t_R 1 high
    buf BUFx2_ASAP7_75t_R 1 low
    delay HB1xp67_ASAP7_75t_R 1 low
}
set spare_flop SDFHx1_ASAP7_75t_L
set core_flops 2
set lane_flops 2
set tie_masters {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}

# Coverage radius (Manhattan). Legalization and repair moved registers of release 2.1 by up
# to 10.3 um, which this leaves room for below the 30 um that a metal-only change can reach.
set reach [dbu 20]

# Clock port of a register, through clock gates (the placed design has no tree yet)
proc spare_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Registers of the core and lane clocks, by clock
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *DF* [$master getName]]} {
        continue
    }
    set domain [spare_domain $inst]
    if {$domain in {core_clk rx0_clk rx1_clk rx2_clk rx3_clk}} {
        lassign [$inst getLocation] x y
        dict lappend registers $domain [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
}

# Placeable points: inside a row, for a group 3 um from the row's ends. The bank channels
# count, since some registers sit there.
set core_y [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax]]
}
proc placeable {x y {margin 3.0}} {
    set row [expr {($y - $::core_y) / $::row_height}]
    if {![dict exists $::row_spans $row]} {
        return 0
    }
    set margin [dbu $margin]
    foreach span [dict get $::row_spans $row] {
        if {$x >= [lindex $span 0] + $margin && $x <= [lindex $span 1] - $margin} {
            return 1
        }
    }
    return 0
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest placeable point, searched in rings of 0.5 um. Global placement leaves some
# registers over macros, and legalization moves them out: one register of release 2.2's
# first placement moved 9 um and ended 26 um from its group.
proc legal_point {point} {
    lassign $point x y
    for {set ring 0} {$ring <= 80} {incr ring} {
        for {set step 0} {$step <= $ring} {incr step} {
            set dx [dbu [expr {$step * 0.5}]]
            set dy [dbu [expr {($ring - $step) * 0.5}]]
            foreach {sx sy} {1 1 -1 1 1 -1 -1 -1} {
                if {[placeable [expr {$x + $sx * $dx}] [expr {$y + $sy * $dy}] 0]} {
                    return [list [expr {$x + $sx * $dx}] [expr {$y + $sy * $dy}]]
                }
            }
        }
    }
    return $point
}

# Take each register where legalization will put it
set moved 0
dict for {domain points} $registers {
    set legal {}
    foreach point $points {
        if {![placeable {*}$point 0]} {
            set point [legal_point $point]
            incr moved
        }
        lappend legal $point
    }
    dict set registers $domain $legal
}
puts "spares: $moved registers off the rows taken at the nearest row"

# Lay a lattice whose points are at most reach apart in Manhattan distance from any point of
# the core: rows reach apart, points 2 reach apart along a row, every other row shifted by
# reach. Keep the placeable points with a core or lane register within reach.
set all_registers [concat {*}[dict values $registers]]
set sites {}
for {set y [expr {[$core yMin] + $reach / 2}]} {$y < [$core yMax]} {incr y $reach} {
    set row_index [expr {($y - [$core yMin]) / $reach}]
    set x [expr {[$core xMin] + ($row_index % 2 ? $reach : 0) + $reach / 2}]
    for {} {$x < [$core xMax]} {incr x [expr {2 * $reach}]} {
        if {![placeable $x $y]} {
            continue
        }
        foreach register $all_registers {
            if {[manhattan $register [list $x $y]] <= $reach} {
                lappend sites [list $x $y]
                break
            }
        }
    }
}
set lattice_count [llength $sites]

# Cover what the lattice leaves: of the placeable points on a 2 um grid, take the one that
# reaches the most uncovered registers, put a group there, and repeat
proc uncovered {points centers} {
    set left {}
    foreach point $points {
        set covered 0
        foreach center $centers {
            if {[manhattan $point $center] <= $::reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}

set candidates {}
for {set x [$core xMin]} {$x < [$core xMax]} {incr x [dbu 2]} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y [dbu 2]} {
        if {[placeable $x $y]} {
            lappend candidates [list $x $y]
        }
    }
}

proc cover {points centers} {
    set added {}
    set left [uncovered $points $centers]
    while {[llength $left]} {
        set best ""
        set best_count 0
        foreach candidate $::candidates {
            set count 0
            foreach point $left {
                if {[manhattan $point $candidate] <= $::reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        if {$best eq ""} {
            error "spares: registers at [lmap point $left {format (%.1f,%.1f) [um [lindex $point 0]] [um [lindex $point 1]]}] have no placeable point for a group within reach"
        }
        lappend added $best
        set left [uncovered $left [list $best]]
    }
    return $added
}
set sites [concat $sites [cover [dict get $registers core_clk] $sites]]
puts "spares: $lattice_count lattice groups, [expr {[llength $sites] - $lattice_count}] added to cover core_clk registers"

# Give each lane the fewest groups whose lane flops reach all its registers, adding groups
# where none reaches
set lane_sites [dict create]
foreach lane {rx0_clk rx1_clk rx2_clk rx3_clk} {
    set left [dict get $registers $lane]
    set xs [lsort -integer [lmap point $left {lindex $point 0}]]
    set ys [lsort -integer [lmap point $left {lindex $point 1}]]
    set chosen {}
    while {[llength $left]} {
        set best -1
        set best_count 0
        for {set index 0} {$index < [llength $sites]} {incr index} {
            # Only groups inside the lane's own register area, to keep its tree short
            lassign [lindex $sites $index] x y
            if {$x < [lindex $xs 0] || $x > [lindex $xs end] || $y < [lindex $ys 0] || $y > [lindex $ys end]} {
                continue
            }
            set count [expr {[llength $left] - [llength [uncovered $left [list [lindex $sites $index]]]]}]
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
        }
        if {$best < 0} {
            set added [lindex [cover $left {}] 0]
            lappend sites $added
            set best [expr {[llength $sites] - 1}]
            puts "spares: group added for $lane"
        }
        lappend chosen $best
        set left [uncovered $left [list [lindex $sites $best]]]
    }
    foreach index $chosen {
        dict lappend lane_sites $index $lane
    }
    puts "spares: $lane flops in [llength $chosen] groups"
}

# Create each group as a small block of rows around its site, with its own tie cells
set created 0
set tie_nets {}
file mkdir $build/reports
set created_file [open $build/reports/spares_created.txt w]
for {set group 0} {$group < [llength $sites]} {incr group} {
    lassign [lindex $sites $group] center_x center_y
    set prefix [format "spare_g%02d" $group]

    set cells {}
    foreach {tie master} $tie_masters {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_tie$tie]
        set net [odb::dbNet_create $block ${prefix}_$tie]
        [lindex [$inst getITerms] 0] connect $net
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set tie_net($tie) $net
        lappend cells $inst
    }

    foreach {kind master count tie} $spare_kinds {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net($tie)
                }
            }
            lappend cells $inst
        }
    }

    set domains [lrepeat $core_flops core_clk]
    if {[dict exists $lane_sites $group]} {
        foreach lane [dict get $lane_sites $group] {
            lappend domains {*}[lrepeat $lane_flops $lane]
        }
    }
    set flop_index [dict create]
    foreach domain $domains {
        set clock [string map {_clk ""} $domain]
        dict incr flop_index $clock
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] \
            ${prefix}_flop_${clock}_[expr {[dict get $flop_index $clock] - 1}]]
        [$inst findITerm D] connect $tie_net(low)
        [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
        lappend cells $inst
    }

    lappend tie_nets $tie_net(low) $tie_net(high)

    # Three rows centered on the site
    set rows_used 3
    set width [expr {[tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]] / $rows_used}]
    set x [expr {$center_x - $width / 2}]
    set y [expr {$center_y - $row_height * $rows_used / 2}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    set start_x $x
    set filled 0
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr filled [[$inst getMaster] getWidth]
        if {$filled >= $width} {
            set x $start_x
            incr y $row_height
            set filled 0
        }
    }
    incr created [llength $cells]
    foreach inst $cells {
        set clock_pin [$inst findITerm CLK]
        set clock [expr {$clock_pin eq "NULL" ? "-" : [[$clock_pin getNet] getName]}]
        puts $created_file "[$inst getName] [[$inst getMaster] getName] $clock"
    }
}
close $created_file

# Mark the gates, ties and tie nets dont_touch once their supplies are connected, since
# global_connect skips dont_touch cells (ODB-0383). Flops stay free of it, which stops the
# tree builder (ODB-0370).
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "spares: [llength $sites] groups, $created cells"
