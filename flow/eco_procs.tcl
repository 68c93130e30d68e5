# Lichen ECO placement and reroute

# Fill and decap masters, which an ECO may clear
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Location of every placed cell, by name
proc placed_locations {} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced]} {
            dict set locations [$inst getName] [$inst getLocation]
        }
    }
    return $locations
}

# Names of the cells in before that are gone or stand elsewhere in after
proc moved_cells {before after} {
    set moved {}
    dict for {name location} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $location} {
            lappend moved $name
        }
    }
    return $moved
}

# Destroy the fill within reach of each given box and within rows rows of its own, and
# return the number of fill cells destroyed
#   boxes: list of {xmin ymin xmax ymax} in database units
#   reach: distance to either side in um
#   rows: rows above and below the box's own rows
proc clear_fill {boxes reach rows} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Collect x spans by row
    set spans [dict create]
    foreach box $boxes {
        lassign $box xmin ymin xmax ymax
        set left [expr {$xmin - [dbu $reach]}]
        set right [expr {$xmax + [dbu $reach]}]
        for {set y [expr {$ymin - $rows * $row_height}]} {$y < $ymax + $rows * $row_height} {incr y $row_height} {
            dict lappend spans $y [list $left $right]
        }
    }

    set cleared 0
    foreach inst [$block getInsts] {
        if {![is_fill $inst] || ![$inst isPlaced] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $spans [$box yMin]]} {
            continue
        }
        foreach span [dict get $spans [$box yMin]] {
            lassign $span left right
            if {[$box xMax] > $left && [$box xMin] < $right} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Legalize new cells among a routed layout that must not move: clear the fill beside them,
# lock every other placed cell, place, unlock and fill the gaps again, and stop if any
# other cell moved. Returns the number of fill cells cleared.
#   cells: dbInst handles of the new cells, at or near their wanted locations
#   reach: distance in um to either side of a new cell inside which fill is cleared
#   rows: rows above and below a new cell's own row that are cleared too
#   padding: free sites kept to the left and right of each new cell
proc place_eco_cells {cells {reach 2.0} {rows 1} {padding 0}} {
    set block [ord::get_db_block]
    set boxes {}
    foreach cell $cells {
        set box [$cell getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set cleared [clear_fill $boxes $reach $rows]

    # Lock the rest
    set new [dict create]
    foreach cell $cells {
        dict set new [$cell getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set before [placed_locations]

    # Legalize the new cells
    if {$padding} {
        set_placement_padding -instances [get_cells [lmap cell $cells {$cell getName}]] -left $padding -right $padding
    }
    detailed_placement
    if {$padding} {
        set_placement_padding -instances [get_cells [lmap cell $cells {$cell getName}]] -left 0 -right 0
    }
    set after [placed_locations]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved [moved_cells [dict remove $before {*}[dict keys $new]] $after]
    if {[llength $moved]} {
        error "eco: legalization moved [llength $moved] locked cells, first [lindex $moved 0]"
    }
    check_placement -verbose

    # Fill the gaps with filler cells alone, since decap placed beside routed pins can
    # take their access
    set fillers {}
    foreach flavor {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    filler_placement -prefix FILL_ECO_ $fillers
    global_connect
    return $cleared
}

# Pins that the detailed router's log names as without access point
proc pins_without_access {log} {
    if {![file exists $log]} {
        return {}
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    set pins {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# Find an instance by the name that the router prints, which drops the database's escapes
proc find_router_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Route the given nets again on a routed design and leave every other wire in place. Call
# global_route -start_incremental before the edits, or new nets get no global route. If the
# router stops with DRT-1231 on a pin, that pin's net is added to the file known and the
# session exits with status 3, so that the caller runs the script again in a new session,
# which takes those nets' wires off as well. A second detailed_route in the stopped session
# kept the stopped run's 190 violations and left every new net unrouted, and a session
# started from it ran out of memory beside the 13 GB that the stopped router held.
# ECO_REROUTE_ATTEMPT numbers the sessions from 1.
#   nets: dbNet handles whose pins changed
#   report: detailed router's violation report; its log goes beside it
#   known: file of the nets named by DRT-1231 in earlier sessions
#   retries: sessions allowed after the first
proc reroute_nets {nets report known {retries 3}} {
    set block [ord::get_db_block]
    set nets [lsort -unique $nets]
    set attempt [expr {[info exists ::env(ECO_REROUTE_ATTEMPT)] ? $::env(ECO_REROUTE_ATTEMPT) : 1}]
    if {$attempt == 1} {
        file delete $known
    }

    # Add the nets that end inside a pin on a router window edge, when ECO_REROUTE_EDGE_PINS is set
    if {[info exists ::env(ECO_REROUTE_EDGE_PINS)] && $::env(ECO_REROUTE_EDGE_PINS)} {
        set edge_nets [window_edge_pin_nets]
        set nets [lsort -unique [concat $nets $edge_nets]]
        puts "eco: [llength $edge_nets] nets end inside a pin on a router window edge"
    }

    # Take the wires off and route the nets globally
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    foreach net $nets {
        if {![llength [$net getGuides]]} {
            error "eco: net [$net getName] has no global route"
        }
    }

    # Take the wires off the nets named in earlier attempts, which keep their global routes
    set extra {}
    if {[file exists $known]} {
        set stream [open $known]
        set extra [split [string trim [read $stream]] \n]
        close $stream
    }
    foreach name $extra {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of $known is not in the design"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: attempt $attempt, [llength $nets] nets to route again and [llength $extra] named by DRT-1231 before"

    # Route
    set log [file rootname $report].log
    file delete $log
    set start [clock seconds]
    set failed [catch {tee -file $log [list detailed_route -output_drc $report -verbose 1]} message]
    set minutes [expr {([clock seconds] - $start) / 60.0}]

    # Name the nets for the next session
    if {$failed} {
        set pins [pins_without_access $log]
        if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt > $retries} {
            error "eco: detailed route stopped on attempt $attempt after [format %.1f $minutes] min: $message"
        }
        set stream [open $known a]
        foreach pin $pins {
            set split [string last / $pin]
            set inst [find_router_inst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: router names pin $pin, which is not in the design"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL" || [$net getName] in $extra} {
                error "eco: router names pin $pin again, or a pin without a net"
            }
            puts [format "eco: %s has no access point on attempt %d after %.1f min, net %s added to %s" \
                $pin $attempt $minutes [$net getName] $known]
            puts $stream [$net getName]
        }
        close $stream
        exit 3
    }

    # Check the result
    if {![design_is_routed -verbose]} {
        error "eco: some nets are not routed after the reroute"
    }
    puts [format "eco: detailed route done on attempt %d in %.1f min, %d nets and %d named by DRT-1231" \
        $attempt $minutes [llength $nets] [llength $extra]]
}

# Point of a cell's own coordinates in the die, for the orientations of a row
proc cell_point {inst x y} {
    set box [$inst getBBox]
    set master [$inst getMaster]
    switch [$inst getOrient] {
        R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
        MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + [$master getHeight] - $y}]] }
        MY { return [list [expr {[$box xMin] + [$master getWidth] - $x}] [expr {[$box yMin] + $y}]] }
        R180 {
            return [list [expr {[$box xMin] + [$master getWidth] - $x}] \
                [expr {[$box yMin] + [$master getHeight] - $y}]]
        }
    }
    error "eco: [$inst getName] stands in [$inst getOrient], not in a row orientation"
}

# Segment ends of a wire, as {x y} lists keyed by routing layer
proc wire_ends {wire} {
    set ends [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne "" && $point ne $last} {
                dict lappend ends $layer $last $point
            }
            set last $point
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set layer [[[$decoder getVia] getTopLayer] getName]
        }
    }
    return $ends
}

# Router windows, as {column row}, whose closed boxes hold a point
proc windows_at {x y origin_x origin_y step} {
    set columns [list [expr {($x - $origin_x) / $step}]]
    if {($x - $origin_x) % $step == 0} {
        lappend columns [expr {($x - $origin_x) / $step - 1}]
    }
    set rows [list [expr {($y - $origin_y) / $step}]]
    if {($y - $origin_y) % $step == 0} {
        lappend rows [expr {($y - $origin_y) / $step - 1}]
    }
    set windows {}
    foreach column $columns {
        foreach row $rows {
            lappend windows [list $column $row]
        }
    }
    return $windows
}

# Nets whose wire ends inside one of their cell pins on an edge of the detailed router's
# first-iteration windows (7 GCells from the grid's origin), where a window on that edge
# holds no access point of the pin. The router splits its wires at the window edges, and
# when a split falls inside a pin, a later session that loads the wire takes the pin into
# the window without an access point and stops with DRT-1231. Routing these nets afresh
# avoids that stop.
proc window_edge_pin_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "eco: no GCell grid to place the router's windows"
    }
    lassign [$grid getGridX] origin_x next_x
    lassign [$grid getGridY] origin_y next_y
    if {$next_x - $origin_x != $next_y - $origin_y} {
        error "eco: GCells of [expr {$next_x - $origin_x}] by [expr {$next_y - $origin_y}], square ones expected"
    }
    set step [expr {7 * ($next_x - $origin_x)}]

    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set ends [wire_ends $wire]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isCore]} {
                continue
            }

            # Windows that hold an access point of the pin
            set access [lmap point [$iterm getPrefAccessPoints] {cell_point $inst {*}[$point getPoint]}]
            set covered {}
            foreach point $access {
                lappend covered {*}[windows_at {*}$point $origin_x $origin_y $step]
            }

            # Wire ends inside the pin's shapes, on a window edge, beside a window without access
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || ![dict exists $ends [$layer getName]]} {
                        continue
                    }
                    lassign [cell_point $inst [$box xMin] [$box yMin]] x1 y1
                    lassign [cell_point $inst [$box xMax] [$box yMax]] x2 y2
                    foreach point [lsort -unique [dict get $ends [$layer getName]]] {
                        lassign $point x y
                        if {$x < min($x1, $x2) || $x > max($x1, $x2) || $y < min($y1, $y2) || $y > max($y1, $y2)
                                || $point in $access} {
                            continue
                        }
                        set windows [windows_at $x $y $origin_x $origin_y $step]
                        if {[llength $windows] == 1} {
                            continue
                        }
                        foreach window $windows {
                            if {$window ni $covered} {
                                puts [format "eco: %s ends inside %s/%s at (%.3f, %.3f) um on a router window edge" \
                                    [$net getName] [$inst getName] [[$iterm getMTerm] getName] [um $x] [um $y]]
                                lappend found $net
                                break
                            }
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}
