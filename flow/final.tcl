# Lichen final database and netlist

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/procs.tcl

read_db $build/eco.odb
prepare_design

# The rows were filled before routing; check that the placement is still legal
check_placement -verbose

# Connect every supply pin, and check the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the DEF for the GDS, the netlist without physical-only cells, and the database
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v
puts "wrote $build/final.def and $build/final.v"
write_stage final
