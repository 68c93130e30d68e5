# Lichen floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_verilog $build/synth.v
link_design lichen
set block [ord::get_db_block]

# The outline is fixed from RTL freeze on: the core of run bank-row-memories,
# sized then from its synthesis at 52% starting utilization and 1.4:1, is
# 190.512 x 136.08 um (441 site pairs of 0.432 um by 63 x 2.16 um, so that
# macros flush with the north edge sit on the M4 track grid), and the die
# adds a 2.16 um margin on each side: 194.832 x 140.40 um, 27,354 um2, within
# the specification's 27,360 um2.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set width 190.512
set height 136.08
set margin 2.16
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" $cell_area $macro_area $width $height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Round a core offset up or down to the site grid
proc sites {x} {
    return [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
}

proc sites_down {x} {
    return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}

# Place one macro with its lower-left corner at core coordinates x, y
proc place_macro_at {inst x y orient} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {round($x * 1000) / 1000.0}]
    $inst setOrient $orient
    $inst setLocation [expr {[$core xMin] + [dbu $x]}] [expr {[$core yMin] + [dbu $y]}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-18s %-2s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

proc macro_width {master} {
    return [um [[[ord::get_db] findMaster $master] getWidth]]
}

proc macro_height {master} {
    return [um [[[ord::get_db] findMaster $master] getHeight]]
}

# Record banks: two pairs flush with the north edge, each pair facing its own channel
set edge_strip [sites 14.0]
set bank_channel [sites 15.0]
set bank_width [macro_width $bank_master]
set bank_height [macro_height $bank_master]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set west_pair $edge_strip
set east_pair [sites_down [expr {$width - $edge_strip - $pair_width}]]
set bank_y [expr {$height - $bank_height}]

# Banks 0 and 2 hold record bits 127:0 and go west; banks 1 and 3 go east
set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
    error "floorplan: expected 4 $bank_master, found [llength $banks]"
}
lassign $banks bank0 bank1 bank2 bank3
place_macro_at $bank0 $west_pair $bank_y MY
place_macro_at $bank2 [expr {$west_pair + $bank_width + $bank_channel}] $bank_y R0
place_macro_at $bank1 $east_pair $bank_y MY
place_macro_at $bank3 [expr {$east_pair + $bank_width + $bank_channel}] $bank_y R0

# Center column: link and time memories against the inner banks at the foot of the bank row,
# pins facing into the column. At the south edge they would stand beside the inner regfiles
# and close M1 to M4 between the lane tiles and the column, which only M6 then crosses.
set column_west [expr {$west_pair + $pair_width}]
set column_east $east_pair
set links [instances_of $link_master]
set times [instances_of $time_master]
if {[llength $links] != 1 || [llength $times] != 1} {
    error "floorplan: expected one $link_master and one $time_master"
}
place_macro_at [lindex $links 0] $column_west $bank_y MY
place_macro_at [lindex $times 0] [expr {$column_east - [macro_width $time_master]}] $bank_y R0

# Lane tiles: regfiles at the south edge with pins facing the lane logic.
# The outer two keep the edge strip free, the inner two stand at the column's edges.
set lane_width [macro_width $lane_master]
set lanes [instances_of $lane_master]
if {[llength $lanes] != 4} {
    error "floorplan: expected 4 $lane_master, found [llength $lanes]"
}
lassign $lanes lane0 lane1 lane2 lane3
place_macro_at $lane0 $edge_strip 0 MY
place_macro_at $lane1 [expr {$column_west - $lane_width}] 0 R0
place_macro_at $lane2 $column_east 0 MY
place_macro_at $lane3 [expr {$width - $edge_strip - $lane_width}] 0 R0

# Cut rows around the macros and add taps
set halo 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Keep global placement out of the bank channels; buffers may still go there
set core [$block getCoreArea]
proc soft_blockage {x0 y0 x1 y1} {
    set core [[ord::get_db_block] getCoreArea]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$core xMin] + [dbu $x0]}] [expr {[$core yMin] + [dbu $y0]}] \
        [expr {[$core xMin] + [dbu $x1]}] [expr {[$core yMin] + [dbu $y1]}]]
    $blockage setSoft
}
foreach pair [list $west_pair $east_pair] {
    soft_blockage [expr {$pair + $bank_width}] $bank_y [expr {$pair + $bank_width + $bank_channel}] $height
}

# Pins: spread a list evenly on one layer along an edge, between two core offsets.
# place_pin snaps each to its track and says so for every pin, which is expected here.
suppress_message PPL 70
proc place_pin_row {names layer edge from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            south { set location [list [expr {[um [$core xMin]] + $along}] [um [$die yMin]]] }
            north { set location [list [expr {[um [$core xMin]] + $along}] [um [$die yMax]]] }
            west  { set location [list [um [$die xMin]] [expr {[um [$core yMin]] + $along}]] }
            east  { set location [list [um [$die xMax]] [expr {[um [$core yMin]] + $along}]] }
        }
        if {$edge in {south north}} {
            set size {0.024 0.240}
        } else {
            set size {0.240 0.032}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Lanes on M5 at the center of each tile
set tile_width [expr {$column_west / 2.0}]
set tile_centers [list [expr {$tile_width / 2}] [expr {$tile_width * 1.5}] \
    [expr {$column_east + $tile_width / 2}] [expr {$column_east + $tile_width * 1.5}]]
set lane_span 12.0
foreach lane {0 1 2 3} center $tile_centers {
    set names [concat rx${lane}_clk rx${lane}_rst_n rx${lane}_valid [bus rx${lane}_data 32]]
    place_pin_row $names M5 south [expr {$center - $lane_span / 2}] [expr {$center + $lane_span / 2}]
}

# North edge over the center column: scan and command west of the clock, readout east
set column_center [expr {($column_west + $column_east) / 2}]
set clock_span 1.0
place_pin_row {core_clk} M5 north [expr {$column_center - $clock_span / 2}] [expr {$column_center + $clock_span / 2}]
set names [concat [bus scan_in 16] [bus scan_out 16] scan_en test_mode core_rst_n command_valid command_ready [bus command_data 32]]
place_pin_row $names M5 north $column_west [expr {$column_center - $clock_span}]
set names [concat readout_valid readout_ready readout_last [bus readout_data 128]]
place_pin_row $names M5 north [expr {$column_center + $clock_span}] $column_east

# Mesh on M4 and M6 between y 20 and 115, bit k at one height on both sides
set mesh_low 20.0
set mesh_high [expr {min(115.0, $height - 16.0)}]
set mesh_step [expr {($mesh_high - $mesh_low) / 576}]
foreach side {west east} port {mesh_in mesh_out} {
    set even {}
    set odd {}
    foreach name [bus $port 576] {
        if {[llength $even] == [llength $odd]} { lappend even $name } else { lappend odd $name }
    }
    place_pin_row $even M4 $side $mesh_low $mesh_high
    place_pin_row $odd M6 $side [expr {$mesh_low + $mesh_step}] [expr {$mesh_high + $mesh_step}]
}
place_pin_row {fabric_clk fabric_rst_n} M4 west [expr {$mesh_low - 2.0}] [expr {$mesh_low - 0.5}]

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

write_stage floorplan
