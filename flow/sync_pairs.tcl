# Lichen synchronizer pairs

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the pairs: each first stage and the flop whose D its output drives alone. Flattening
# names a second stage after the net that it drives, so it is found by connection.
set pairs {}
foreach inst [$block getInsts] {
    if {![string match *stage1_q* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm QN]]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        error "sync: [$inst getName] drives [llength $loads] pins, not the D of one flop"
    }
    set second [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![string match DFF* [[$second getMaster] getName]]} {
        error "sync: [$inst getName] drives [$second getName], not the D of a flop"
    }
    lappend pairs [list $inst $second $net]
}
if {[llength $pairs] != 74} {
    error "sync: found [llength $pairs] pairs, not 74"
}

# Collect the taken spans of each row: fixed cells, the spare groups and the mesh registers,
# which are already where they will stay
proc row_of {y} {
    return [expr {($y - [$::core yMin]) / $::row_height}]
}
set taken [dict create]
proc take {x0 y0 x1 y1} {
    for {set row [row_of $y0]} {$row * $::row_height + [$::core yMin] < $y1} {incr row} {
        dict lappend ::taken $row [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$inst isFixed] || [string match spare_* [$inst getName]] || [string match mesh_out* [$inst getName]]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free spans of a row segment, each at least width long
proc free_spans {row_box width} {
    set row [row_of [$row_box yMin]]
    set spans {}
    set start [$row_box xMin]
    set taken_spans [expr {[dict exists $::taken $row] ? [lsort -integer -index 0 [dict get $::taken $row]] : {}}]
    foreach span $taken_spans {
        lassign $span x0 x1
        if {$x1 <= $start || $x0 >= [$row_box xMax]} {
            continue
        }
        if {$x0 - $start >= $width} {
            lappend spans [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
    }
    if {[$row_box xMax] - $start >= $width} {
        lappend spans [list $start [$row_box xMax]]
    }
    return $spans
}

# Nearest legal spot of a width centred on a point: the row and the left edge, on the site
# grid of that row
proc nearest_spot {x y width} {
    set best ""
    set best_cost 1e18
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] + $::row_height / 2 - $y)}]
        if {$dy >= $best_cost} {
            continue
        }
        set origin [lindex [$row getOrigin] 0]
        foreach span [free_spans $box $width] {
            lassign $span x0 x1
            set low [expr {$origin + (($x0 - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
            set high [expr {$origin + (($x1 - $width - $origin) / $::site_width) * $::site_width}]
            if {$high < $low} {
                continue
            }
            set left [expr {$origin + round(double($x - $width / 2 - $origin) / $::site_width) * $::site_width}]
            set left [expr {min(max($left, $low), $high)}]
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $row $left]
            }
        }
    }
    return $best
}

# Centre of a cell
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each pair abutting in one row, at the spot nearest the midpoint of its two global
# placement sites, in the order global placement gave them from west to east, and fix both.
# FIRM keeps detailed placement and the repair stages from moving them.
set moves {}
foreach pair $pairs {
    lassign $pair first second net
    lassign [cell_center $first] x1 y1
    lassign [cell_center $second] x2 y2
    set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
    set spot [nearest_spot [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $width]
    if {$spot eq ""} {
        error "sync: no free spot for [$first getName]"
    }
    lassign $spot row left
    set y [lindex [$row getOrigin] 1]
    set order [expr {$x1 <= $x2 ? [list $first $second] : [list $second $first]}]
    set x $left
    foreach inst $order {
        lassign [cell_center $inst] old_x old_y
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lassign [cell_center $inst] new_x new_y
        lappend moves [expr {[um [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]]}]
        incr x [[$inst getMaster] getWidth]
    }
    take $left $y $x [expr {$y + $row_height}]

    # Keep repair off the net between the stages
    $net setDoNotTouch 1
}

# List the pairs with their masters for the pair report
file mkdir $build/reports
set file [open $build/reports/sync_pairs.txt w]
foreach pair $pairs {
    lassign $pair first second net
    puts $file [string map {\\ ""} "[$first getName] [[$first getMaster] getName] [$second getName] [[$second getMaster] getName] [$net getName]"]
}
close $file
set moves [lsort -real $moves]
puts [format "sync: %d pairs placed abutting and fixed, stages moved %.2f to %.2f um (median %.2f um)" \
    [llength $pairs] [lindex $moves 0] [lindex $moves end] [lindex $moves [expr {[llength $moves] / 2}]]]
