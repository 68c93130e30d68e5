# Lichen timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/eco_procs.tcl

# Start from the routed stage, or from the one that ECO_INPUT names
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
read_db $build/$input.odb
prepare_design
if {![design_is_routed]} {
    error "eco: $build/$input.odb is not routed"
}

# Time the routes as sign-off does, with the port budgets at the mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Read the route stage's extraction. Extracting here drops the router's patch wires from
# the database that this stage writes: in run two-cycle-take, 11 M2 wires were then missing
# from the GDS.
foreach corner {ss ff} {
    read_spef -corner $corner $build/$input.spef
}

proc worst {side scenes} {
    set worst 1e9
    foreach scene $scenes {
        foreach pathend [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -scenes $scene] {
            set worst [expr {min($worst, [get_property $pathend slack])}]
        }
    }
    return $worst
}

proc report_eco {step} {
    puts [format "eco: %s, worst setup %.1f ps at SS, worst hold %.1f ps, SLVT %.1f%% of cells" \
        $step [worst max ss] [worst min {ss ff}] [expr {100 * [slvt_share]}]]
}

# Cells on the worst path to each endpoint that misses by side at the scenes
proc failing_path_cells {side scenes {margin 0.0}} {
    set cells [dict create]
    foreach scene $scenes {
        foreach pathend [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
                -slack_max $margin -scenes $scene] {
            foreach point [get_property $pathend points] {
                set pin [get_property $point pin]
                if {![get_property $pin is_port]} {
                    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
                }
            }
        }
    }
    return [dict keys $cells]
}

# A cell's twin in another threshold voltage, which has the same layout but for its
# implant layer, or "" for the tree's buffers and gates, macros and cells without one
proc twin {master flavor} {
    if {[string match ICG* $master] || [string match BUFx12f* $master]
        || ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem own] || $own eq $flavor} {
        return ""
    }
    if {![llength [get_lib_cells -quiet */$stem$flavor]]} {
        return ""
    }
    return $stem$flavor
}

# Count of logic cells and of SLVT cells among them
proc slvt_counts {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr total
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
    return [list $total $slvt]
}

proc slvt_share {} {
    lassign [slvt_counts] total slvt
    return [expr {double($slvt) / $total}]
}

proc on_dont_touch_net {cell} {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            return 1
        }
    }
    return 0
}

# Give each named cell its twin in flavor, at most limit cells, and remember its master
proc swap_cells {names flavor originals {limit 1000000}} {
    upvar $originals kept
    set count 0
    foreach name $names {
        if {$count >= $limit} {
            break
        }
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set other [twin $master $flavor]

        # Keep the spares' flavors, which a metal-only change inherits, and the masters of
        # cells on a dont_touch net, such as the synchronizer stages
        if {$other eq "" || [string match spare_* $name] || [on_dont_touch_net $cell]} {
            continue
        }
        if {![dict exists $kept $name]} {
            dict set kept $name $master
        }
        replace_cell $cell [lindex [get_lib_cells */$other] 0]
        incr count
    }
    return $count
}

# Repair by threshold voltage only, so that no cell moves and no wire changes. The resizer
# is not used: on the routed database of run gate-copies its setup repair ran on past
# -max_iterations for 25 minutes, on that of run hold-margin its sizing move stopped with a
# segmentation fault, and the reroute after new or resized cells broke the connectivity of
# 8,155 nets there and stopped the router.
report_eco before
set originals [dict create]

# Clock skew: the tree stage clocks a gate copy up to 60 ps early for setup, which can leave
# a few core_clk registers more than the specification's 80 ps of skew before the latest
# sink. In run lane-marks two registers behind one gate copy stood 83.8 ps early. The tree
# buffers that feed only sinks over skew_target ps early (derated arrivals at SS, about 5%
# over the clock report's) take their RVT twin, 4 to 5 ps slower each, on the same layout.
set skew_target 80.0
set clock_sinks [all_registers -clock core_clk -clock_pins]
foreach cell [get_cells -quiet -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        if {"core_clk" in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
            lappend clock_sinks $pin
        }
    }
}

