# Lichen stage timing correlation

set script [file normalize [info script]]
set build $::env(BUILD)
set output [expr {[info exists ::env(CORRELATE_DIR)] ? $::env(CORRELATE_DIR) : "$build/correlate"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set endpoint_count 100
set stages {place cts groute route}
set session [expr {[info exists ::env(CORRELATE_STAGE)] ? $::env(CORRELATE_STAGE) : ""}]

# Slack components in the order of the tables. Each is in ps, underated, signed so that the
# components of a path add up to its slack.
set columns {launch capture setup cell hold wire via other derate}
set column_titles {
    launch "launch clock latency"
    capture "capture clock latency"
    setup "library setup time"
    cell "cell delay"
    hold "hold buffers"
    wire "wire delay"
    via "via resistance"
    other "ports and uncertainty"
    derate "derates and CRPR"
}

# Read a file of one Tcl list a line
proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

# Stage session: time one database and write its records, then leave
if {$session ne ""} {
    source [file dirname $script]/setup.tcl
    source [file dirname $script]/procs.tcl
    set_thread_count $threads
    set reference [expr {[info exists ::env(CORRELATE_REFERENCE)] && $::env(CORRELATE_REFERENCE)}]

    # The SDC's derates, which the check at the end of the session confirms path by path
    set late_cell 1.05
    set late_macro 1.10
    set late_net 1.05
    set early_clock 0.95
    set late_clock 1.05

    # Instances that hold repair added, by the resizer's name for them
    proc is_hold_buffer {name} {
        return [regexp {^hold[0-9]+$} $name]
    }

    proc is_macro {instance} {
        return [string match fake* [get_property $instance ref_name]]
    }

    # The core_clk setup ends among path ends, without set_max_delay or recovery checks
    proc setup_ends {pathends} {
        set found {}
        foreach pathend $pathends {
            if {[$pathend is_path_delay] || [$pathend check_role] ni {setup {output setup}}} {
                continue
            }
            set clock [get_property $pathend endpoint_clock]
            if {$clock eq "NULL" || [get_name $clock] ne "core_clk"} {
                continue
            }
            lappend found $pathend
        }
        return $found
    }

    # Worst setup end at each endpoint, as {name pathend}, worst first
    proc worst_by_endpoint {pathends} {
        set worst [dict create]
        foreach pathend [setup_ends $pathends] {
            set name [get_full_name [get_property $pathend endpoint]]
            if {![dict exists $worst $name] || [$pathend slack] < [[dict get $worst $name] slack]} {
                dict set worst $name $pathend
            }
        }
        set pairs {}
        dict for {name pathend} $worst {
            lappend pairs [list $name $pathend [$pathend slack]]
        }
        return [lmap pair [lsort -real -index 2 $pairs] {lrange $pair 0 1}]
    }

    # Worst slack, failing endpoints and total negative slack of core_clk setup over the design
    proc design_figures {} {
        set pathends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack -to [get_clocks core_clk]]
        set ends [worst_by_endpoint $pathends]
        set wns [expr {[[lindex $ends 0 1] slack] * 1e12}]
        set failing 0
        set tns 0.0
        foreach pair $ends {
            set slack [expr {[[lindex $pair 1] slack] * 1e12}]
            if {$slack < 0} {
                incr failing
                set tns [expr {$tns + $slack}]
            }
        }
        return [list wns $wns failing $failing tns $tns endpoints [llength $ends]]
    }

    # Launch clock arrival, uncertainty and clock reconvergence pessimism from the path
    # report. The launch arrival is that of the line before the path's first data pin.
    proc report_terms {pathend first} {
        sta::redirect_string_begin
        sta::report_path_end $pathend
        set text [sta::redirect_string_end]
        set launch ""
        set uncertainty 0.0
        set crpr 0.0
        foreach line [split $text \n] {
            if {$launch eq "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> delay time pin] && $pin eq $first} {
                set launch [expr {$time - $delay}]
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
                set uncertainty [expr {-$value}]
            }
            if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
                set crpr $value
            }
        }
        if {$launch eq ""} {
            error "correlate: no line for $first in the report of its path"
        }
        return [list $launch $uncertainty $crpr]
    }

    # Split one path into slack components. The derates of the SDC are taken out of every
    # arc so that the clock, cell and wire columns hold underated delays; the derate column
    # holds what the derates and their CRPR credit cost the path.
    proc path_record {pathend} {
        set slack [expr {[$pathend slack] * 1e12}]
        set required [expr {[$pathend data_required_time] * 1e12}]
        set capture [expr {[$pathend target_clk_delay] * 1e12}]
        set setup [expr {[$pathend margin] * 1e12}]
        set points [get_property $pathend points]
        lassign [report_terms $pathend [get_full_name [get_property [lindex $points 0] pin]]] launch uncertainty crpr
        set edge [expr {$required - $capture + $uncertainty - $crpr + $setup}]

        set port 0.0
        set cell 0.0
        set hold 0.0
        set wire 0.0
        set cell_late 0.0
        set hold_late 0.0
        set wire_late 0.0
        set nets {}
        set holds {}
        set count 0
        set previous $launch
        set first 1
        set startpoint [get_property $pathend startpoint]
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set delay [expr {$arrival - $previous}]
            set previous $arrival
            if {$first} {
                set first 0
                if {[get_property $startpoint is_port]} {
                    set port $delay
                    continue
                }
            } elseif {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire_late [expr {$wire_late + $delay}]
                set wire [expr {$wire + $delay / $::late_net}]
                lappend nets [get_full_name [get_nets -of_objects $pin]]
                continue
            }
            set instance [get_cells -of_objects $pin]
            set name [get_full_name $instance]
            incr count
            if {[is_hold_buffer $name]} {
                set hold_late [expr {$hold_late + $delay}]
                set hold [expr {$hold + $delay / $::late_cell}]
                lappend holds $name
            } else {
                set factor [expr {[is_macro $instance] ? $::late_macro : $::late_cell}]
                set cell_late [expr {$cell_late + $delay}]
                set cell [expr {$cell + $delay / $factor}]
            }
        }
        set arrival [expr {$required - $slack}]
        set residual [expr {$arrival - $launch - $port - $cell_late - $hold_late - $wire_late}]

        # Components without derates; CRPR only undoes the early and late derates
        set components [dict create \
            launch [expr {-$launch / $::late_clock}] \
            capture [expr {$capture / $::early_clock}] \
            setup [expr {-$setup}] \
            cell [expr {-$cell}] \
            hold [expr {-$hold}] \
            wire [expr {-$wire}] \
            via 0.0 \
            other [expr {$edge - $uncertainty - $port}]]
        set underated [tcl::mathop::+ {*}[dict values $components]]
        dict set components derate [expr {$slack - $underated}]

        return [dict create \
            endpoint [get_full_name [get_property $pathend endpoint]] \
            startpoint [get_full_name $startpoint] \
            slack $slack edge $edge uncertainty $uncertainty crpr $crpr \
            launch_latency $launch capture_latency $capture residual $residual \
            cells $count hold_cells $holds nets $nets components $components]
    }

    proc endpoint_pin {name} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        }
        return [expr {$pin eq "NULL" ? "" : $pin}]
    }

    # Time the listed endpoints and the design, and write both under the variant's name
    proc collect {variant} {
        set started [clock seconds]
        set figures [design_figures]
        set pins {}
        foreach name $::endpoints {
            set pin [endpoint_pin $name]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
        set pathends [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
            -endpoint_path_count 4 -to $pins]
        set found [dict create]
        foreach pair [worst_by_endpoint $pathends] {
            dict set found {*}$pair
        }
        set lines {}
        set records {}
        set slacks {}
        foreach name $::endpoints {
            if {![dict exists $found $name]} {
                puts "correlate: $variant has no core_clk setup path to $name, or no such pin"
                lappend lines [list endpoint $name missing 1]
                continue
            }
            set record [path_record [dict get $found $name]]
            lappend lines $record
            lappend records $record
            lappend slacks [dict get $record slack]
        }
        write_lines $::output/$variant.paths $lines
        dict set figures mean [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] / [llength $slacks] : 0}]
        dict set figures worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0}]
        set residuals [lmap record $records {expr {abs([dict get $record residual])}}]
        dict set figures residual [expr {[llength $residuals] ? [tcl::mathfunc::max {*}$residuals] : 0}]
        dict set figures seconds [expr {[clock seconds] - $started}]
        write_lines $::output/$variant.figures [list $figures]
        puts [format "correlate: %-20s WNS %7.1f ps, %5d failing, endpoints worst %7.1f mean %7.1f ps (%d s)" $variant \
            [dict get $figures wns] [dict get $figures failing] [dict get $figures worst] [dict get $figures mean] \
            [dict get $figures seconds]]
        set ::last_records $records
        return $figures
    }

    # Sum of wire resistance (ohm) and total capacitance (fF) of each net in a SPEF; the
    # resistance between a pin and the net's own nodes is summed apart
    proc spef_totals {file} {
        set channel [open $file]
        set r_unit 1.0
        set c_unit 1.0
        set names [dict create]
        set totals [dict create]
        set net ""
        set section ""
        while {[gets $channel line] >= 0} {
            set fields [split [string trim $line]]
            set key [lindex $fields 0]
            switch -glob -- $key {
                *R_UNIT {
                    set r_unit [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1000.0} [lindex $fields 2]]}]
                }
                *C_UNIT {
                    set c_unit [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1000.0} [lindex $fields 2]]}]
                }
                *D_NET {
                    set net [string map {\\ {}} [lindex $fields 1]]
                    if {[dict exists $names $net]} {
                        set net [dict get $names $net]
                    }
                    set capacitance [expr {[lindex $fields 2] * $c_unit}]
                    set wire 0.0
                    set pins 0.0
                    set section ""
                }
                *CONN - *CAP - *RES {
                    set section $key
                }
                *END {
                    if {$net ne ""} {
                        dict set totals $net [list $wire $pins $capacitance]
                    }
                    set net ""
                    set section ""
                }
                default {
                    if {$net eq "" && [string match {\*[0-9]*} $key] && [llength $fields] == 2} {
                        dict set names $key [string map {\\ {}} [lindex $fields 1]]
                    } elseif {$net ne "" && $section eq "*RES" && [llength $fields] == 4} {
                        set ohms [expr {[lindex $fields 3] * $r_unit}]
                        if {[internal_node [lindex $fields 1] $net $names] && [internal_node [lindex $fields 2] $net $names]} {
                            set wire [expr {$wire + $ohms}]
                        } else {
                            set pins [expr {$pins + $ohms}]
                        }
                    }
                }
            }
        }
        close $channel
        return $totals
    }

    # Whether a SPEF node is one of the net's own nodes rather than a pin
    proc internal_node {node net names} {
        set node [string map {\\ {}} $node]
        set separator [string last : $node]
        if {$separator < 0} {
            return 0
        }
        set owner [string range $node 0 [expr {$separator - 1}]]
        if {[dict exists $names $owner]} {
            set owner [dict get $names $owner]
        }
        return [expr {$owner eq $net && [string is digit [string range $node [expr {$separator + 1}] end]]}]
    }

    # The estimate's present set_wire_rc values, in ohm/um and fF/um
    proc wire_values {} {
        set scene [sta::cmd_scene]
        return [dict create \
            signal [list [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]] \
            clock [list [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]]
    }

    # Set one kind of wire, in ohm/um and fF/um
    proc set_wire {kind resistance capacitance} {
        set_wire_rc -$kind -resistance [expr {$resistance / 1000.0}] -capacitance $capacitance
    }

    # Sort the nets of a placement estimate by the set_wire_rc value that they take: those
    # whose resistance changes when the signal value is doubled take the signal value. Note
    # that the clock trees' leaf nets are among them. The nets on the listed paths form a
    # group of their own as well.
    proc net_groups {estimate session path_nets} {
        lassign [dict get [wire_values] signal] resistance capacitance
        set_wire signal [expr {2 * $resistance}] $capacitance
        estimate_parasitics -placement -spef_file $::output/${session}_probe.spef
        set_wire signal $resistance $capacitance
        set probe [spef_totals $::output/${session}_probe_ss.spef]
        file delete $::output/${session}_probe_ss.spef $::output/${session}_probe_ff.spef
        set groups [dict create signal {} clock {} path {}]
        dict for {net values} $estimate {
            set wire [lindex $values 0]
            if {$wire <= 0 || ![dict exists $probe $net]} {
                continue
            }
            dict lappend groups [expr {[lindex [dict get $probe $net] 0] > 1.5 * $wire ? "signal" : "clock"}] $net
        }
        set signals [dict create]
        foreach net [dict get $groups signal] {
            dict set signals $net 1
        }
        foreach net [lsort -unique $path_nets] {
            if {[dict exists $signals $net]} {
                dict lappend groups path $net
            }
        }
        return $groups
    }

    # Compare the placement estimate's R and C per group of nets with a reference SPEF, and
    # derive the set_wire_rc values that make the group's total capacitance and its sum of
    # R times C per net equal. A plain sum of R is mostly the via resistance of short nets,
    # which delays little. Scaled up per micron to match it on the worst paths' nets, the
    # estimate gave the nets over 50 um about 1.7 times their extracted resistance.
    proc calibrate {estimate target groups} {
        set now [wire_values]
        set result [dict create]
        dict for {group nets} $groups {
            set sums [dict create wire 0.0 pins 0.0 capacitance 0.0 target_r 0.0 target_c 0.0 \
                wire_rc 0.0 pins_rc 0.0 target_rc 0.0]
            set count 0
            foreach net $nets {
                if {![dict exists $estimate $net] || ![dict exists $target $net]} {
                    continue
                }
                lassign [dict get $estimate $net] wire pins capacitance
                lassign [dict get $target $net] target_wire target_pins target_capacitance
                set target_r [expr {$target_wire + $target_pins}]
                foreach {key value} [list wire $wire pins $pins capacitance $capacitance target_r $target_r \
                    target_c $target_capacitance wire_rc [expr {$wire * $capacitance}] pins_rc [expr {$pins * $capacitance}] \
                    target_rc [expr {$target_r * $target_capacitance}]] {
                    dict set sums $key [expr {[dict get $sums $key] + $value}]
                }
                incr count
            }
            dict with sums {}
            if {$count == 0 || $wire_rc <= 0 || $capacitance <= 0} {
                continue
            }
            lassign [dict get $now [expr {$group eq "clock" ? "clock" : "signal"}]] resistance_now capacitance_now
            # Scale only the wire part: the estimate's resistance from pin to tree is not set_wire_rc's
            set c_scale [expr {$target_c / $capacitance}]
            set r_scale [expr {($target_rc / $c_scale - $pins_rc) / $wire_rc}]
            set estimate_r [expr {$wire + $pins}]
            set rc_ratio [expr {$target_rc / ($wire_rc + $pins_rc)}]
            dict set result $group [dict create nets $count \
                estimate_r $estimate_r estimate_c $capacitance target_r $target_r target_c $target_c \
                r_ratio [expr {$target_r / $estimate_r}] c_ratio $c_scale rc_ratio $rc_ratio \
                resistance_now $resistance_now capacitance_now $capacitance_now \
                resistance [expr {$resistance_now * $r_scale}] capacitance [expr {$capacitance_now * $c_scale}]]
            puts [format "correlate: %-6s nets %6d, R %9.0f against %9.0f ohm (x%.3f), C %9.0f against %9.0f fF (x%.3f), R times C x%.3f" \
                $group $count $estimate_r $target_r [expr {$target_r / $estimate_r}] $capacitance $target_c $c_scale $rc_ratio]
        }
        return $result
    }

    # Time the placement estimate with calibrated values: signal from every signal net, signal
    # from the path nets, and the path nets' signal value with the clock value as well
    proc collect_calibrated {session calibration with_clock} {
        set now [wire_values]
        foreach {suffix signal clock} {calibrated signal {} calibrated_path path {} calibrated_clock path clock} {
            if {![dict exists $calibration $signal] || ($clock ne "" && (!$with_clock || ![dict exists $calibration $clock]))} {
                continue
            }
            set_wire signal {*}[dict get $now signal]
            set_wire clock {*}[dict get $now clock]
            set_wire signal [dict get $calibration $signal resistance] [dict get $calibration $signal capacitance]
            if {$clock ne ""} {
                set_wire clock [dict get $calibration $clock resistance] [dict get $calibration $clock capacitance]
            }
            if {$suffix eq "calibrated_path"} {
                estimate_parasitics -placement -spef_file $::output/${session}_$suffix.spef
            } else {
                estimate_parasitics -placement
            }
            collect ${session}_$suffix
        }
    }

    # Retime the listed endpoints without derates and compare with the derate column, where
    # the worst path keeps its startpoint. The CRPR left without derates (the clock port's
    # early and late slews differ) is counted apart.
    proc check_derates {} {
        unset_timing_derate
        set pins [lmap record $::last_records {endpoint_pin [dict get $record endpoint]}]
        set pathends [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
            -endpoint_path_count 4 -to $pins]
        set found [dict create]
        foreach pair [worst_by_endpoint $pathends] {
            dict set found {*}$pair
        }
        set worst 0.0
        set total 0.0
        set crpr 0.0
        set count 0
        foreach record $::last_records {
            set name [dict get $record endpoint]
            if {![dict exists $found $name]} {
                continue
            }
            set retimed [path_record [dict get $found $name]]
            if {[dict get $retimed startpoint] ne [dict get $record startpoint]} {
                continue
            }
            set measured [expr {[dict get $record slack] - [dict get $retimed slack] + [dict get $retimed crpr]}]
            set difference [expr {$measured - [dict get $record components derate]}]
            set worst [expr {max($worst, abs($difference))}]
            set total [expr {$total + abs($difference)}]
            set crpr [expr {max($crpr, [dict get $retimed crpr])}]
            incr count
        }
        set mean [expr {$count ? $total / $count : 0}]
        puts [format "correlate: derate column against a retiming without derates, %d endpoints, mean %.2f ps, worst %.2f ps apart, CRPR without derates up to %.1f ps" \
            $count $mean $worst $crpr]
        return [list endpoints $count mean $mean worst $worst crpr $crpr]
    }

    # Read the stage as the flow times it
    read_db $build/[expr {$session eq "route_novia" ? "route" : $session}].odb
    prepare_design
    if {$session ne "place"} {
        set ::clock_tree_built 1
    }
    read_constraints constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    sta::set_report_path_format full_clock_expanded
    sta::set_report_path_digits 4

    switch $session {
        place - cts {
            estimate_parasitics -placement
        }
        groute {
            estimate_parasitics -global_routing
        }
        route {
            extract_routed $output/route.spef {ss ff}
        }
        route_novia {
            # Extract with the cuts at no resistance. The database already holds the cut
            # resistances that extract_routed sets (prepare_design's setRC.tcl stores them),
            # and the extractor keeps the first extraction's for the whole session, so this
            # runs in a session of its own.
            set tech [ord::get_db_tech]
            foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
                [$tech findLayer $layer] setResistance 0
            }
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
            write_spef $output/route_novia.spef
            foreach corner {ss ff} {
                read_spef -corner $corner $output/route_novia.spef
            }
        }
    }

    # Pick the worst endpoints on the reference stage, else read them
    if {$reference} {
        set pathends [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack -to [get_clocks core_clk]]
        set endpoints [lmap pair [lrange [worst_by_endpoint $pathends] 0 [expr {$endpoint_count - 1}]] {lindex $pair 0}]
        write_lines $output/endpoints $endpoints
        puts "correlate: [llength $endpoints] endpoints from $session"
    } else {
        set endpoints [read_lines $output/endpoints]
    }
    collect $session

    # Calibrate the placement estimate against the reference stage's parasitics on the same
    # database: the extraction when routed, else the global-route estimate
    if {$reference && $session in {groute route}} {
        set path_nets {}
        foreach line [read_lines $output/$session.paths] {
            if {[dict exists $line nets]} {
                lappend path_nets {*}[dict get $line nets]
            }
        }
        if {$session eq "groute"} {
            estimate_parasitics -global_routing -spef_file $output/groute_estimate.spef
            set target [spef_totals $output/groute_estimate_ss.spef]
        } else {
            set target [spef_totals $output/route.spef]
        }
        estimate_parasitics -placement -spef_file $output/${session}_placement.spef
        collect ${session}_placement
        set estimate [spef_totals $output/${session}_placement_ss.spef]
        set groups [net_groups $estimate $session $path_nets]
        set calibration [calibrate $estimate $target $groups]
        write_lines $output/calibration [list $calibration]

        # Time the same database on the calibrated estimates, and check the sums again
        collect_calibrated $session $calibration 1
        puts "correlate: sums on the estimate calibrated from the path nets"
        calibrate [spef_totals $output/${session}_calibrated_path_ss.spef] $target $groups
    }

    # Time the placement and tree stages on the calibrated estimates too
    if {$session in {place cts} && [file exists $output/calibration]} {
        collect_calibrated $session [lindex [read_lines $output/calibration] 0] [expr {$session eq "cts"}]
    }

    write_lines $output/$session.derates [list [check_derates]]
    puts "correlate: $session done"
    exit 0
}

