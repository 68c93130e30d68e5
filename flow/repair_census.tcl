# Lichen repair census

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

set stage_dir $::env(CENSUS_BUILD)
set out_dir $::env(CENSUS_OUT)
file mkdir $out_dir
set started [clock seconds]

proc progress {message} {
    puts [format "census: %5d s  %s" [expr {[clock seconds] - $::started}] $message]
    flush stdout
}

# Class of an instance by name, and by master for ties, fill, taps and gates
proc cell_class {name master} {
    switch -glob -- $master {
        TAPCELL* { return tap }
        FILLER* - DECAP* { return fill }
        TIE* { return tie }
        fake* { return macro }
        ICG* { return [expr {[string match *_split_* $name] ? "gate copy" : "clock gate"}] }
    }
    foreach {pattern class} {
        {^tree_hold_\d+$} "delay cell"
        {^eco_hold_\d+$} "eco hold"
        {^hold\d+$} "hold buffer"
        {^place\d+$} place
        {^rebuffer\d+$} rebuffer
        {^split\d*$} split
        {^clone\d+$} clone
        {^wire\d+$} wire
        {^load_slew\d+$} load_slew
        {^input\d+$} "input buffer"
        {^output\d+$} "output buffer"
        {^clkbuf_gate_\d+$} clkbuf_gate
        {^clkbuf_macro_} clkbuf_macro
        {^clkbuf} clkbuf
        {^clkload\d+$} clkload
        {^delaybuf} delaybuf
    } {
        if {[regexp $pattern $name]} {
            return $class
        }
    }
    return synthesis
}

