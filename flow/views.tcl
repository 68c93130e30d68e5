# Lichen abstract and netlists

source [file dirname [info script]]/procs.tcl

set views $::env(VIEWS)
set_thread_count $::env(THREADS)
read_db $::env(VIEWS_ODB)

# Write the abstract with every occupied layer obstructed over the whole block
set lef $views/lichen.lef
write_abstract_lef -bloat_occupied_layers $lef

# Take the M9 obstruction out again. M9 holds nothing but the supply straps, which are
# the pins that the bumps land on, and an obstruction over them would bar the landing.
set file [open $lef]
set text [read $file]
close $file
set pattern {\n    LAYER M9 ;\n     RECT  0 0 ([0-9.]+) ([0-9.]+) ;\n}
set die [[ord::get_db_block] getDieArea]
if {![regexp $pattern $text -> width height]
    || abs($width - [um [$die xMax]]) > 1e-3 || abs($height - [um [$die yMax]]) > 1e-3} {
    error "views: $lef has no whole-block M9 obstruction to take out"
}
set file [open $lef w]
puts -nonewline $file [regsub $pattern $text "\n"]
close $file
puts "views: wrote $lef"

# Write the netlist without the physical-only cells, as final.v is written
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/lichen.v

# Write the netlist for LVS and power analysis with every cell and its supply pins
write_verilog -include_pwr_gnd $views/lichen_power.v
puts "views: wrote $views/lichen.v and $views/lichen_power.v"
