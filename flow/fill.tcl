# Lichen row fill

# Fill the rows with decap, and filler cells where no decap fits, before routing: decap
# added to a routed layout can break spacing to the wires. Each gap takes the flavor of
# its neighbours, so every flavor is offered.
proc fill_rows {} {
    set fill_masters {}
    foreach flavor {L R SL} {
        foreach size {10 6 4 2 1} {
            lappend fill_masters DECAPx${size}_ASAP7_75t_$flavor
        }
        lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    filler_placement -prefix FILL_ $fill_masters
    global_connect
}
