# Lane session: libraries, design or the last stage's database, constraints

set out [expr {[info exists ::env(LAYOUT_OUT)] ? $::env(LAYOUT_OUT) : "build/layout/adapt_lane"}]
file mkdir $out

source flow/common/lef.tcl
source flow/common/liberty.tcl

if {[info exists stage_input]} {
    read_db $out/$stage_input.odb
} else {
    read_verilog [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/adapt_lane/adapt_lane.v"}]
    link_design adapt_lane
}

# Constraints of the functional mode. scan_en is left free, so that its paths
# into the SE pins, which only the shift mode times, get hold repair as well.
#
# At the top, the sample inputs are launched against registers of other lanes,
# with no common clock path, and flat timing reads their hold up to 15 ps
# worse than the lane alone. Their hold is repaired against an early input
# delay of -15 ps to keep that margin. Slew is repaired to 270 ps, under the
# 320 ps limit, because sign-off's extraction read two pins 1% and 4% over
# the limit where the flow had them under.
proc read_constraints {} {
    read_sdc constraints/adapt_lane/func.sdc
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}$::core -min -15 [get_ports smp_*]
    set_max_transition 270 [current_design]
}
read_constraints
source flow/common/rc.tcl

# The same cells as synthesis bars, less the scan flops that the swap brings in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQN* DFFLQx4_*}
