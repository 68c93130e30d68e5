# Lichen global placement and scan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/pdn.odb
prepare_design
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# Leave scan_en free in the flow so that shift paths get hold repair; sign-off holds it by mode
unset_case_analysis [get_ports scan_en]

# Swap every plain flop for its scan twin of the same drive and flavor, keeping its name.
# Asynchronously reset flops (synchronizers, Gray pointers) have no scan twin and stay.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set old_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${old_name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
}
puts "scan: swapped $swapped flops"

# Place the mesh registers on the east edge, each at the height of its bit's pins, in four
# columns so that no two overlap, and hold them there while the rest is placed. Their input
# and output nets pull them west and east alike: the placements before release 2.1 put all
# 576 beside their output pins, but the first placement of release 2.1 put 30 on the west
# edge, 180 um from their outputs, and the fabric clock lost 88 ps at placement.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mesh_registers {}
foreach inst [$block getInsts] {
    if {[string first "mesh_out" [$inst getName]] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
        regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit
        set pin_box [[lindex [[$block findBTerm mesh_out\[$bit\]] getBPins] 0] getBBox]
        set row [expr {([$pin_box yMin] - [$core yMin]) / $row_height}]
        set x [expr {[$core xMax] - [dbu 2.0] - ($bit % 4 + 1) * [dbu 1.5]}]
        $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend mesh_registers $inst
    }
}
if {[llength $mesh_registers] != 576} {
    error "place: found [llength $mesh_registers] mesh registers, not 576"
}

# Place
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
# Keep the placer's buffering, but with buffers of BUFx8 and smaller: in run mends it put
# a BUFx12f or BUFx16f on each of the 576 mesh inputs and one other net (164.5 um2)
set big_buffers [get_lib_cells {*/BUFx10_* */BUFx12_* */BUFx12f_* */BUFx16f_* */BUFx24_*}]
set_dont_use $big_buffers
global_placement -timing_driven -density 0.60
unset_dont_use $big_buffers
foreach inst $mesh_registers {
    $inst setPlacementStatus PLACED
}

# Add the spare pool; its flops join the chains below
source [file dirname [info script]]/spares.tcl

# Place each synchronizer pair abutting and fixed, and keep repair off the net between its stages
source [file dirname [info script]]/sync_pairs.tcl

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set inputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    lappend inputs $candidate
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return ""
}

# Sort the scan flops of each domain
set chains_of {rx0_clk {0} rx1_clk {1} rx2_clk {2} rx3_clk {3} fabric_clk {4 5} core_clk {6 7 8 9 10 11 12 13 14 15}}
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of $port]} {
        error "scan: [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops_of $port [list $x $y $inst]
}

# Net of a port or of an output pin, made where there is none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch by location: each domain is cut into vertical strips of equal count, one per chain,
# and each strip is walked in bands of 4 um from north to south, alternating direction
set band [dbu 4.0]
file mkdir $build/reports
set chain_file [open $build/reports/scan_chains.txt w]
dict for {port chains} $chains_of {
    if {![dict exists $flops_of $port]} {
        error "scan: no scan flops on $port"
    }
    set flops [lsort -integer -index 0 [dict get $flops_of $port]]
    set count [llength $flops]
    set chain_count [llength $chains]

    # Match strips to the scan ports west to east
    set chain_order [chains_west_to_east $block $chains]

    for {set strip 0} {$strip < $chain_count} {incr strip} {
        set first [expr {($strip * $count) / $chain_count}]
        set last [expr {(($strip + 1) * $count) / $chain_count - 1}]
        set members {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop x y inst
            set row [expr {-($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend members [list $row $along $inst]
        }
        set members [lsort -integer -index 1 $members]
        set members [lsort -integer -index 0 $members]

        set chain [lindex $chain_order $strip]
        set previous [port_net scan_in\[$chain\]]
        foreach member $members {
            set inst [lindex $member 2]
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            puts $chain_file "$chain $port [$inst getName]"
        }

        # Drive scan_out from the chain end, in place of the RTL's tie. Remove the tie's
        # buffer with its net, which keeps the port's name and would give it a second driver.
        set bterm [$block findBTerm scan_out\[$chain\]]
        set old_net [$bterm getNet]
        if {$old_net ne "NULL"} {
            $bterm disconnect
            if {[llength [$old_net getBTerms]] == 0} {
                foreach iterm [$old_net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                        odb::dbInst_destroy $inst
                    }
                }
                if {[llength [$old_net getITerms]] == 0} {
                    odb::dbNet_destroy $old_net
                }
            }
        }
        $bterm connect $previous
        puts "scan: chain $chain on $port has [llength $members] flops"
    }
}
close $chain_file

# Connect every scan enable, clock gates included, to scan_en
set scan_en [port_net scan_en]
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $scan_en
        if {[string match ICG* $master]} {
            incr gates
        }
    }
}
puts "scan: scan_en reaches $gates clock gates"

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        puts "scan: removed idle [$inst getName]"
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Connect the supplies of the cells added here
global_connect

write_stage global