# Split a kit master into function, drive and flavor
proc master_parts {master} {
    if {[regexp {^(.+?)(x[p0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive flavor]} {
        return [list $function $drive $flavor]
    }
    return [list $master "" ""]
}

# Kind of change between two masters of one instance
proc change_kind {before after} {
    lassign [master_parts $before] function drive flavor
    lassign [master_parts $after] new_function new_drive new_flavor
    if {$function ne $new_function} {
        return function
    }
    if {$drive ne $new_drive} {
        return resize
    }
    return vt
}

# Read each stage's instances, each in a database of its own
set stages {floorplan pdn global place cts_tree cts groute route eco final}
set labels {
    floorplan floorplan pdn "power grid" global "global placement" place "placement repair" cts_tree "tree build"
    cts "tree repair" groute "global route" route "detailed route" eco ECO final "final"
}
set inventory [dict create]
foreach stage $stages {
    set file $stage_dir/$stage.odb
    if {![file exists $file]} {
        error "census: $file is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set names [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        dict set names [$inst getName] [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $db
    dict set inventory $stage $names
    progress "read $stage.odb, [dict size $names] instances"
}

# Compare consecutive stages
set origin [dict create]
dict for {name master} [dict get $inventory floorplan] {
    dict set origin $name floorplan
}
set changes [dict create]
set moves [dict create]
set previous [dict get $inventory floorplan]
foreach stage [lrange $stages 1 end] {
    set current [dict get $inventory $stage]
    dict for {name master} $current {
        set class [cell_class $name $master]
        if {![dict exists $previous $name]} {
            dict incr changes [list $stage $class new]
            dict set origin $name $stage
        } elseif {[dict get $previous $name] ne $master} {
            set kind [change_kind [dict get $previous $name] $master]
            dict incr changes [list $stage $class $kind]
            dict incr moves [list $stage $kind [dict get $previous $name] $master]
        }
    }
    dict for {name master} $previous {
        if {![dict exists $current $name]} {
            dict incr changes [list $stage [cell_class $name $master] removed]
            dict incr changes [list $stage [cell_class $name $master] "removed from [dict get $origin $name]"]
        }
    }
    set previous $current
}

# Report changes by stage and class
puts "census: stage            class           new  removed  resized  vt swap  function"
foreach stage [lrange $stages 1 end] {
    set classes {}
    foreach key [dict keys $changes [list $stage *]] {
        lappend classes [lindex $key 1]
    }
    foreach class [lsort -unique $classes] {
        set row {}
        foreach kind {new removed resize vt function} {
            set key [list $stage $class $kind]
            lappend row [expr {[dict exists $changes $key] ? [dict get $changes $key] : 0}]
        }
        puts [format "census: %-16s %-14s %5d %8d %8d %8d %9d" [dict get $labels $stage] $class {*}$row]
        foreach key [dict keys $changes [list $stage $class "removed from *"]] {
            puts [format "census: %-16s %-14s   %s: %d" [dict get $labels $stage] $class [lindex $key 2] [dict get $changes $key]]
        }
    }
}

# Report the commonest master moves
set move_rows {}
dict for {key count} $moves {
    lappend move_rows [list {*}$key $count]
}
foreach row [lrange [lsort -integer -decreasing -index 4 $move_rows] 0 39] {
    lassign $row stage kind before after count
    puts [format "census: move %-16s %-8s %-26s -> %-26s %5d" [dict get $labels $stage] $kind $before $after $count]
}

# Check final counts by class
set final_counts [dict create]
dict for {name master} [dict get $inventory final] {
    dict incr final_counts [cell_class $name $master]
}
set start_counts [dict create]
dict for {name master} [dict get $inventory floorplan] {
    dict incr start_counts [cell_class $name $master]
}
set mismatches 0
puts "census: class          floorplan      new  removed    final  from stages"
foreach class [lsort [dict keys $final_counts]] {
    set added 0
    set removed 0
    foreach stage [lrange $stages 1 end] {
        foreach {kind variable} {new added removed removed} {
            set key [list $stage $class $kind]
            if {[dict exists $changes $key]} {
                incr $variable [dict get $changes $key]
            }
        }
    }
    set first [expr {[dict exists $start_counts $class] ? [dict get $start_counts $class] : 0}]
    set expected [expr {$first + $added - $removed}]
    set actual [dict get $final_counts $class]
    puts [format "census: %-14s %9d %8d %8d %8d %8d" $class $first $added $removed $actual $expected]
    if {$actual != $expected} {
        incr mismatches
    }
}
if {$mismatches} {
    error "census: $mismatches classes differ between the final database and the stage changes"
}

# Count final cells by inserting stage
set hold_classes {"hold buffer" "delay cell" "eco hold"}
set hold_cells [dict create]
set final_origin [dict create]
set hold_masters [dict create]
dict for {name master} [dict get $inventory final] {
    set class [cell_class $name $master]
    set stage [dict get $origin $name]
    dict incr final_origin [list $class $stage count]
    set first_master [dict get $inventory $stage $name]
    if {$first_master ne $master} {
        dict incr final_origin [list $class $stage [change_kind $first_master $master]]
    }
    if {$class in $hold_classes} {
        dict set hold_cells $name $class
        dict incr hold_masters [list $class $master]
    }
}
puts "census: final class      inserted by        count  resized  vt swap  function since"
foreach key [lsort [dict keys $final_origin {* * count}]] {
    lassign $key class stage
    set values [lmap kind {count resize vt function} {
        expr {[dict exists $final_origin [list $class $stage $kind]] ? [dict get $final_origin [list $class $stage $kind]] : 0}
    }]
    puts [format "census: %-16s %-16s %7d %8d %8d %9d" $class [dict get $labels $stage] {*}$values]
}
dict for {key count} $hold_masters {
    puts [format "census: final %-12s %-22s %6d" {*}$key $count]
}
puts "census: final hold buffers and delay cells [dict size $hold_cells]"
set inventory {}
progress "stage comparison done"

# Time the final database at FF, shift paths included
read_db $stage_dir/final.odb
prepare_design
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
read_spef -corner ff $stage_dir/final_ff.spef
set block [ord::get_db_block]
progress "read final.odb and final_ff.spef"

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Kind of a pin that ends a walk through buffers
proc terminal_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "macro [regsub {\[.*} $pin {}]"
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        return "gate $pin"
    }
    if {[regexp {^(SDF|DFF|ASYNC|DHL|DLL)} $name]} {
        return "flop $pin"
    }
    return logic
}

# Timing name of a database pin
proc sta_pin_name {iterm} {
    return [get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Walk from each hold cell to the pins it serves
set served [dict create]
set terminal_kinds [dict create]
set cell_terminals [dict create]
dict for {name class} $hold_cells {
    set inst [$block findInst $name]
    set nets [list [output_net $inst]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set terminal "port [$bterm getName]"
            dict set seen $terminal "port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_buffer [[$load getMaster] getName]]} {
                lappend nets [output_net $load]
                continue
            }
            dict set seen [sta_pin_name $iterm] [terminal_kind $iterm]
        }
    }
    dict set cell_terminals $name $seen
    dict for {terminal kind} $seen {
        dict lappend served $terminal $name
        dict set terminal_kinds $terminal $kind
    }
}
progress "walked [dict size $hold_cells] hold cells to [dict size $served] pins"

# Give each combinational pin the endpoint of the worst hold path through it at FF
proc worst_endpoint {pin_name} {
    set path_ends [find_timing_paths -path_delay min -through [get_pins $pin_name] -group_path_count 1 -scenes ff]
    if {![llength $path_ends]} {
        return ""
    }
    return [get_full_name [get_property [lindex $path_ends 0] endpoint]]
}
set endpoint_of [dict create]
set logic_pins 0
dict for {terminal cells} $served {
    if {[string match "port *" $terminal]} {
        dict set endpoint_of $terminal [string range $terminal 5 end]
        continue
    }
    if {[dict get $terminal_kinds $terminal] eq "logic"} {
        set worst [worst_endpoint $terminal]
        if {$worst eq ""} {
            error "census: no timed endpoint beyond $terminal"
        }
        dict set endpoint_of $terminal $worst
        incr logic_pins
    } else {
        dict set endpoint_of $terminal $terminal
    }
}
progress "traced $logic_pins logic pins to their worst hold endpoint"

# Read the advanced gates
set advanced [dict create]
set cts_log $stage_dir/cts.log
if {![file exists $cts_log]} {
    error "census: $cts_log is missing"
}
set file [open $cts_log]
foreach line [split [read $file] \n] {
    if {[regexp {^cts: gate (\S+), worst setup in .* advanced ([-\d.]+) ps} $line -> gate advance]} {
        dict set advanced $gate $advance
    }
}
close $file
progress "[dict size $advanced] gates advanced in $cts_log: [join [dict keys $advanced] {, }]"

# Leaf driver, gate and gate padding above a clock pin
proc clock_branch {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "census: [sta_pin_name $clock_pin] has no clock net"
    }
    set leaf [expr {[llength [$net getBTerms]] ? "port" : [[driver_of $net] getName]}]
    set gate ""
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gate [$driver getName]
            break
        }
        set net [[$driver findITerm A] getNet]
    }

    # Count padding buffers above the gate
    set padding 0
    if {$gate ne ""} {
        set net [[[[ord::get_db_block] findInst $gate] findITerm CLK] getNet]
        while {![llength [$net getBTerms]] && [string match clkbuf_gate_* [[driver_of $net] getName]]} {
            incr padding
            set net [[[driver_of $net] findITerm A] getNet]
        }
    }
    return [list $leaf $gate $padding]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "census: no driver on [$net getName]"
}

