# Top routing: global route, repair on its wires, fill, detailed route

set ::clock_tree_built 1
set stage_input clock
source flow/adapt_top/setup.tcl
source flow/common/save.tcl
source flow/common/fill.tcl
source flow/adapt_top/procs.tcl

set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# Layers
# Signals and clocks up to M7, which crosses the lanes. M8 and M9 carry only
# the supply. As in the lane, the router's own model of what detailed routing
# can fill stands in for a capacity adjustment.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0

# Lane metal outside the lane's outline
# The lane's grid vias on its top and bottom rails reach up to 23 nm past the
# outline, where the lane's abstract shows nothing, and a wire of the top
# could end at a via 14 nm from one of them. An obstruction over each such
# shape of every lane keeps the top's wires at the layer's spacing from it.
# lane_edge_metal.tcl is made from the routed lane's GDS. The lanes are
# placed unturned, so a shape moves by its lane's origin.
source [expr {[info exists ::env(LANE_EDGE_METAL)] ? $::env(LANE_EDGE_METAL) : "$out/lane_edge_metal.tcl"}]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set obstructions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "adapt_lane"} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is placed [$inst getOrient]; lane_edge_metal.tcl holds unturned shapes"
    }
    lassign [$inst getOrigin] origin_x origin_y
    foreach shape $lane_edge_metal {
        lassign $shape layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "lane_edge_metal.tcl names $layer_name, which the technology lacks"
        }
        odb::dbObstruction_create $block $layer \
            [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}] \
            [expr {$origin_x + round($x2 * $dbu)}] [expr {$origin_y + round($y2 * $dbu)}]
        incr obstructions
    }
}
puts "Lane edge metal: $obstructions obstructions"
if {$obstructions == 0} {
    error "no lane edge metal to obstruct"
}

# The stage keeps the router's own draw. ROUTE_SEED draws again, only to show
# that a clean route does not rest on one draw (run record: the top's route
# at its cause).
if {[info exists ::env(ROUTE_SEED)]} {
    set_global_routing_random -seed $::env(ROUTE_SEED)
}

# Global route
file delete $reports/route_congestion.rpt $reports/route_congestion_incremental.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
set overflow [overflow_count $reports/route_congestion.rpt]
puts "Global route: $overflow overflowing gcell edges"
if {$overflow} {
    error "global route left $overflow overflowing gcell edges"
}

# Repair on global route wires
# The port delays are taken again against the mean clock arrival on these wires.
estimate_parasitics -global_routing
read_sdc constraints/adapt_top/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3 > $reports/route_global_summary.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_summary.rpt
report_tns -digits 3 >> $reports/route_global_summary.rpt

# No repair_design here: the clock stage has repaired the limits, and on
# these wires it spent over five minutes on buffers against crosstalk, then
# took them all back for want of room.
# Setup is repaired to 20 ps. Hold repair and the incremental route that
# follow move the long AXI read wires, and a margin of 5 ps ended at -28.3 ps
# on them (run record: the top's route at its cause).
global_route -start_incremental
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
clear_route_markers
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
set overflow [overflow_count $reports/route_congestion_incremental.rpt]
puts "Global route after repair: $overflow overflowing gcell edges"
if {$overflow} {
    error "global route after repair left $overflow overflowing gcell edges"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports/route_global_summary.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_summary.rpt
report_tns -digits 3 >> $reports/route_global_summary.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 -corner ss > $reports/route_global_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner ff > $reports/route_global_hold.rpt
save_stage $out global_route

# Detailed routing starts only with timing nearly met on these wires, since
# it is the long step and setup reads worse here than on extracted wires.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < -25.0 || $hold_slack < -5.0} {
    error [format "global route timing too far off for detailed routing: setup %.1f ps, hold %.1f ps" \
        $setup_slack $hold_slack]
}

# Fill
fill_rows

# Detailed route, up to four calls
set violations [route_details $reports/route_drc.rpt 4]
if {$violations} {
    save_stage $out route_unclean
    error "$violations routing violations in route_drc.rpt"
}
check_antennas -report_file $reports/route_antennas.rpt

save_stage $out route
