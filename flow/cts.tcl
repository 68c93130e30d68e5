# Lichen clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/repair.tcl

read_db $build/place.odb
prepare_design
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# Leave scan_en free in the flow so that shift paths get hold repair; sign-off holds it by mode
unset_case_analysis [get_ports scan_en]

# Take the memory clock gates off their clock ports. The tree builder would give the macros
# a tree of their own, clocked well before the registers, so each gate joins the register
# tree beside its macro once that is built.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sinks [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    if {[llength $sinks] != 1 || ![[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set port [[lindex [[$clock_pin getNet] getBTerms] 0] getName]
    if {$port ni $clock_ports} {
        error "cts: memory clock gate [$inst getName] is clocked from '$port'"
    }
    lappend macro_gates [list $inst [lindex $sinks 0] $port]
    $clock_pin disconnect
}
puts "cts: took [llength $macro_gates] memory clock gates off the clock ports"

# Split a group of sinks at the median of its longer side until each part spans at most
# span database units
proc split_sinks {sinks span} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($width, $height) <= $span || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [split_sinks [lrange $sorted $half end] $span]]
}

# Center of a group of sinks
proc group_center {group} {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double($count)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count)}]
    return [list $x $y]
}

# Span of a group of sinks, its longer side
proc group_span {group} {
    set xs [lsort -integer [lmap sink $group {lindex $sink 0}]]
    set ys [lsort -integer [lmap sink $group {lindex $sink 1}]]
    return [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
}

# Move each group smaller than size into the group whose center is nearest, unless the
# merged group would span more than span; such a group keeps a copy of its own
proc merge_small {groups size span} {
    set kept {}
    while {[llength $groups] > 1} {
        set smallest 0
        for {set i 1} {$i < [llength $groups]} {incr i} {
            if {[llength [lindex $groups $i]] < [llength [lindex $groups $smallest]]} {
                set smallest $i
            }
        }
        set group [lindex $groups $smallest]
        if {[llength $group] >= $size} {
            break
        }
        lassign [group_center $group] x y
        set groups [lreplace $groups $smallest $smallest]
        set nearest -1
        set best 1e18
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [group_center [lindex $groups $i]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best && [group_span [concat [lindex $groups $i] $group]] <= $span} {
                set best $distance
                set nearest $i
            }
        }
        if {$nearest < 0} {
            lappend kept $group
        } else {
            lset groups $nearest [concat [lindex $groups $nearest] $group]
        }
    }
    return [concat $groups $kept]
}

# Copy every clock gate whose registers spread over more than 30 um, so that each copy
# drives one local group of at least 12 registers. The tree builder gives a gate's
# registers one subtree that it does not balance: the ingest record's gate clocked 295
# registers across 126 um, and its leaves arrived from 263 to 360 ps at SS with clock
# pin slews up to 196 ps. The root delay buffers then padded the ungated registers up to
# that latest leaf.
set gate_span [dbu 30]
set merge_span [dbu 40]
set copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set groups [merge_small [split_sinks $sinks $gate_span] 12 $merge_span]
    if {[llength $groups] < 2} {
        continue
    }

    # Keep the first group on the gate itself and move each other group to a copy
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master [format "%s_split_%d" [$inst getName] $index]]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [format "%s_split_%d" [$gated getName] $index]]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        lassign [group_center $group] x y
        $gate setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        incr index
    }
    puts "cts: split clock gate [$inst getName] into groups of [join [lmap group $groups {llength $group}] /] registers"
}
puts "cts: $copies clock gate copies added"

# Build the trees from BUFx12 buffers; the trunk rule is applied after timing repair.
# Leaf clusters are at most 25 um across: at 40 um some leaf nets carried 38 fF against
# 13 fF on others, and the core registers spread over 137 ps (run first-route); at 25 um,
# on the same placement, worst setup after the tree went from -52.8 to -30.8 ps.
# The clock gates are the tree builder's macro sinks, grouped here by 8 within 40 um
# instead of its default of 4 within 168 um: on the placement of run full-pass, with the
# gates split, skew at SS fell from 59.2 to 48.5 ps.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 25 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 40 \
    -obstruction_aware \
    -apply_ndr none \
    -repair_clock_nets

