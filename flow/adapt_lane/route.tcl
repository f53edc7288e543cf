# Lane routing: global route, repair on its wires, detailed route, fill

set ::clock_tree_built 1
set stage_input clock
source flow/adapt_lane/setup.tcl
source flow/common/save.tcl
source flow/common/fill.tcl

set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Boxes {x1 y1 x2 y2} of the overflowing gcell edges in a congestion report.
# The router writes the report only when there is overflow.
proc overflow_boxes {report} {
    set boxes {}
    if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
        set number {(-?[\d.]+)}
        foreach {- x1 y1 x2 y2} [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    return $boxes
}

# Layers
# Signals on M2 to M6 and clocks on M4 to M6. M7 and above belong to the top,
# which crosses the lane there. The router's own model of what detailed
# routing can fill stands in for a capacity adjustment.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.0

# Global route
file delete $reports/route_congestion.rpt $reports/route_congestion_incremental.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# Overflow at the macro pin columns
# Every macro's signal pins lie on its west edge on M4, and the router must
# reach them from M5 through the 2 um keep-out. Overflowing edges in that band
# are counted for each macro, and any overflow at all stops the stage.
set overflow [overflow_boxes $reports/route_congestion.rpt]
set pin_columns [open $reports/route_pin_columns.rpt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set column_x1 [expr {[$box xMin] / double($dbu) - 2.0}]
    set column_x2 [expr {[$box xMin] / double($dbu) + 1.0}]
    set column_y1 [expr {[$box yMin] / double($dbu)}]
    set column_y2 [expr {[$box yMax] / double($dbu)}]
    set count 0
    foreach edge $overflow {
        lassign $edge x1 y1 x2 y2
        if {$x2 > $column_x1 && $x1 < $column_x2 && $y2 > $column_y1 && $y1 < $column_y2} {
            incr count
        }
    }
    puts $pin_columns [format "%s pin column x %.2f to %.2f: %d overflowing edges" \
        [$inst getName] $column_x1 $column_x2 $count]
}
puts $pin_columns "overflowing edges in the whole lane: [llength $overflow]"
close $pin_columns
if {[llength $overflow]} {
    error "global route left [llength $overflow] overflowing gcell edges"
}

# Repair on global route wires
# The port delays are taken again against the mean clock arrival on these wires.
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3 > $reports/route_global_summary.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_summary.rpt
report_tns -digits 3 >> $reports/route_global_summary.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_incremental.rpt
set overflow [overflow_boxes $reports/route_congestion_incremental.rpt]
if {[llength $overflow]} {
    error "global route after repair left [llength $overflow] overflowing gcell edges"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $reports/route_global_summary.rpt
report_worst_slack -min -digits 3 >> $reports/route_global_summary.rpt
report_tns -digits 3 >> $reports/route_global_summary.rpt
save_stage $out global_route

# Fill
fill_rows

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
}
if {$violations} {
    error "$violations routing violations in route_drc.rpt"
}

# Slew repair on extracted wires
# The detailed router can leave a net far longer than its global route. One
# net from a cell west of a south macro to one east of it went round the
# macro's north end, about 90 um for 13, and its 0.5 ns slew broke the limit.
# So repair_design works on the extracted wires, and every net of a new,
# resized or moved cell is routed again.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route_repair.spef
read_spef $out/route_repair.spef
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
repair_design
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Slew repair: [dict size $touched] nets routed again"
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt
set overflow [overflow_boxes $reports/route_repair_congestion.rpt]
if {[llength $overflow]} {
    error "global route after the slew repair left [llength $overflow] overflowing gcell edges"
}
fill_rows
file delete $reports/route_repair_drc.rpt
detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
if {[file exists $reports/route_repair_drc.rpt]} {
    set file [open $reports/route_repair_drc.rpt]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
    if {$violations} {
        error "$violations routing violations in route_repair_drc.rpt"
    }
}
check_antennas -report_file $reports/route_antennas.rpt

save_stage $out route
