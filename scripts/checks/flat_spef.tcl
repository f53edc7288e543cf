# Stitched SPEF of the routed design at one corner, without timing

set check flat-timing
source scripts/checks/flat_design.tcl

set top_views [routed_views adapt_top]
set lane_views [routed_views adapt_lane]
if {![llength $top_views] || ![llength $lane_views]} {
    fail "no routed top or lane to stitch"
}
lassign $top_views top_netlist top_spef
set lane_spef [lindex $lane_views 1]
set lanes [lane_instances $top_netlist]
if {[llength $lanes] != 8} {
    fail "[llength $lanes] lane instances in $top_netlist, not 8"
}
puts "NOTE flat-timing: [string toupper [check_corner]] parasitics in [flat_spef $lanes $top_spef $lane_spef]"