# Find the clock port behind a tree net, through buffers only
proc tree_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Sort the nets of the ungated trees into leaves, which clock registers, and trunks
proc tree_nets {clock_ports} {
    set leaves [dict create]
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        set driver NULL
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set port [tree_port $net]
        if {$port ni $clock_ports} {
            continue
        }
        if {$registers} {
            lassign [[$driver getInst] getLocation] x y
            dict lappend leaves $port [list $x $y $net]
        } else {
            lappend trunks $net
        }
    }
    return [list $leaves $trunks]
}
# Balance the clock gates' branches against the ungated registers. The tree builder pads
# the ungated root with delay buffers up to its latest gated branch, so gates with small
# branches clock their registers early: on the placement of run bank-row-memories the
# deskew slots' gate clocked them 85 ps before the ungated registers, and 2,470 scan and
# data paths missed hold at FF. Each gate whose registers arrive early on average at SS
# gets a chain of buffers ahead of its clock pin, worth the difference.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "cts: no driver on [$net getName]"
}

# The clock gate that a tree net hangs below, or "" for a net that reaches its port
# through buffers only
proc gate_of {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![string match BUF* $master]} {
            return "other $master"
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Mean SS latency in ps of the registers below each gate and of the ungated ones, per clock
proc branch_latencies {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set sums [dict create]
    set gate_clock [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            if {$iterm eq "NULL" || $iterm eq ""} {
                error "cts: no database pin for [get_full_name $pin]"
            }
            set gate [gate_of [$iterm getNet]]
            set key [list $clock $gate]
            dict lappend sums $key [expr {[dict get $corners ss] * 1e12}]
        }
    }
    set means [dict create]
    dict for {key values} $sums {
        dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

set_propagated_clock [all_clocks]
set means [branch_latencies]

# Clock a gate early where its registers launch the worst paths and receive paths with
# slack to give. In run baseline-888 the ingest source select, the stored record and the
# released segment, all behind copies of two gates, started 72 of the worst 100 core_clk
# paths at global route, and their clocks arrived about 60 ps after the capturing
# registers'. Each gate is advanced by half the difference between the worst setup slack
# into its registers and out of them, up to max_advance_ps, and only where that worst
# slack out is under critical_ps. Placement repairs to a 100 ps margin and the routes
# took about 50 ps more from the tree on, so gates under 90 ps here lead at global route.
set max_advance_ps 60.0
set critical_ps 90.0

# Registers that a data port reaches or that reach an output port. Their clocks stay at the
# mean arrival, which the port budgets count from and sign-off holds them to.
proc port_registers {} {
    set names [dict create]
    set inputs [get_ports {command_valid command_data[*] readout_ready mesh_in[*] rx*_valid rx*_data[*] scan_in[*]}]
    foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
        dict set names [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
        dict set names [get_full_name $cell] 1
    }
    puts "cts: [dict size $names] registers on port paths keep their gate's clock"
    return $names
}

proc gate_advances {max_advance critical} {
    set block [ord::get_db_block]
    set port_registers [port_registers]
    set held [dict create]
    set slack_in [dict create]
    set slack_out [dict create]
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} {
            continue
        }
        set gate [gate_of [$clock_pin getNet]]
        if {$gate eq "" || [string match "other *" $gate]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $port_registers [get_full_name [get_cells $name]]]} {
            dict set held $gate 1
        }
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack] || $slack > 1e6} {
                continue
            }
            switch [get_property $pin lib_pin_name] {
                D { set side slack_in }
                Q - QN { set side slack_out }
                default { continue }
            }
            if {![dict exists [set $side] $gate] || $slack < [dict get [set $side] $gate]} {
                dict set $side $gate $slack
            }
        }
    }
    set advances [dict create]
    dict for {gate out} $slack_out {
        if {$out >= $critical || ![dict exists $slack_in $gate] || [dict exists $held $gate]} {
            continue
        }
        set advance [expr {min($max_advance, ([dict get $slack_in $gate] - $out) / 2.0)}]
        if {$advance > 0} {
            dict set advances $gate $advance
            puts [format "cts: gate %s, worst setup in %.1f ps and out %.1f ps, advanced %.1f ps" $gate \
                [dict get $slack_in $gate] $out $advance]
        }
    }
    return $advances
}
set advances [gate_advances $max_advance_ps $critical_ps]

