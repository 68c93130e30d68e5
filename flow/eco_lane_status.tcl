# Lichen functional ECO: lane status cleared by a lane reset

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/eco_procs.tcl

set base $::env(BASE_ODB)
read_db $base
prepare_design
if {![design_is_routed]} {
    error "eco: $base is not routed"
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# The new RTL clears a lane's status copy while the core sees that lane's reset. Each
# status register keeps its value or loads a header under a synchronous core reset, which
# the netlist applies as an AND term on the register's data gate. The ECO gives each lane's
# registers that term ANDed with the lane's release, so only the term's net changes.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}

# Follow a net back through buffers to the net that feeds them
proc net_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Tell whether a net is driven from the core reset synchronizer's last stage
proc core_reset_source {net} {
    foreach iterm [[[driver_of $net] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [[driver_of [$iterm getNet]] getInst]
            if {[string match {u_core_reset.stage2_q*} [$source getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Find the status registers of each lane
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(crc_errors|overflows|lock_losses)\\\[(\d+)\\\]\$} [$inst getName] -> field index]} {
        dict lappend registers [expr {$index / 16}] $inst
    }
}
dict for {lane insts} $registers {
    if {[llength $insts] != 48} {
        error "eco: lane $lane has [llength $insts] status registers, 48 expected"
    }
}

# Find each register's reset term: the data gate's input whose net comes from the core reset
# synchronizer, the same root for all 192
set core_reset_root ""
set reset_pins [dict create]
dict for {lane insts} $registers {
    foreach inst $insts {
        set gate [[driver_of [[$inst findITerm D] getNet]] getInst]
        set found {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                set root [net_root [$iterm getNet]]
                set source [[driver_of $root] getInst]
                if {[string match INV* [[$source getMaster] getName]]
                    && [core_reset_source [[$source findITerm A] getNet]]} {
                    lappend found $iterm
                    if {$core_reset_root eq ""} {
                        set core_reset_root $root
                    } elseif {$root ne $core_reset_root} {
                        error "eco: [$inst getName] takes its reset from [$root getName]"
                    }
                }
            }
        }
        if {[llength $found] != 1 || [[$gate getMaster] getName] ne "OA211x2_ASAP7_75t_R" || [[lindex $found 0] getMTerm] ne [[$gate getMaster] findMTerm C]} {
            error "eco: [$inst getName] has no single reset term on an OA211 C pin"
        }
        dict lappend reset_pins $lane [lindex $found 0]
    }
}
puts "eco: core reset net [$core_reset_root getName], 192 status registers in 4 lanes"

# Split each lane's reset terms in three by position, each with its own gate
proc groups_by_x {iterms count} {
    set keyed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [expr {([llength $keyed] + $count - 1) / $count}]
    set groups {}
    for {set start 0} {$start < [llength $keyed]} {incr start $size} {
        lappend groups [lmap item [lrange $keyed $start [expr {$start + $size - 1}]] {lindex $item 2}]
    }
    return $groups
}

proc centre {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Most common net among the pins
proc common_net {iterms} {
    set counts [dict create]
    foreach iterm $iterms {
        dict incr counts [[$iterm getNet] getName]
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    return [[ord::get_db_block] findNet $best]
}

# Start incremental routing before the netlist changes, so the router sees them
global_route -start_incremental
set db [ord::get_db]
set inverter [$db findMaster INVx2_ASAP7_75t_R]
set and_gate [$db findMaster AND2x2_ASAP7_75t_R]
set new_cells {}
set touched {}

# Give each lane an inverted release beside its synchronizer, and each group of status
# registers a gate of that release and the core reset
dict for {lane pins} $reset_pins {
    set clear [$block findNet [format {lane_clear\[%d\]} $lane]]
    if {$clear eq "NULL"} {
        error "eco: no net lane_clear\[$lane\]"
    }
    set released [odb::dbNet_create $block lane${lane}_released]
    set inst [odb::dbInst_create $block $inverter lane${lane}_release_inverter]
    [$inst findITerm A] connect $clear
    [$inst findITerm Y] connect $released
    lappend new_cells [list $inst [[[driver_of $clear] getInst] getLocation]]
    lappend touched $clear

    set group 0
    foreach members [groups_by_x $pins 3] {
        set core_reset [common_net $members]
        set keep [odb::dbNet_create $block lane${lane}_status_reset_n$group]
        set inst [odb::dbInst_create $block $and_gate lane${lane}_status_reset_gate$group]
        [$inst findITerm A] connect $released
        [$inst findITerm B] connect $core_reset
        [$inst findITerm Y] connect $keep
        lappend touched $core_reset
        foreach iterm $members {
            lappend touched [$iterm getNet]
            $iterm disconnect
            $iterm connect $keep
        }
        lappend new_cells [list $inst [centre $members]]
        incr group
    }
}
puts "eco: [llength $new_cells] cells added"

# Fill runs in each row, as lists of fill instances that abut, keyed by row
proc fill_runs {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend rows $y [list $x $inst]
        }
    }
    set runs {}
    dict for {y fills} $rows {
        set run {}
        set end ""
        foreach item [lsort -integer -index 0 $fills] {
            lassign $item x inst
            if {$end ne "" && $x != $end} {
                lappend runs $run
                set run {}
            }
            lappend run $inst
            set end [expr {$x + [[$inst getMaster] getWidth]}]
        }
        lappend runs $run
    }
    return $runs
}

# Put a new cell in the fill run nearest to a point, a site clear of its neighbours on
# both sides, and take out the fill under it
proc place_in_fill {inst x y} {
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach run [fill_runs] {
        lassign [[lindex $run 0] getLocation] start row_y
        set last [lindex $run end]
        set end [expr {[lindex [$last getLocation] 0] + [[$last getMaster] getWidth]}]
        if {$end - $start < $width + 2 * $site} {
            continue
        }
        set left [expr {$start + $site + (($x - $width / 2 - $start - $site) / $site) * $site}]
        set left [expr {max($start + $site, min($end - $site - $width, $left))}]
        set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y $run]
        }
    }
    if {$best eq ""} {
        error "eco: no room for [$inst getName]"
    }
    lassign $best cost left row_y run
    set orient [[lindex $run 0] getOrient]
    foreach fill $run {
        set fill_x [lindex [$fill getLocation] 0]
        if {$fill_x < $left + $width + $site && $fill_x + [[$fill getMaster] getWidth] > $left - $site} {
            odb::dbInst_destroy $fill
        }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return $cost
}

# Place the new cells, refill the gaps with filler alone and connect the supplies. A decap
# in a new gap took the pin access of a scan input beside it in the hold-buffer trials.
foreach item $new_cells {
    lassign $item inst point
    set cost [place_in_fill $inst {*}$point]
    puts [format "eco: placed %s %.2f um from its target" [$inst getName] [um $cost]]
}
filler_placement -prefix FILL_ECO_ [concat {*}[lmap flavor {L R SL} {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose

# Reroute the nets whose pins changed, and those of pins that an earlier try of the
# detailed router found without access (DRT-1231), listed one a line in a file
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
    set file [open $::env(ECO_ACCESS_PINS)]
    foreach name [split [string trim [read $file]] \n] {
        set pin [get_pins $name]
        lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
        puts "eco: rerouting the net of $name, which lost its access before"
    }
    close $file
}

# Reroute the nets whose wire ends inside a pin on a router window edge. Loaded again,
# such a wire stops the router with DRT-1231 (u_allocator.context_next_age[143]/SI on
# release 1.0's routes).
set edge_nets [window_edge_pin_nets]
lappend touched {*}$edge_nets
puts "eco: [llength $edge_nets] nets end inside a pin on a router window edge"
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [llength $touched] nets rerouted, [llength $new_cells] new nets"
file mkdir $build/reports
detailed_route -output_drc $build/reports/patch_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
}
check_antennas -report_file $build/reports/patch_antennas.txt
write_stage patch
extract_routed $build/patch.spef {ss ff}
report_stage patch
