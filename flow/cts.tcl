# Lichen clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/place.odb
prepare_design
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# Leave scan_en free in the flow so that shift paths get hold repair; sign-off holds it by mode
unset_case_analysis [get_ports scan_en]

# Take the macro clock pins off their clock ports. The tree builder would give the macros
# a tree of their own, clocked well before the registers, so they join the register tree
# once it is built.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            continue
        }
        set port [[lindex [$net getBTerms] 0] getName]
        if {$port ni $clock_ports} {
            continue
        }
        lappend macro_clock_pins [list $inst [[$iterm getMTerm] getName] $port]
        $iterm disconnect
    }
}
puts "cts: took [llength $macro_clock_pins] macro clock pins off the clock ports"

# Build the trees from BUFx12 buffers; the trunk rule is applied after timing repair
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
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
lassign [tree_nets $clock_ports] leaves trunks

# Hang each macro clock pin on the nearest leaf net of its own clock
foreach pin $macro_clock_pins {
    lassign $pin inst mterm port
    if {![dict exists $leaves $port]} {
        error "cts: no leaf net of $port for [$inst getName]/$mterm"
    }
    lassign [[$inst findITerm $mterm] getAvgXY] found x y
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
    [$inst findITerm $mterm] connect $nearest
    puts [format "cts: %s/%s on %s, %.1f um from its driver" [$inst getName] $mterm [$nearest getName] [um $best]]
}

# Legalize the tree buffers
detailed_placement

# Read the constraints again with the tree built, so that the port budgets count from the
# mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_trees cts_built

# Timing is not repaired here. Once the port budgets refer to the tree's registers, every
# move of repair_timing retimes the whole design: setup repair made no progress in half an
# hour, and hold repair of 4,581 endpoints no more than setup.
check_placement -verbose

# Report timing and the trees
report_stage cts
report_clock_trees cts

# Give the trunks double width and spacing on the clock layers
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
lassign [tree_nets $clock_ports] leaves trunks
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunks] trunk nets at double width and spacing"

# Connect the supplies of the cells added here
global_connect

write_stage cts