# Earliest or latest arrival of the rising clock at a pin at one corner, in ps
proc clock_arrival {pin_name corner side} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "census: no $side clock arrival at $pin_name at $corner"
    }
    return [expr {1e12 * [tcl::mathfunc::$side {*}$found]}]
}

# Clock arrival midway between early and late, which leaves out the derates
proc mean_arrival {pin_name} {
    return [expr {([clock_arrival $pin_name ff min] + [clock_arrival $pin_name ff max]) / 2}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Unit of an instance: its first u_ scope, or the register's own name at the top
proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+?)[0-9]*\.} $name -> unit]} {
        return $unit
    }
    return [regsub {(\\?\[.*|\$.*)$} $name {}]
}

# Find the worst hold path at FF into each endpoint
set endpoints [lsort -unique [dict values $endpoint_of]]
set ports {}
set pins {}
foreach endpoint $endpoints {
    if {[llength [get_ports -quiet $endpoint]] && ![string match */* $endpoint]} {
        lappend ports [get_ports $endpoint]
    } else {
        lappend pins [get_pins $endpoint]
    }
}
set path_ends [find_timing_paths -path_delay min -to [concat $pins $ports] -endpoint_path_count 1 \
    -group_path_count 1000000 -scenes ff]
progress "[llength $path_ends] hold paths at FF into [llength $endpoints] endpoints"
if {[llength $path_ends] != [llength $endpoints]} {
    error "census: [expr {[llength $endpoints] - [llength $path_ends]}] endpoints have no hold path at FF"
}

# Split each path into its terms
set rows [dict create]
set cell_delay [dict create]
foreach path_end $path_ends {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    set start_pin [get_property $path_end startpoint]
    set slack [expr {1e12 * [$path_end slack]}]
    set margin [expr {1e12 * [$path_end margin]}]
    set required [expr {1e12 * [$path_end data_required_time]}]
    set arrival [expr {1e12 * [$path_end data_arrival_time]}]
    set capture_path [$path_end target_clk_path]
    set capture_clock ""
    if {$capture_path eq "NULL" || $capture_path eq ""} {
        set capture 0.0
    } else {
        set capture [expr {1e12 * [$capture_path arrival]}]
        if {![get_property [$capture_path pin] is_port]} {
            set capture_clock [get_full_name [$capture_path pin]]
        }
    }
    set capture_mean [expr {$capture_clock eq "" ? $capture : [mean_arrival $capture_clock]}]

    # Take the launch clock at the pin before the startpoint, or the data's arrival at an input
    # port, which holds the input delay and the reference pin's clock
    set launch_clock ""
    set points [get_property $path_end points]
    if {[get_property $start_pin is_port]} {
        set launch_name "port [get_full_name $start_pin]"
        set launch [get_property [lindex $points 0] arrival]
        set launch_mean $launch
    } else {
        set start_cell [get_cells -of_objects $start_pin]
        set launch_name [get_full_name $start_cell]
        set path_pins [[$path_end path] pins]
        set index [lsearch -exact [lmap pin $path_pins {get_full_name $pin}] [get_full_name $start_pin]]
        set clock_pin [lindex $path_pins [expr {$index + 1}]]
        if {$index < 0 || $clock_pin eq "" || [get_full_name [get_cells -of_objects $clock_pin]] ne $launch_name} {
            error "census: no launch clock pin before [get_full_name $start_pin]"
        }
        set launch_clock [get_full_name $clock_pin]
        set launch [clock_arrival $launch_clock ff min]
        set launch_mean [mean_arrival $launch_clock]
    }

    # Sum the hold cell delay
    set hold_delay 0.0
    set hold_count 0
    set before ""
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $hold_cells $cell] && $before ne ""} {
                set delay [expr {$time - $before}]
                set hold_delay [expr {$hold_delay + $delay}]
                dict set cell_delay $cell $delay
                incr hold_count
            }
        }
        set before $time
    }
    set outside [expr {$arrival - $launch - $hold_delay}]
    set pessimism [expr {$required - $capture - $margin}]

    dict set rows $end_name [dict create slack $slack margin $margin launch $launch capture $capture \
        outside $outside hold_delay $hold_delay hold_count $hold_count pessimism $pessimism \
        mean_skew [expr {$capture_mean - $launch_mean}] launch_name $launch_name launch_clock $launch_clock capture_clock $capture_clock]
}
progress "split [dict size $rows] paths"

# Check a sample against report_checks
set names [lsort [dict keys $rows]]
set step [expr {max(1, [llength $names] / 24)}]
set checked 0
for {set i 0} {$i < [llength $names]} {incr i $step} {
    set end_name [lindex $names $i]
    set row [dict get $rows $end_name]
    if {[dict get $row launch_clock] eq "" || [dict get $row capture_clock] eq ""} {
        continue
    }
    sta::with_output_to_variable report [list report_checks -path_delay min -to $end_name -scenes ff \
        -format full_clock_expanded -digits 3]
    set found [dict create]
    set side launch
    foreach line [split $report \n] {
        if {[string match "*data arrival time*" $line]} {
            set side capture
        }
        if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s} $line -> time pin]
                && $pin eq [dict get $row ${side}_clock] && ![dict exists $found $side]} {
            dict set found $side $time
        }
    }
    foreach side {launch capture} {
        if {![dict exists $found $side]} {
            error "census: the report of $end_name shows no $side clock pin [dict get $row ${side}_clock]"
        }
        if {abs([dict get $found $side] - [dict get $row $side]) > 0.01} {
            error [format "census: %s %s arrival %.3f ps against %.3f ps in the report" $end_name $side \
                [dict get $row $side] [dict get $found $side]]
        }
    }
    incr checked
}
if {$checked < 10} {
    error "census: only $checked endpoints checked against the report"
}
progress "launch and capture arrivals agree with report_checks on $checked endpoints"

# Time the same endpoints at SS
read_spef -corner ss $stage_dir/final_ss.spef
progress "read final_ss.spef"
set path_ends [find_timing_paths -path_delay min -to [concat $pins $ports] -endpoint_path_count 1 \
    -group_path_count 1000000 -scenes ss]
if {[llength $path_ends] != [llength $endpoints]} {
    error "census: [expr {[llength $endpoints] - [llength $path_ends]}] endpoints have no hold path at SS"
}
foreach path_end $path_ends {
    set end_name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $rows $end_name]} {
        error "census: $end_name has a hold path at SS but none at FF"
    }
    set hold_delay 0.0
    set before ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
                && [dict exists $hold_cells [get_full_name [get_cells -of_objects $pin]]] && $before ne ""} {
            set hold_delay [expr {$hold_delay + $time - $before}]
        }
        set before $time
    }
    dict set rows $end_name without_cells_ss [expr {1e12 * [$path_end slack] - $hold_delay}]
}
progress "[llength $path_ends] hold paths at SS"

# Classify each endpoint by cause. The tree and global route stages repaired hold to a 5 ps
# margin, and a scan hop is far when it spans more than a leaf cluster.
set repair_margin 5.0
set far_um 25.0
foreach end_name [dict keys $rows] {
    set row [dict get $rows $end_name]
    set kind port
    if {[string match */* $end_name]} {
        set kind [terminal_kind [lindex [sta::sta_to_db_pin [get_pins $end_name]] 0]]
    }
    set launch_inst NULL
    set launch_branch {port "" 0}
    if {[dict get $row launch_clock] ne ""} {
        set clock_pin [lindex [sta::sta_to_db_pin [get_pins [dict get $row launch_clock]]] 0]
        set launch_inst [$clock_pin getInst]
        set launch_branch [clock_branch $clock_pin]
    }
    set capture_inst NULL
    set capture_branch {port "" 0}
    if {[dict get $row capture_clock] ne ""} {
        set clock_pin [lindex [sta::sta_to_db_pin [get_pins [dict get $row capture_clock]]] 0]
        set capture_inst [$clock_pin getInst]
        set capture_branch [clock_branch $clock_pin]
    }
    lassign $launch_branch launch_leaf launch_gate launch_padding
    lassign $capture_branch capture_leaf capture_gate capture_padding
    set length 0.0
    if {$launch_inst ne "NULL" && $capture_inst ne "NULL"} {
        set length [distance $launch_inst $capture_inst]
    }

    # Test each cause by the slack that the path would have without its hold cells
    set skew [expr {[dict get $row capture] - [dict get $row launch]}]
    set without_cells [expr {[dict get $row slack] - [dict get $row hold_delay]}]
    set other_gate [expr {$launch_gate ne $capture_gate}]
    set other_leaf [expr {$launch_leaf ne $capture_leaf}]
    if {[string match "macro *" $kind]} {
        set cause "macro hold"
    } elseif {[string match "port *" [dict get $row launch_name]]} {
        set cause "input port"
    } elseif {$other_gate && [dict exists $advanced $launch_gate]} {
        set cause "useful skew"
    } elseif {$without_cells + $skew < $repair_margin} {
        set cause "short path"
    } elseif {$kind eq "flop SI" && ($other_gate || $other_leaf || $length > $far_um)} {
        set cause "scan order"
    } else {
        set cause "clock arrival"
    }
    dict set rows $end_name [dict merge $row [dict create kind $kind cause $cause skew $skew \
        without_cells $without_cells length $length \
        capture_name [expr {$capture_inst eq "NULL" ? "port" : [$capture_inst getName]}] \
        launch_leaf $launch_leaf launch_gate $launch_gate launch_padding $launch_padding \
        capture_leaf $capture_leaf capture_gate $capture_gate capture_padding $capture_padding \
        other_gate $other_gate other_leaf $other_leaf \
        capture_advanced [expr {$other_gate && [dict exists $advanced $capture_gate]}]]]
}