proc sink_arrivals {sinks} {
    set arrivals [dict create]
    sta::find_timing 1
    foreach pin $sinks {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        dict set arrivals [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
    }
    return $arrivals
}

# A tree cell whose every sink below is early
proc feeds_only {cell early} {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set master [get_property [get_cells -of_objects $load] ref_name]
        if {[dict exists $early [get_full_name $load]]} {
            continue
        }
        if {![string match BUFx* $master] && ![string match ICG* $master]} {
            return 0
        }
        if {![feeds_only [get_cells -of_objects $load] $early]} {
            return 0
        }
    }
    return 1
}

set arrivals [sink_arrivals $clock_sinks]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set early [dict filter $arrivals script {name arrival} {expr {$arrival < $latest - $skew_target}}]
set slowed [dict create]
foreach name [dict keys $early] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    while {[get_property $cell ref_name] eq "BUFx12f_ASAP7_75t_L" && [feeds_only $cell $early]} {
        dict set slowed [get_full_name $cell] 1
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
}
foreach name [dict keys $slowed] {
    replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
}
set arrivals [sink_arrivals $clock_sinks]
puts [format "eco: clock skew, %d core_clk sinks over %.0f ps early, %d tree buffers to RVT, sinks now %.1f to %.1f ps at SS" \
    [dict size $early] $skew_target [dict size $slowed] [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]]]
report_eco "clock skew"

# Setup: cells on paths under the setup margin at SS go to SLVT, worst path first, pass by
# pass, up to four passes or 24% SLVT against the specification's 25%. The margins are for
# the correlation of another timer: in run attempt-2 the swaps stopped at +10.4 ps of setup
# with 13.0% SLVT, and hold at FF at +0.007 ps.
set swap_setup_margin 15.0
set swap_hold_margin 3.0
for {set pass 1} {$pass <= 4 && [worst max ss] < $swap_setup_margin && [slvt_share] < 0.24} {incr pass} {
    lassign [slvt_counts] total slvt
    set count [swap_cells [failing_path_cells max ss $swap_setup_margin] SL originals [expr {int(0.24 * $total) - $slvt}]]
    report_eco "setup pass $pass, $count cells to SLVT"
    if {!$count} {
        break
    }
}

# Hold: cells on paths under the hold margin go to RVT, the slowest flavor, in two passes;
# a cell that this puts on a setup path under the setup margin gets its own flavor back
for {set pass 1} {$pass <= 2 && [worst min {ss ff}] < $swap_hold_margin} {incr pass} {
    set held [failing_path_cells min {ss ff} $swap_hold_margin]
    set count [swap_cells $held R originals]
    set restored 0
    foreach name [failing_path_cells max ss $swap_setup_margin] {
        if {$name in $held && [dict exists $originals $name]} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $originals $name]] 0]
            incr restored
        }
    }
    report_eco "hold pass $pass, $count cells to RVT, $restored given back for setup"
}

# Worst setup slack at SS through a cell's outputs
proc cell_setup_slack {name} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Recover: SLVT cells whose paths keep over recover_ps of setup slack at SS go to LVT, in
# two passes of falling threshold; cells of the pass that then lie on a path under the
# setup margin return to SLVT, and the whole pass goes back if that does not restore the
# margin. SLVT counts against the share of release 2.0, 13.2% of cells: on attempt 1's
# routes of release 2.1 the setup passes left 15.0%, since synthesis maps a fifth of the
# logic to SLVT for speed and the tree stage's hold repair added 2,900 fewer RVT buffers
# than release 2.0's to share it with. In a trial on those routes the passes over 60 and
# 40 ps left 4.2% at +16.3 ps, and one over 25 ps fell to +5.7 ps. The rounds that return
# cells aim 1 ps over release 2.0's +15.1 ps of setup at SS: aimed at the swap margin, they
# left release 2.2's first build at +15.0 ps.
set recover_floor_ps 16.0
foreach recover_ps {60.0 40.0} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_SL $master] || [twin $master L] eq ""} {
            continue
        }
        set name [$inst getName]
        if {[cell_setup_slack $name] > $recover_ps} {
            lappend candidates $name
        }
    }
    set recovered [dict create]
    swap_cells $candidates L recovered
    set restored 0
    for {set round 1} {$round <= 4 && [worst max ss] < $recover_floor_ps} {incr round} {
        set back {}
        foreach name [failing_path_cells max ss $recover_floor_ps] {
            if {[dict exists $recovered $name] && ![string match *_SL [get_property [get_cells $name] ref_name]]} {
                lappend back $name
            }
        }
        if {![llength $back]} {
            break
        }
        incr restored [swap_cells $back SL originals]
    }
    if {[worst max ss] < $swap_setup_margin} {
        dict for {name master} $recovered {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
        report_eco "recovery over $recover_ps ps undone"
        break
    }
    report_eco "recovery over $recover_ps ps, [llength $candidates] cells to LVT, $restored back to SLVT"
}

