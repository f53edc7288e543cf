# Row fill of both levels

# Fill every row gap, then tie the new cells to the supplies. Every flavour is
# offered, since a gap takes fill of its neighbours' threshold. The fill goes
# in ahead of detailed routing, so that the router sees the decaps' own M1.
proc fill_rows {} {
    set cells {}
    foreach flavour {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}