set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# About one BUFx12f's delay at SS on a short net
set step_ps 18.0
set added 0
set bypassed 0
dict for {key mean} $means {
    lassign $key clock gate
    if {$gate eq "" || [string match "other *" $gate] || ![dict exists $means [list $clock ""]]} {
        continue
    }
    set advance [expr {[dict exists $advances $gate] ? [dict get $advances $gate] : 0.0}]
    set deficit [expr {[dict get $means [list $clock ""]] - $mean - $advance}]
    set count [expr {int(round($deficit / $step_ps))}]
    puts [format "cts: gate %s of %s, registers %.1f ps early at SS, %d buffers" $gate $clock $deficit [expr {$advance > 0 ? $count : max($count, 0)}]]
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]

    # Take an advanced gate's clock from above the buffers that feed it alone
    while {$count < 0 && $advance > 0} {
        set net [$clock_pin getNet]
        set driver [driver_of $net]
        if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set upper [[$driver findITerm A] getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        $clock_pin connect $upper
        incr count
        incr bypassed
    }
    if {$count <= 0} {
        continue
    }
    set previous [$clock_pin getNet]
    lassign [$inst getLocation] x y
    $clock_pin disconnect
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $clock_buffer [format "clkbuf_gate_%d" $added]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set net [odb::dbNet_create $block [format "clknet_gate_%d" $added]]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set previous $net
        incr added
    }
    $clock_pin connect $previous
}
puts "cts: $added buffers ahead of clock gates, $bypassed taken out"
detailed_placement
set means [branch_latencies]
dict for {key mean} $means {
    lassign $key clock gate
    puts [format "cts: balanced %-10s %-12s mean %.1f ps at SS" $clock [expr {$gate eq "" ? "ungated" : $gate}] $mean]
}

lassign [tree_nets $clock_ports] leaves trunks

# Put each memory clock gate beside its macro clock pin and clock it from the net that
# feeds the nearest leaf buffer of its clock, so that the macro is clocked one cell below
# that net, as the registers are. Hung straight on a leaf net 31 to 48 um away, the bank
# clocks arrived 375 ps after the edge, 53 ps after the latest register.
set placed_gates {}
foreach gate $macro_gates {
    lassign $gate inst sink port
    if {![dict exists $leaves $port]} {
        error "cts: no leaf net of $port for [$inst getName]"
    }
    lassign [$sink getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach leaf [dict get $leaves $port] {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set parent [[[driver_of $nearest] findITerm A] getNet]

    # Put the gate just outside the macro edge that holds the pin; legalization moves it
    # to the nearest free site
    set macro [$sink getInst]
    set master [$inst getMaster]
    set box [$macro getBBox]
    set gap [dbu 1.5]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] edge_distance gate_x gate_y
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect $parent
    lappend placed_gates [list $inst $sink $parent]
}

# Clock a macro one tree level earlier where its inputs have setup slack to give. The
# macros' 50 ps input hold with their late capture took 1,015 hold cells in release 2.0,
# 961 of them on the banks' and register files' write data, which have over 300 ps of
# setup slack; the read data comes 218 ps after the macro clock, so the registers that
# take it keep their hold. The link and time memories, whose addresses and write data
# end the allocator's longest paths, stay.
set lead_slack_ps 150.0
estimate_parasitics -placement
foreach gate $placed_gates {
    lassign $gate inst sink parent
    set macro [$sink getInst]
    set worst 1e9
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    set upper ""
    if {$worst > $lead_slack_ps && ![llength [$parent getBTerms]]} {
        set upper [[[driver_of $parent] findITerm A] getNet]
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $upper
    }
    puts [format "cts: %s/%s on gate %s, worst input setup %.1f ps, clocked from %s" [$macro getName] \
        [[$sink getMTerm] getName] [$inst getName] $worst [expr {$upper eq "" ? [$parent getName] : [$upper getName]}]]
}

# Restitch the scan chains by leaf group. Stitched by location before the tree, the chains
# of release 2.0 stepped from one leaf group or clock gate to another 4,712 times, and
# 1,685 of those steps took hold buffers (2,461 cells): where two flops' clock paths part
# near the root, the 5% derate on each branch outweighs a scan path of about 30 ps at FF.
# No step between two flops of one leaf group took a cell. Each domain's leaf groups are
# cut into vertical strips, west to east, and each strip is walked from group to nearest
# group, the flops of a group in rows of 4 um. The walk is then cut into chains of equal
# length, matched to the scan ports west to east.
set file [open $build/reports/scan_chains.txt]
set chains_of [dict create]
set flops_of [dict create]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line " "] chain port name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts: no scan flop $name"
    }
    if {![dict exists $chains_of $port] || $chain ni [dict get $chains_of $port]} {
        dict lappend chains_of $port $chain
    }
    dict lappend flops_of $port $inst
}
close $file