# Give each cell its worst endpoint
set cell_rows [dict create]
set shared 0
set mixed 0
dict for {name class} $hold_cells {
    set best ""
    set kinds {}
    dict for {terminal terminal_kind} [dict get $cell_terminals $name] {
        set endpoint [dict get $endpoint_of $terminal]
        set row [dict get $rows $endpoint]
        lappend kinds [dict get $row kind]
        if {$best eq "" || [dict get $row slack] < [dict get $rows [lindex $best 1] slack]} {
            set label [expr {$terminal_kind eq "logic" ? "logic to [dict get $row kind]" : [dict get $row kind]}]
            set best [list $terminal $endpoint $label]
        }
    }
    if {$best eq ""} {
        error "census: hold cell $name serves no pin"
    }
    if {[dict size [dict get $cell_terminals $name]] > 1} {
        incr shared
    }
    if {[llength [lsort -unique $kinds]] > 1} {
        incr mixed
    }
    lassign $best terminal endpoint label
    dict set cell_rows $name [list $class $endpoint $label]
}
puts "census: $shared hold cells serve more than one pin, $mixed of them pins of more than one kind"

proc count_table {title keys counts} {
    puts "census: $title"
    foreach key $keys {
        puts [format "census:   %-40s %6d" [join $key ", "] [dict get $counts $key]]
    }
}

