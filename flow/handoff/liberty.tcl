# Timing view of one level at one corner (LEVEL, CORNER), on its hand-off parasitics

set timing 1
source flow/handoff/setup.tcl
file mkdir $handoff/lib

read_spef $handoff/spef/${level}_$corner.spef

# The views SDC sets no driving cell, which write_timing_model would count
# into every input arc, and takes the port delays against the mean clock
# arrival on the built tree.
set ::clock_tree_built 1
read_sdc constraints/$level/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level \
    $handoff/lib/${level}_$corner.lib
check_written $handoff/lib/${level}_$corner.lib
