# Constraints of one level in one mode (LEVEL, MODE), as timed after the clock tree

set timing 1
set corners {ss tt ff}
source flow/handoff/setup.tcl
file mkdir $handoff/sdc
set mode $::env(MODE)

# Parasitics of every corner, so that the reference pin of each port delay
# is the register nearest the mean clock arrival at all three.
foreach spef_corner $corners {
    read_spef -corner $spef_corner $handoff/spef/${level}_$spef_corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 $handoff/sdc/${level}_$mode.sdc
check_written $handoff/sdc/${level}_$mode.sdc
