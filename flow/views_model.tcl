# Lichen timing model, one corner

source [file dirname [info script]]/report_setup.tcl

set ::env(DATABASE) $::env(VIEWS_ODB)
read_corner_design views ""
set views $::env(VIEWS)
read_spef $views/lichen_$corner.spef

# Read the functional view without its boundary drivers, since the model would count the
# clock port's driver into every arc and the chip's own driver then twice
set file [open $views/lichen_func_$corner.sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set kept {}
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        lappend kept $line
    }
}
set sdc [file tempfile path model.sdc]
puts $sdc [join $kept \n]
close $sdc
read_sdc $path
file delete $path

set lib $views/lichen_$corner.lib
write_timing_model -library_name lichen_$corner -cell_name lichen $lib

# Make VDD and VSS supply pins, which the tool writes as signal inputs that the abstract
# and the netlist would not match, and give the cell its outline's area with the semicolon
# that the tool leaves off
set file [open $lib]
set text [read $file]
close $file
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