# Driver: run the sessions, then print the tables
set started [clock seconds]
file mkdir $output
set report {}

# Print a line and keep it for the report file
proc say {line} {
    puts $line
    lappend ::report $line
}

# Run stage sessions side by side, each in its own openroad, and stop if one fails
proc run_sessions {jobs threads} {
    set running {}
    foreach job $jobs {
        lassign $job stage settings
        set command [list env CORRELATE_STAGE=$stage THREADS=$threads BUILD=$::build CORRELATE_DIR=$::output {*}$settings \
            openroad -exit -no_splash -threads $threads $::script >& $::output/$stage.log]
        puts "correlate: timing $stage ($threads threads), log in $::output/$stage.log"
        lappend running $stage [open |$command w]
    }
    set failed {}
    foreach {stage channel} $running {
        if {[catch {close $channel}]} {
            lappend failed $stage
        }
    }
    foreach stage $failed {
        puts "correlate: $stage failed:"
        puts [exec tail -20 $::output/$stage.log]
    }
    if {[llength $failed]} {
        error "correlate: [join $failed {, }] failed"
    }
}

# Take the latest stage with a database as the reference
set present {}
foreach stage $stages {
    if {[file exists $build/$stage.odb]} {
        lappend present $stage
    }
}
set reference [lindex $present end]
if {$reference in {"" place}} {
    error "correlate: no database after placement in $build"
}
file delete {*}[glob -nocomplain $output/*.paths $output/*.figures $output/*.derates] $output/calibration $output/endpoints

# Time the reference first, since it picks the endpoints and the calibration, then the rest
run_sessions [list [list $reference CORRELATE_REFERENCE=1]] $threads
set others [lrange $present 0 end-1]
if {$reference eq "route"} {
    lappend others route_novia
}
run_sessions [lmap stage $others {list $stage {}}] [expr {max(1, $threads / [llength $others])}]

# Per variant, per endpoint: its record
proc load_variant {variant} {
    set records [dict create]
    if {![file exists $::output/$variant.paths]} {
        return $records
    }
    foreach line [read_lines $::output/$variant.paths] {
        if {![dict exists $line missing]} {
            dict set records [dict get $line endpoint] $line
        }
    }
    return $records
}
set variants [dict create]
foreach file [glob -nocomplain $output/*.paths] {
    set variant [file rootname [file tail $file]]
    dict set variants $variant [load_variant $variant]
}
set endpoints [read_lines $output/endpoints]
set worst_endpoint [lindex $endpoints 0]

# Change of each component from one stage to the next, per endpoint. Into the routed stage
# the via column is the change that the cut resistances make on their own.
proc step_deltas {from to} {
    set deltas [dict create]
    set middle [expr {$to eq "route" && [dict exists $::variants route_novia] ? "route_novia" : $to}]
    foreach name $::endpoints {
        if {![dict exists $::variants $from $name] || ![dict exists $::variants $to $name]} {
            continue
        }
        set before [dict get $::variants $from $name components]
        set between [dict get $::variants $middle $name components]
        set after [dict get $::variants $to $name components]
        set row [dict create]
        set via 0.0
        foreach column $::columns {
            if {$column in {via derate}} {
                continue
            }
            dict set row $column [expr {[dict get $between $column] - [dict get $before $column]}]
            set via [expr {$via + [dict get $after $column] - [dict get $between $column]}]
        }
        dict set row via $via
        dict set row derate [expr {[dict get $after derate] - [dict get $before derate]}]
        dict set row total [expr {[dict get $::variants $to $name slack] - [dict get $::variants $from $name slack]}]
        dict set row moved [expr {[dict get $::variants $from $name startpoint] ne [dict get $::variants $to $name startpoint]}]
        dict set deltas $name $row
    }
    return $deltas
}

proc print_table {title deltas} {
    set names [dict keys $deltas]
    set count [llength $names]
    if {$count == 0} {
        say ""
        say "$title: no endpoint is timed at both ends"
        return
    }
    set moved 0
    foreach name $names {
        incr moved [dict get $deltas $name moved]
    }
    say ""
    say "$title, $count endpoints, $moved with another worst startpoint (ps, positive gains slack)"
    say [format "  %-24s %12s %9s %9s %9s" component "worst endpoint" mean min max]
    foreach column [concat $::columns total] {
        set values [lmap name $names {dict get $deltas $name $column}]
        set worst [expr {[dict exists $deltas $::worst_endpoint] ? [format %12.1f [dict get $deltas $::worst_endpoint $column]] : [format %12s -]}]
        set label [expr {$column eq "total" ? "change in slack" : [dict get $::column_titles $column]}]
        say [format "  %-24s %12s %9.1f %9.1f %9.1f" $label $worst \
            [expr {[tcl::mathop::+ {*}$values] / $count}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

# Stage figures
say "Stage timing of core_clk setup at SS, ps (endpoints: the $reference stage's worst [llength $endpoints], worst $worst_endpoint)"
say [format "  %-26s %9s %9s %11s %11s %11s" variant WNS failing TNS "endpoints worst" "mean"]
set figure_order {}
foreach stage $present {
    lappend figure_order $stage
    foreach suffix {novia placement calibrated calibrated_path calibrated_clock} {
        lappend figure_order ${stage}_$suffix
    }
}
foreach variant $figure_order {
    if {![file exists $output/$variant.figures]} {
        continue
    }
    set figures [lindex [read_lines $output/$variant.figures] 0]
    dict set stage_figures $variant $figures
    say [format "  %-26s %9.1f %9d %11.0f %11.1f %11.1f" $variant [dict get $figures wns] [dict get $figures failing] \
        [dict get $figures tns] [dict get $figures worst] [dict get $figures mean]]
}

set residual [tcl::mathfunc::max {*}[lmap variant [dict keys $stage_figures] {dict get $stage_figures $variant residual}]]
say [format "  (the cell and wire arcs of every listed path add up to its arrival within %.3f ps)" $residual]

# One table per step and one for the whole way
set total [dict create]
for {set i 1} {$i < [llength $present]} {incr i} {
    set from [lindex $present [expr {$i - 1}]]
    set to [lindex $present $i]
    set deltas [step_deltas $from $to]
    print_table "Step $from to $to" $deltas
    dict for {name row} $deltas {
        dict for {column value} $row {
            if {[dict exists $total $name $column]} {
                set value [expr {$value + [dict get $total $name $column]}]
            }
            dict set total $name $column $value
        }
    }
}
foreach name [dict keys $total] {
    if {[dict get $total $name moved] > 1} {
        dict set total $name moved 1
    }
}
print_table "Total, [lindex $present 0] to $reference" $total

# Check of the derate column in each session
say ""
foreach stage $present {
    if {[file exists $output/$stage.derates]} {
        set check [lindex [read_lines $output/$stage.derates] 0]
        say [format "Derate column of %s against a retiming without derates: mean %.2f ps, worst %.2f ps apart (%d endpoints); CRPR without derates up to %.1f ps" \
            $stage [dict get $check mean] [dict get $check worst] [dict get $check endpoints] [dict get $check crpr]]
    }
}

# Calibration of the placement estimate
if {[file exists $output/calibration]} {
    set calibration [lindex [read_lines $output/calibration] 0]
    set target [expr {$reference eq "route" ? "extraction" : "global-route estimate"}]
    say ""
    say "Placement estimate against the $target on $reference.odb, sums over nets"
    say [format "  %-7s %6s %12s %12s %7s %12s %12s %7s %7s %9s %9s %9s %9s" nets count "R estimate" "R $reference" ratio \
        "C estimate" "C $reference" ratio "R x C" "r now" "c now" "r new" "c new"]
    dict for {group values} $calibration {
        dict with values {
            say [format "  %-7s %6d %10.0f o %10.0f o %7.3f %9.0f fF %9.0f fF %7.3f %7.3f %9.2f %9.4f %9.2f %9.4f" $group $nets \
                $estimate_r $target_r $r_ratio $estimate_c $target_c $c_ratio $rc_ratio $resistance_now $capacitance_now \
                $resistance $capacitance]
        }
    }
    say "  (r in ohm/um, c in fF/um; R x C: ratio of the sums of R times C per net, which r new matches with c new; signal: every net that takes the
  signal value, path: those of the listed paths, clock: every net that takes the clock value)"
    foreach group {signal path clock} {
        if {[dict exists $calibration $group]} {
            say [format "  From the %-6s nets: set_wire_rc -%s -resistance %.4e -capacitance %.4e" $group \
                [expr {$group eq "clock" ? "clock" : "signal"}] \
                [expr {[dict get $calibration $group resistance] / 1000.0}] [dict get $calibration $group capacitance]]
        }
    }

    # Worst slack of each stage on the flow's estimate and on the calibrated ones
    set reference_wns [dict get $stage_figures $reference wns]
    say ""
    say [format "Worst core_clk setup slack on the flow's and the calibrated estimates, ps (difference to %.1f ps on %s)" \
        $reference_wns $reference]
    say [format "  %-18s %17s %17s %17s %17s" stage "flow estimate" "signal nets" "path nets" "path and clock"]
    foreach stage [concat [lrange $present 0 end-1] $reference.odb] {
        set base [expr {$stage eq "$reference.odb" ? "${reference}_placement" : $stage}]
        set prefix [expr {$stage eq "$reference.odb" ? $reference : $stage}]
        if {![dict exists $stage_figures ${prefix}_calibrated]} {
            continue
        }
        set line [format "  %-18s" [expr {$stage eq "$reference.odb" ? "$stage, placement" : $stage}]]
        foreach variant [list $base ${prefix}_calibrated ${prefix}_calibrated_path ${prefix}_calibrated_clock] {
            if {[dict exists $stage_figures $variant]} {
                set wns [dict get $stage_figures $variant wns]
                append line [format " %8.1f (%+6.1f)" $wns [expr {$wns - $reference_wns}]]
            } else {
                append line [format " %17s" -]
            }
        }
        say $line
    }
}

# Endpoint table for a closer look
set lines [list [join [concat variant endpoint startpoint slack $columns] ,]]
dict for {variant records} $variants {
    dict for {name record} $records {
        lappend lines [join [concat $variant $name [dict get $record startpoint] [format %.2f [dict get $record slack]] \
            [lmap column $columns {format %.2f [dict get $record components $column]}]] ,]
    }
}
write_lines $output/endpoints.csv $lines

say ""
set seconds [expr {[clock seconds] - $started}]
say [format "correlate: done in %d min %02d s, tables in %s" [expr {$seconds / 60}] [expr {$seconds % 60}] $output/correlation.txt]
write_lines $output/correlation.txt $report
