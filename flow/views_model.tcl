# Lichen timing model, one corner

source [file dirname [info script]]/report_setup.tcl

set ::env(DATABASE) $::env(VIEWS_ODB)
read_corner_design views ""
set views $::env(VIEWS)
read_spef $views/lichen_$corner.spef

# Read the functional view of the 1.125 GHz grade, which the flow closes. The grades differ
# in the core period alone, and the model's arcs are delays and checks that do not depend on
# it. Leave out the boundary drivers, since the model would count the clock port's driver
# into every arc and the chip's own driver then twice. Leave out the output loads as well,
# which the tool keeps inside the model, so that the chip's load was counted on top of them.
# The port delays and the uncertainty go too: the tool does not use them, and
# unset_input_delay on a delay with a reference pin crashes the timer later on.
set file [open $views/lichen_func_1125_$corner.sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set kept {}
foreach line [split $text \n] {
    if {[lindex [split [string trim $line]] 0] ni {set_driving_cell set_load set_input_delay set_output_delay set_clock_uncertainty}} {
        lappend kept $line
    }
}
set sdc [file tempfile path model.sdc]
puts $sdc [join $kept \n]
close $sdc
read_sdc $path
file delete $path

# Find the core reset synchronizer's path to readout_valid and the gate where it meets the
# path from readout_valid's own register
set release [get_pins -quiet u_core_reset.stage2*/CLK]
set port [get_ports readout_valid]
set_output_delay 0 -clock core_clk $port
if {[llength $release] != 1} {
    report_fail views "found [llength $release] clock pins of the core reset synchronizer's second stage"
}
set starts [get_fanin -to $port -flat -startpoints_only -only_cells]
set registers [lsearch -all -inline -not -exact [lmap cell $starts {get_full_name $cell}] [get_full_name [get_cells -of_objects $release]]]
if {[llength $starts] != 2 || [llength $registers] != 1} {
    report_fail views "readout_valid has the start points [lmap cell $starts {get_full_name $cell}], not the synchronizer and one register"
}
set register [get_cells [lindex $registers 0]]
set register_fanout [get_fanout -from [get_pins -of_objects $register -filter "direction == output"] -flat]
set ends [find_timing_paths -from $release -to $port -path_delay max]
if {![llength $ends]} {
    report_fail views "no path from the core reset synchronizer to readout_valid"
}
set before [get_property [lindex $ends 0] slack]
set gate ""
foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    foreach other [get_pins -of_objects $cell -filter "direction == input"] {
        if {$other ne $pin && [lsearch -exact $register_fanout $other] >= 0} {
            set gate $cell
            break
        }
    }
    if {$gate ne ""} {
        break
    }
}
if {$gate eq ""} {
    report_fail views "the synchronizer's path to readout_valid meets no path from [get_full_name $register]"
}
set output [get_pins -of_objects $gate -filter "direction == output"]
set reached {}
foreach end [get_fanout -from $output -flat -endpoints_only] {
    if {[get_property $end is_port]} {
        lappend reached [get_full_name $end]
    }
}
if {[llength $output] != 1 || $reached ne "readout_valid"} {
    report_fail views "gate [get_full_name $gate] reaches the ports {$reached}, not readout_valid alone"
}

# Leave the synchronizer's arc to readout_valid out of the model. Its clock-launched edge is
# the release, and in that cycle readout_valid's register is held at 0 by its synchronous
# clear, so the release never changes the port; its falling edge comes through the
# asynchronous clear (both proven by make reset-gate). write_timing_model ignores false
# paths, so the gate's arc from the reset is disabled, in this session only.
set_disable_timing -from [get_property $pin lib_pin_name] -to [get_property $output lib_pin_name] $gate
if {[llength [find_timing_paths -from $release -to $port -path_delay max]]} {
    report_fail views "the synchronizer still reaches readout_valid with [get_full_name $pin] disabled"
}
set ends [find_timing_paths -from $register -to $port -path_delay max]
if {![llength $ends]} {
    report_fail views "no path from [get_full_name $register] to readout_valid"
}
puts [format "views: readout_valid arc from the synchronizer left out at %s, latest path %.1f ps shorter" \
    [get_full_name $pin] [expr {[get_property [lindex $ends 0] slack] - $before}]]

set lib $views/lichen_$corner.lib
write_timing_model -library_name lichen_$corner -cell_name lichen $lib
set file [open $lib]
set text [read $file]
close $file