# Count cells by kind and class
set by_kind [dict create]
set by_kind_cause [dict create]
dict for {name cell_row} $cell_rows {
    lassign $cell_row class endpoint label
    set cause [dict get $rows $endpoint cause]
    dict incr by_kind [list $label $class]
    dict incr by_kind_cause [list $label $cause]
}
count_table "hold cells by endpoint kind and class" [lsort [dict keys $by_kind]] $by_kind

# Tabulate kind against cause
set causes {"macro hold" "input port" "useful skew" "scan order" "clock arrival" "short path"}
set endpoint_counts [dict create]
dict for {end_name row} $rows {
    dict incr endpoint_counts [list [dict get $row kind] [dict get $row cause]]
}
foreach {title counts} [list cells $by_kind_cause endpoints $endpoint_counts] {
    puts [format "census: %-28s %11s %11s %11s %11s %13s %11s %7s" "$title by kind" {*}$causes total]
    set kinds [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
    foreach kind $kinds {
        set line [format "census: %-28s" $kind]
        set total 0
        foreach cause $causes {
            set count [expr {[dict exists $counts [list $kind $cause]] ? [dict get $counts [list $kind $cause]] : 0}]
            append line [format " %11d" $count]
            incr total $count
        }
        puts "$line [format %7d $total]"
    }
}

# Average path terms by cause
puts "census: cause          endpoints  skew  midway  data  library  pessimism  hold cells  slack  no cells (ps, means)"
foreach cause $causes {
    set sums [dict create count 0 skew 0 mean_skew 0 outside 0 margin 0 pessimism 0 hold_delay 0 slack 0 without_cells 0]
    dict for {end_name row} $rows {
        if {[dict get $row cause] ne $cause} {
            continue
        }
        dict incr sums count
        foreach term {skew mean_skew outside margin pessimism hold_delay slack without_cells} {
            dict set sums $term [expr {[dict get $sums $term] + [dict get $row $term]}]
        }
    }
    set count [dict get $sums count]
    if {!$count} {
        continue
    }
    puts [format "census: %-14s %9d %5.1f %7.1f %5.1f %8.1f %10.1f %11.1f %6.1f %9.1f" $cause $count \
        {*}[lmap term {skew mean_skew outside margin pessimism hold_delay slack without_cells} {expr {[dict get $sums $term] / $count}}]]
}

# Count endpoints that need no cells at FF
set unneeded [dict create]
dict for {end_name row} $rows {
    if {[dict get $row without_cells] >= $repair_margin} {
        dict incr unneeded [list [dict get $row cause]]
    }
}
count_table "endpoints at or above the margin at FF without their cells, by cause" [dict keys $unneeded] $unneeded

# Count endpoints by the deciding corner
set corners [dict create]
dict for {end_name row} $rows {
    set corner [expr {[dict get $row without_cells_ss] < [dict get $row without_cells] ? "ss" : "ff"}]
    dict incr corners [list [dict get $row cause] $corner endpoints]
    if {[dict get $row without_cells_ss] >= $repair_margin && [dict get $row without_cells] >= $repair_margin} {
        dict incr corners [list [dict get $row cause] neither endpoints]
    }
}
dict for {name cell_row} $cell_rows {
    set row [dict get $rows [lindex $cell_row 1]]
    set corner [expr {[dict get $row without_cells_ss] < [dict get $row without_cells] ? "ss" : "ff"}]
    dict incr corners [list [dict get $row cause] $corner cells]
}
puts "census: cause          lower at FF: endpoints  cells   lower at SS: endpoints  cells   met at both without cells"
foreach cause $causes {
    set values [lmap key {{ff endpoints} {ff cells} {ss endpoints} {ss cells} {neither endpoints}} {
        expr {[dict exists $corners [list $cause {*}$key]] ? [dict get $corners [list $cause {*}$key]] : 0}
    }]
    puts [format "census: %-14s %22d %6d %22d %6d %10d" $cause {*}$values]
}

# Split macro pins by what would suffice
set macro_split [dict create]
dict for {end_name row} $rows {
    if {[dict get $row cause] ne "macro hold"} {
        continue
    }
    set without_cells [dict get $row without_cells]
    set equal [expr {$without_cells + [dict get $row skew] >= $repair_margin}]
    set flop_hold [expr {$without_cells + [dict get $row margin] - 5.0 >= $repair_margin}]
    dict incr macro_split [list [lindex {"neither alone" "equal clocks alone" "a 5 ps library hold alone" "either alone"} \
        [expr {$equal + 2 * $flop_hold}]]]
}
count_table "macro pins that would meet the margin without cells, given" [dict keys $macro_split] $macro_split

# Histogram capture minus launch arrival
set bins [dict create]
dict for {end_name row} $rows {
    foreach term {skew mean_skew} {
        dict incr bins [list [expr {int(floor([dict get $row $term] / 10.0)) * 10}] $term endpoints]
    }
}
dict for {name cell_row} $cell_rows {
    set row [dict get $rows [lindex $cell_row 1]]
    foreach term {skew mean_skew} {
        dict incr bins [list [expr {int(floor([dict get $row $term] / 10.0)) * 10}] $term cells]
    }
}
puts "census: capture minus launch (ps)   late-early: endpoints  cells   midway: endpoints  cells"
set edges [lsort -integer -unique [lmap key [dict keys $bins] {lindex $key 0}]]
for {set bin [lindex $edges 0]} {$bin <= [lindex $edges end]} {incr bin 10} {
    set values [lmap key {{skew endpoints} {skew cells} {mean_skew endpoints} {mean_skew cells}} {
        expr {[dict exists $bins [list $bin {*}$key]] ? [dict get $bins [list $bin {*}$key]] : 0}
    }]
    puts [format "census:   %5d to %5d %22d %6d %18d %6d" $bin [expr {$bin + 10}] {*}$values]
}

# Flag the clock structure
set flags [dict create]
dict for {end_name row} $rows {
    foreach {flag test} {
        "launch under an advanced gate" {[dict exists $advanced [dict get $row launch_gate]] && [dict get $row other_gate]}
        "capture under an advanced gate" {[dict get $row capture_advanced]}
        "capture gate padded" {[dict get $row capture_padding] > 0 && [dict get $row other_gate]}
        "launch gate padded" {[dict get $row launch_padding] > 0 && [dict get $row other_gate]}
        "other gate" {[dict get $row other_gate]}
        "other leaf" {[dict get $row other_leaf]}
    } {
        if $test {
            dict incr flags [list $flag]
        }
    }
}
count_table "endpoints by clock structure" [dict keys $flags] $flags

# Walk each scan input back to its register
set hops {}
set other_drivers 0
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SI]
    if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} {
        continue
    }
    set net [$scan_pin getNet]
    set buffered 0
    set driver NULL
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {![is_buffer [[$driver getMaster] getName]]} {
            break
        }
        if {[dict exists $hold_cells [$driver getName]]} {
            incr buffered
        }
        set net [[$driver findITerm A] getNet]
        set driver NULL
    }
    if {$driver eq "NULL"} {
        continue
    }
    if {[$driver findITerm CLK] eq "NULL"} {
        incr other_drivers
        continue
    }
    lassign [clock_branch [$driver findITerm CLK]] launch_leaf launch_gate
    lassign [clock_branch [$inst findITerm CLK]] capture_leaf capture_gate
    lappend hops [list [$inst getName] $buffered [distance $driver $inst] \
        [expr {$launch_gate ne $capture_gate}] [expr {$launch_leaf ne $capture_leaf}] $launch_gate $capture_gate]
}
progress "[llength $hops] scan hops between registers, $other_drivers from other cells"

