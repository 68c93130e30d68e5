# Lichen netlist with supply pins read back in OpenROAD

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(VIEWS)/lichen_power.v
link_design lichen
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    puts "port [$bterm getName] [string tolower [$bterm getIoType]]"
}

# Count the supply pins of every instance that are open or on the wrong net
set count 0
set faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr count
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr faults
            if {$faults <= 5} {
                puts "supply fault [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "supply pins $count, faults $faults, instances [llength [$block getInsts]]"