# Slew: the drivers of pins over their limit go to SLVT, after the recovery, which in
# attempt 2 of release 2.2 took such a driver back to LVT and left a pin 2.4 ps over
tee -variable slew_report {report_check_types -max_slew -violators}
set drivers {}
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
}
set count [swap_cells [lsort -unique $drivers] SL originals]
report_eco "slew, [llength [lsort -unique $drivers]] drivers of pins over their limit, $count to SLVT"

# Hold buffers, only when ECO_HOLD_MARGIN is set: delay cells in front of the register pins
# under the margin (in ps), legalized while every other cell is locked, and only the changed
# nets routed again. Without the lock, the resized cells of run hold-margin moved their
# neighbours, and the reroute found 8,155 nets whose wires no longer met their pins.
# Run a second round on the new extraction, because the router rewires neighbour nets
# while it clears its own violations: in the trial on release 1.0's routes, one of them
# then missed hold by 0.7 ps at FF.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : ""}]
set index 0
if {$hold_margin ne ""} {
    file mkdir $build/reports
    for {set round 1} {$round <= 2} {incr round} {
        # Leave out pins on dont_touch nets, so that no delay cell goes between the
        # synchronizer stages
        set endpoints [dict filter [hold_endpoints $hold_margin] script {name slack} {
            expr {![[sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]] isDoNotTouch]}
        }]
        if {![dict size $endpoints]} {
            break
        }
        global_route -start_incremental
        lassign [insert_hold_buffers $endpoints $hold_margin $index eco_hold] cells nets
        if {![llength $cells]} {
            global_route -end_incremental
            break
        }
        incr index [llength $cells]
        set cleared [place_eco_cells $cells 2.0 1 1]
        puts "eco: hold buffers round $round, [llength $cells] cells in front of register pins, $cleared fill cells cleared"
        reroute_nets $nets $build/reports/eco_drc.rpt $build/eco_reroute_nets.txt
        set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
        if {$antennas} {
            error "eco: $antennas antenna violations after the hold buffers"
        }

        # Time the new routes on their own extraction, written after the database, which
        # extraction drops the router's patches from
        write_stage eco
        extract_routed $build/eco.spef {ss ff}
        report_eco "hold buffers round $round, extracted"
    }
}
# Route again the nets that ECO_CROWDED names, each with an M4 keep-out over the grid via
# pad that it crowds while it is routed, as triples of net, x and y (um). The detailed
# router can leave an M4 wire closer to such a pad than the deck's 24 nm and report no
# violation, which only sign-off's DRC finds.
set crowded [expr {[info exists ::env(ECO_CROWDED)] ? $::env(ECO_CROWDED) : ""}]
if {[llength $crowded] % 3} {
    error "eco: ECO_CROWDED holds [llength $crowded] words, not net, x and y triples"
}
set block [ord::get_db_block]
set keepouts {}
set nets {}
foreach {name x y} $crowded {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name to route again"
    }
    lappend nets $net
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
        [dbu [expr {$x - 0.2}]] [dbu [expr {$y - 0.08}]] [dbu [expr {$x + 0.2}]] [dbu [expr {$y + 0.08}]]]
}
if {[llength $nets]} {
    file mkdir $build/reports
    global_route -start_incremental
    reroute_nets $nets $build/reports/eco_drc.rpt $build/eco_reroute_nets.txt
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
    set antennas [check_antennas -report_file $build/reports/eco_antennas.txt]
    if {$antennas} {
        error "eco: $antennas antenna violations after routing [llength $nets] nets again"
    }
    write_stage eco
    extract_routed $build/eco.spef {ss ff}
    report_eco "[llength $nets] nets routed again, extracted"
    incr index
}
if {!$index} {
    report_eco after
    write_stage eco
}