# Compare hops with and without cells
set length_bins {0 5 10 20 40 80 1e9}
puts "census: scan hops          hops  other gate  other leaf  hold cells   0-5   5-10  10-20  20-40  40-80   80+ um"
foreach {title test} {"all" 1 "with hold cells" {$buffered > 0} "without hold cells" {$buffered == 0}} {
    set count 0
    set gates 0
    set leaves 0
    set cells 0
    set histogram [lrepeat [expr {[llength $length_bins] - 1}] 0]
    foreach hop $hops {
        lassign $hop name buffered length other_gate other_leaf
        if {!([expr $test])} {
            continue
        }
        incr count
        incr gates $other_gate
        incr leaves $other_leaf
        incr cells $buffered
        for {set i 0} {$i < [llength $histogram]} {incr i} {
            if {$length < [lindex $length_bins [expr {$i + 1}]]} {
                lset histogram $i [expr {[lindex $histogram $i] + 1}]
                break
            }
        }
    }
    puts [format "census: %-18s %6d %11d %11d %11d %s" $title $count $gates $leaves $cells \
        [join [lmap value $histogram {format %6d $value}] ""]]
}

# Sort hops by clock branches
set branch_counts [dict create]
foreach hop $hops {
    lassign $hop name buffered length other_gate other_leaf launch_gate capture_gate
    if {!$other_leaf} {
        set pair "same leaf"
    } elseif {!$other_gate} {
        set pair "other leaf, same gate"
    } else {
        set pair "[expr {$launch_gate eq "" ? "ungated" : "gated"}] to [expr {$capture_gate eq "" ? "ungated" : "gated"}]"
    }
    dict incr branch_counts [list $pair hops]
    dict incr branch_counts [list $pair cells] $buffered
    if {$buffered} {
        dict incr branch_counts [list $pair buffered]
    }
}
puts "census: scan hops by branches        hops  with cells  hold cells"
foreach pair {"same leaf" "other leaf, same gate" "ungated to gated" "gated to ungated" "gated to gated"} {
    set values [lmap side {hops buffered cells} {expr {[dict exists $branch_counts [list $pair $side]] ? [dict get $branch_counts [list $pair $side]] : 0}}]
    puts [format "census:   %-28s %6d %11d %11d" $pair {*}$values]
}

