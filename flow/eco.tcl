# Lichen timing ECO on the routed database
#
# Repairs the slew and hold misses left after detailed routing: new and resized
# cells are legalized with every other cell held in place, the nets whose pins were added,
# removed or moved lose their wires, and the router routes those again.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/fill.tcl

read_db $build/route.odb
prepare_design
set block [ord::get_db_block]
if {![design_is_routed]} {
    error "eco: $build/route.odb is not routed"
}

# Port budgets as numbers from the measured mean arrival, as in the other repair stages
read_repair_constraints

# Time on the extracted routes, with the global routes loaded for the nets that the
# resizer changes. Two orders stop the resizer with EST-0104: fill taken out before it
# runs, and an incremental route open around it.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
extract_routed $build/route.spef {ss ff}
est::set_parasitics_src detailed_routing

proc worst {side} {
    set worst 1e9
    foreach scene {ss ff} {
        foreach pathend [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -scenes $scene] {
            set worst [expr {min($worst, [get_property $pathend slack])}]
        }
    }
    return $worst
}
set setup_before [worst max]
set hold_before [worst min]
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# Setup is not repaired here. On the routed database of run gate-copies, setup repair on the
# extracted routes took the worst setup from -104.0 to -53.8 ps in about 50 moves, but then
# went on for 734 iterations and 25 minutes without ending, -max_iterations and
# -skip_last_gasp notwithstanding, and was stopped by hand. With no hold miss the routed
# database passes through unchanged.
if {$hold_before >= 0} {
    puts "eco: no hold miss, the routed database passes through"
    write_stage eco
    return
}

# Each net's pins and their cells' places, to find the nets that the repair touched
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PORT [$bterm getName]]
    }
    return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and hold
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_utilization 75 -max_buffer_percent 5 -allow_setup_violations -max_passes 3 -verbose

# Legalize only the new and resized cells, with the fill taken out
remove_fillers
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fill the rows again before routing, as the route stage does
fill_rows

# Take the wires off every net whose pins changed, and route those again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
}

write_stage eco