# Time every input check of the model as flat timing does, from the port with no delay.
# write_timing_model drops set_timing_derate, so the model's setup and hold values are
# replaced with the derated ones; the values without the derates must equal the tool's, or
# this timing is not the tool's.
set marks [lmap pair [regexp -all -indices -inline {\n    pin\("} $text] {lindex $pair 0}]
lappend marks [string length $text]
set arcs {}
set tables 0
foreach start [lrange $marks 0 end-1] next [lrange $marks 1 end] {
    set block [string range $text $start [expr {$next - 1}]]
    regexp {pin\("([^"]+)"\)} $block -> name
    if {![string match "*direction : input;*" $block]} {
        continue
    }
    foreach {group clock type body} [regexp -all -inline {timing\(\) \{\n        related_pin : "([^"]+)";\n        timing_type : (\w+);\n((?:        \w+_constraint\(scalar\) \{\n          values\("[-0-9.]+"\);\n        \}\n)+)      \}} $block] {
        if {$type ni {setup_rising hold_rising}} {
            report_fail views "$lib: input $name has a $type arc, which this script does not time"
        }
        set tool [dict create]
        foreach {table edge value} [regexp -all -inline {(\w+)_constraint\(scalar\) \{\n          values\("([-0-9.]+)"\);} $body] {
            dict set tool $edge $value
            incr tables
        }
        lappend arcs [list $name $clock $type $group $tool]
        set_input_delay 0 -add_delay -clock [get_clocks $clock] [get_ports $name]
    }
}
set constrained [regexp -all {_constraint\(} $text]
if {$constrained != $tables} {
    report_fail views "$lib: read $tables constraint tables of [llength $arcs] input arcs, but the file has $constrained"
}

# Take the worst check of each start edge and clock; period less slack for setup, the
# negated slack for hold
proc check_values {port} {
    set values [dict create]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_check] || [$end check_role] ni {setup hold}} {
                continue
            }
            set clock [get_name [$end target_clk]]
            set slack [get_property $end slack]
            if {[$end check_role] eq "setup"} {
                dict set values $clock,setup_rising,$edge [expr {[get_property [get_clocks $clock] period] - $slack}]
            } else {
                dict set values $clock,hold_rising,$edge [expr {-$slack}]
            }
        }
    }
    return $values
}

set ports [lsort -unique [lmap arc $arcs {lindex $arc 0}]]
set derated [dict create]
foreach port $ports {
    dict set derated $port [check_values $port]
}
unset_timing_derate
set plain [dict create]
foreach port $ports {
    dict set plain $port [check_values $port]
}

# Write each derated value in place of the tool's
set replaced 0
set kept 0
set worst 0
foreach arc $arcs {
    lassign $arc name clock type group tool
    set new $group
    dict for {edge value} $tool {
        set key $clock,$type,$edge
        if {![dict exists $plain $name $key] || ![dict exists $derated $name $key]} {
            # Keep the tool's value where a constraint exception, such as the reset ports'
            # delay limit, takes the place of the check in flat timing
            puts "views: $name $type $edge against $clock has no flat check, the tool's $value ps kept"
            incr kept
            continue
        }
        if {abs([dict get $plain $name $key] - $value) > 0.05} {
            report_fail views [format "%s %s %s against %s: %.3f ps in the tool, %.3f ps here" \
                $name $type $edge $clock $value [dict get $plain $name $key]]
        }
        set late [dict get $derated $name $key]
        set worst [expr {max($worst, $late - $value)}]
        set new [string map [list "${edge}_constraint(scalar) \{\n          values(\"$value\");" \
            "${edge}_constraint(scalar) \{\n          values(\"[format %.5f $late]\");"] $new]
        incr replaced
    }
    set start [string first "pin(\"$name\") \{" $text]
    set at [string first $group $text $start]
    if {$start < 0 || $at < 0} {
        report_fail views "$lib: lost the $type arc of $name against $clock"
    }
    set text [string replace $text $at [expr {$at + [string length $group] - 1}] $new]
}
puts [format "views: %d input check values derated, up to %.1f ps above the tool's; %d kept" $replaced $worst $kept]

# Make VDD and VSS supply pins, which the tool writes as signal inputs that the abstract
# and the netlist would not match, and give the cell its outline's area with the semicolon
# that the tool leaves off
regexp {\n  nom_voltage *: *([0-9.]+);} $text -> voltage
set text [regsub {\n(  nom_voltage[^\n]*\n)} $text "\n\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
set die [[ord::get_db_block] getDieArea]
set text [regsub {\n    area : [0-9.]+ *;?\n} $text [format "\n    area : %.3f;\n" [expr {[um [$die dx]] * [um [$die dy]]}]]]
foreach {net type} {VDD primary_power VSS primary_ground} {
    set signal "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    if {[string first $signal $text] < 0} {
        error "views: $lib has no signal pin $net to make a supply pin"
    }
    set text [string map [list $signal "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }\n"] $text]
}
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "views: wrote $lib"

# Early model

# Time the outputs from the registers alone, as flat timing does. The input delays set above
# would add the reset ports' clear arcs as starts.
foreach arc $arcs {
    lassign $arc name clock
    unset_input_delay -clock [get_clocks $clock] [get_ports $name]
}

# Enable the gate's reset arc again, because flat timing keeps it for the slews. Its paths
# are set false below instead.
unset_disable_timing -from [get_property $pin lib_pin_name] -to [get_property $output lib_pin_name] $gate

# Find the clock-to-output arcs of the late model
set marks [lmap pair [regexp -all -indices -inline {\n    pin\("} $text] {lindex $pair 0}]
lappend marks [string length $text]
set blocks [list [string range $text 0 [expr {[lindex $marks 0] - 1}]]]
set outputs {}
set loads {}
foreach start [lrange $marks 0 end-1] next [lrange $marks 1 end] {
    set block [string range $text $start [expr {$next - 1}]]
    lappend blocks $block
    if {![regexp {^\n    pin\("([^"]+)"\) \{\n      direction : output;} $block -> name]} {
        continue
    }
    set groups [regexp -all -inline {related_pin : "([^"]+)";\n        timing_type : (\w+);} $block]
    if {[llength $groups] != 3 || [lindex $groups 2] ne "rising_edge"} {
        report_fail views "$lib: output $name has the arcs {$groups}, not one rising_edge arc"
    }
    set clock [lindex $groups 1]
    if {![regexp {cell_rise\(\w+\) \{\n +index_1\("([^"]+)"\);} $block -> index]} {
        report_fail views "$lib: output $name has no cell_rise table"
    }
    set index [lmap value [split $index ,] {string trim $value}]
    if {$index ne [lsort -real $index]} {
        report_fail views "$lib: the loads of $name's tables are not in order"
    }
    lappend outputs [list $name $clock $index [expr {[llength $blocks] - 1}]]
    set loads [lsort -unique -real [concat $loads $index]]
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
}

# Set the synchronizer's paths to both ports false, after timing the one to command_ready.
# The release raises command_ready only on that longer path, which the late model keeps, so
# the earliest change is the register's.
set ports [get_ports [lmap output $outputs {lindex $output 0}]]
set_load [lindex $loads 0] $ports
set ends [find_timing_paths -from $release -rise_to [get_ports command_ready] -path_delay min]
if {![llength $ends]} {
    report_fail views "no path from the core reset synchronizer to command_ready"
}
set ready_release [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
set_false_path -from $release -to [get_ports {readout_valid command_ready}]

# Time each output's earliest rise and fall at every load of its tables, and the latest of
# readout_valid
set timed [dict create]
foreach load $loads {
    set_load $load $ports
    foreach output $outputs {
        lassign $output name clock index
        if {[lsearch -exact -real $index $load] < 0} {
            continue
        }
        set delays [expr {$name eq "readout_valid" ? {min max} : {min}}]
        foreach delay $delays {
            foreach edge {rise fall} {
                set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay $delay]
                if {![llength $ends]} {
                    report_fail views "no $delay $edge path from $clock to $name at $load fF"
                }
                set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
                dict lappend timed $delay,$name,cell_$edge $arrival
                dict lappend timed $delay,$name,${edge}_transition [get_property [get_ports $name] slew_${delay}_$edge]
                if {$name eq "command_ready" && $load == [lindex $index 0] && $edge eq "rise"} {
                    set ready_start [get_full_name [get_cells -of_objects [get_property [lindex $ends 0] startpoint]]]
                    set ready_register $arrival
                }
            }
        }
    }
    puts "views: outputs timed at $load fF"
}
puts [format "views: command_ready early rise from %s, %.1f ps at %s fF, the synchronizer's %.1f ps" \
    $ready_start $ready_register [lindex $loads 0] $ready_release]

# Put timed values in place of an output's clock-to-output tables, and return the block with
# the largest change of a delay
proc replace_tables {block name timed delay} {
    set change 0
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
        set values [dict get $timed $delay,$name,$table]
        set pattern [string map [list TABLE $table] {(\n        TABLE\(\w+\) \{\n          index_1\("[^"]+"\);\n          values\(")([^"]+)("\);)}]
        if {![regexp $pattern $block -> head old tail]} {
            report_fail views "output $name has no $table table"
        }
        if {[string match cell_* $table]} {
            foreach value [split $old ,] new $values {
                set change [expr {max($change, abs($value - $new))}]
            }
        }
        set block [regsub $pattern $block "\\1[join [lmap value $values {format %.5f $value}] ,]\\3"]
    }
    return [list $block $change]
}

# Write readout_valid's latest values into the late model. The tool timed the gate with its
# reset arc disabled, but flat timing keeps that arc's slower slew at the gate output, which
# made readout_valid 4.5 ps later at SS in release 2.0.
foreach output $outputs {
    lassign $output name clock index at
    if {$name eq "readout_valid"} {
        lassign [replace_tables [lindex $blocks $at] $name $timed max] block change
        lset blocks $at $block
        puts [format "views: readout_valid latest arc up to %.1f ps from the tool's" $change]
    }
}
set file [open $lib w]
puts -nonewline $file [join $blocks ""]
close $file
puts "views: wrote $lib again"

# Write the earliest values into a copy of the late model
set widest 0
foreach output $outputs {
    lassign $output name clock index at
    lassign [replace_tables [lindex $blocks $at] $name $timed min] block change
    lset blocks $at $block
    set widest [expr {max($widest, $change)}]
}
set text [regsub {^library \(lichen_(\w+)\)} [join $blocks ""] "library (lichen_\\1_early)"]
set lib $views/lichen_${corner}_early.lib
set file [open $lib w]
puts -nonewline $file $text
close $file
puts [format "views: %d outputs timed at %d loads, earliest up to %.1f ps from the latest" \
    [llength $outputs] [llength $loads] $widest]
puts "views: wrote $lib"