# Average scan endpoint skew by branches
set scan_skew [dict create]
dict for {end_name row} $rows {
    if {[dict get $row kind] ne "flop SI" || [string match "port *" [dict get $row launch_name]]} {
        continue
    }
    set launch_side [expr {[dict get $row launch_gate] eq "" ? "ungated" : "gated"}]
    set capture_side [expr {[dict get $row capture_gate] eq "" ? "ungated" : "gated"}]
    set pair [expr {[dict get $row other_gate] ? "$launch_side to $capture_side" : ([dict get $row other_leaf] ? "other leaf, same gate" : "same leaf")}]
    dict lappend scan_skew $pair [list [dict get $row skew] [dict get $row mean_skew] [dict get $row length]]
}
puts "census: scan endpoints by branches   endpoints  skew late-early  midway  hop length (means, ps and um)"
dict for {pair values} $scan_skew {
    set count [llength $values]
    set means [lmap i {0 1 2} {expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value $i}]] / $count}}]
    puts [format "census:   %-28s %9d %17.1f %7.1f %11.2f" $pair $count {*}$means]
}

# Rank the largest contributors
set contributors [dict create]
dict for {name cell_row} $cell_rows {
    set row [dict get $rows [lindex $cell_row 1]]
    set capture [dict get $row capture_name]
    dict incr contributors [list "endpoint unit" [unit_of $capture]]
    set launch [dict get $row launch_name]
    dict incr contributors [list "launch unit" [expr {[string match "port *" $launch] ? $launch : [unit_of $launch]}]]
    dict incr contributors [list "launch gate" [expr {[dict get $row launch_gate] eq "" ? "ungated" : [dict get $row launch_gate]}]]
    dict incr contributors [list "capture gate" [expr {[dict get $row capture_gate] eq "" ? "ungated" : [dict get $row capture_gate]}]]
    dict incr contributors [list "capture leaf" [dict get $row capture_leaf]]
    dict incr contributors [list "cause and endpoint unit" "[dict get $row cause], [unit_of $capture]"]
    dict incr contributors [list "cause and launch gate" "[dict get $row cause], [expr {[dict get $row launch_gate] eq "" ? "ungated" : [dict get $row launch_gate]}]"]
    dict incr contributors [list "cause and capture gate" "[dict get $row cause], [expr {[dict get $row capture_gate] eq "" ? "ungated" : [dict get $row capture_gate]}]"]
}
foreach group {"endpoint unit" "launch unit" "launch gate" "capture gate" "capture leaf" "cause and endpoint unit" \
        "cause and launch gate" "cause and capture gate"} {
    set ranked {}
    foreach key [dict keys $contributors [list $group *]] {
        lappend ranked [list [lindex $key 1] [dict get $contributors $key]]
    }
    puts "census: hold cells by $group, largest first"
    foreach pair [lrange [lsort -integer -decreasing -index 1 $ranked] 0 11] {
        puts [format "census:   %-44s %6d" {*}$pair]
    }
}