# Remove buffers that drive nothing, from a net back towards its source
proc remove_idle_buffers {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upper
    }
}

set band [dbu 4.0]
set file [open $build/reports/scan_chains_tree.txt w]
dict for {port chains} $chains_of {
    # Collect the leaf groups and their centers
    set groups [dict create]
    foreach inst [dict get $flops_of $port] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centers {}
    dict for {net members} $groups {
        set xs [lmap inst $members {lindex [$inst getLocation] 0}]
        set ys [lmap inst $members {lindex [$inst getLocation] 1}]
        lappend centers [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
    }
    set centers [lsort -real -index 0 $centers]

    # Cut the groups into strips of about equal count
    set count [llength [dict get $flops_of $port]]
    set chain_count [llength $chains]
    set strips {}
    set strip {}
    set taken 0
    foreach center $centers {
        set size [llength [lindex $center 2]]
        set share [expr {double(([llength $strips] + 1) * $count) / $chain_count}]
        if {[llength $strip] && [llength $strips] < $chain_count - 1 && $taken + $size / 2.0 > $share} {
            lappend strips $strip
            set strip {}
        }
        lappend strip $center
        incr taken $size
    }
    lappend strips $strip

    # Walk each strip from group to nearest group, starting next to where the walk stands,
    # and each group's flops in rows
    set walk {}
    set here [list [lindex $centers 0 0] [lindex $centers 0 1]]
    foreach strip $strips {
        while {[llength $strip]} {
            set nearest 0
            set best 1e18
            for {set i 0} {$i < [llength $strip]} {incr i} {
                lassign [lindex $strip $i] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $i
                }
            }
            set members {}
            foreach inst [lindex $strip $nearest 2] {
                lassign [$inst getLocation] x y
                set row [expr {-($y / $band)}]
                lappend members [list $row [expr {$row % 2 ? -$x : $x}] $inst]
            }
            foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
                lappend walk [lindex $member 2]
            }
            set here [[lindex $walk end] getLocation]
            set strip [lreplace $strip $nearest $nearest]
        }
    }

    # Match chains to the scan ports west to east
    set chain_order [chains_west_to_east $block $chains]

    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chain_order $index]
        set first [expr {($index * $count) / $chain_count}]
        set last [expr {(($index + 1) * $count) / $chain_count - 1}]

        # Stitch from scan_in
        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        foreach inst [lrange $walk $first $last] {
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            puts $file "$chain $port [$inst getName]"
        }

        # Move scan_out to the new chain end. The old net keeps the port's name, which
        # would give the port a second driver in the netlist, so it is renamed, and the
        # placement's buffers that drove only the port are removed.
        if {[llength [$previous getBTerms]]} {
            error "cts: chain $chain would end on a net that already drives a port"
        }
        set bterm [$block findBTerm scan_out\[$chain\]]
        set old [$bterm getNet]
        $bterm disconnect
        $old rename "scan_tail_$chain"
        remove_idle_buffers $old
        $bterm connect $previous
        puts "cts: chain $chain on $port restitched, [expr {$last - $first + 1}] flops"
    }
}
close $file

# Clock the second stage of each synchronizer pair from its first stage's leaf. The tree
# builder put the abutting stages of some pairs on leaves that part near the root, and in
# run sync-pairs one such pair met hold at FF by 1.1 ps, which no repair can mend, since
# the net between the stages is dont_touch.
set joined 0
foreach inst [$block getInsts] {
    if {![string match *stage1_q* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        set clock_pin [[$iterm getInst] findITerm CLK]
        if {[$clock_pin getNet] ne $leaf} {
            $clock_pin disconnect
            $clock_pin connect $leaf
            incr joined
        }
    }
}
puts "cts: $joined synchronizer second stages moved to their first stage's leaf"

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Give the trunks double spacing on the clock layers. A double width is not used: where a
# double-width wire meets a via, the shape is not a rectangle, which breaks the kit's
# rectangle-only rule on M4 and M5 (180 of 190 violations left in one detailed route).
create_ndr -name clock_trunk -spacing {M4:M7 *2}
lassign [tree_nets $clock_ports] leaves trunks
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunks] trunk nets at double spacing"

# Connect the supplies of the cells added here
global_connect

write_stage cts_tree