# Count cells and delay per endpoint
set per_endpoint [dict create]
dict for {name cell_row} $cell_rows {
    dict lappend per_endpoint [lindex $cell_row 1] $name
}
set sizes [dict create]
dict for {endpoint names} $per_endpoint {
    dict incr sizes [expr {min([llength $names], 6)}]
}
puts "census: endpoints by hold cells that they hold (6 means 6 or more)"
foreach size [lsort -integer [dict keys $sizes]] {
    puts [format "census:   %2d cells %6d endpoints" $size [dict get $sizes $size]]
}
set measured [dict size $cell_delay]
set total_delay [tcl::mathop::+ 0.0 {*}[dict values $cell_delay]]
puts [format "census: %d of %d hold cells lie on their endpoint's worst path, %.0f ps together, %.1f ps each" \
    $measured [dict size $hold_cells] $total_delay [expr {$measured ? $total_delay / $measured : 0}]]
set ranked {}
dict for {end_name row} $rows {
    lappend ranked [list $end_name [dict get $row hold_count] [dict get $row hold_delay] [dict get $row cause] [dict get $row skew]]
}
puts "census: endpoints with the most hold delay on their worst path"
foreach entry [lrange [lsort -real -decreasing -index 2 $ranked] 0 9] {
    puts [format "census:   %-56s %2d cells %6.1f ps  %-13s skew %6.1f ps" {*}$entry]
}

# Write one row per endpoint
set file [open $out_dir/repair_census_endpoints.tsv w]
set columns {kind cause slack without_cells without_cells_ss margin launch capture skew mean_skew outside hold_delay hold_count pessimism length \
    launch_name launch_gate launch_leaf capture_name capture_gate capture_leaf}
puts $file [join [concat endpoint cells $columns] \t]
dict for {end_name row} $rows {
    set cells [expr {[dict exists $per_endpoint $end_name] ? [llength [dict get $per_endpoint $end_name]] : 0}]
    set values [lmap column $columns {
        set value [dict get $row $column]
        expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value}
    }]
    puts $file [join [concat [list $end_name $cells] $values] \t]
}
close $file
progress "wrote $out_dir/repair_census_endpoints.tsv"
