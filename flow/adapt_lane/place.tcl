# Lane placement: global placement, repair, scan stitching and detailed placement

set stage_input pdn
source flow/adapt_lane/setup.tcl
source flow/common/save.tcl
source flow/common/scan.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# Supplies
# Every instance must have both supply pins on the grid's nets.
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Global placement
# The density leaves room for repair and the clock tree above the 53% start.
global_placement -timing_driven -density 0.65

# Port buffers, repair, then scan chains by location, four a lane. Repair may
# still copy or remove flops, so the chains are stitched after it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
scan_stitch scan_in scan_out 4

# Spare cells (doc/floorplan.rst, spare cells): a grid of 10 by 2 clusters
# over the core, each moved to the nearest row. Points on a macro move up to
# 6 um sideways, and 8 columns then left cells 25.6 um from a cluster. A
# cluster beside the error unit, the bank arbiters or the read-modify-write
# stages takes the larger mix.
source flow/common/spares.tcl
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set pitch_x [expr {[$core dx] / double($dbu) / 10}]
set pitch_y [expr {[$core dy] / double($dbu) / 2}]
set points {}
for {set row 0} {$row < 2} {incr row} {
    for {set column 0} {$column < 10} {incr column} {
        lappend points [spare_row_point [expr {$core_x + ($column + 0.5) * $pitch_x}] \
            [expr {$core_y + ($row + 0.5) * $pitch_y}]]
    }
}
set spare_base {
    {INVx2_ASAP7_75t_L 2} {BUFx4_ASAP7_75t_L 1} {NAND2x1_ASAP7_75t_L 1} {NOR2x1_ASAP7_75t_L 1}
    {AOI22x1_ASAP7_75t_L 1} {OAI22x1_ASAP7_75t_L 1} {XOR2x1_ASAP7_75t_L 1} {AO22x1_ASAP7_75t_L 1}
    {DFFHQNx1_ASAP7_75t_R 1}
}
set spare_dense {
    {INVx2_ASAP7_75t_L 3} {BUFx4_ASAP7_75t_L 2} {NAND2x1_ASAP7_75t_L 3} {NOR2x1_ASAP7_75t_L 3}
    {AOI22x1_ASAP7_75t_L 2} {OAI22x1_ASAP7_75t_L 1} {XOR2x1_ASAP7_75t_L 1} {AO22x1_ASAP7_75t_L 1}
    {DFFHQNx1_ASAP7_75t_R 2}
}
set spare_units {
    {^(u_error)\.}
    {^(g_bank\\\[\d+\\\]\.u_bank\.u_arbiter)\.}
    {^(g_bank\\\[\d+\\\]\.u_bank\.u_update)\.}
}
set spares [insert_spares $points $spare_units $spare_base $spare_dense core_clk]
file mkdir $out/reports
report_spares $spares $out/reports/place_spares.rpt
puts "Spares: [dict get $spares cells] in [dict get $spares clusters] clusters ([dict get $spares dense] dense)"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports, at SS with ideal clocks
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -corner ss > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner ff > $reports/place_hold.rpt
report_worst_slack -max -digits 3 > $reports/place_summary.rpt
report_tns -digits 3 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_cell_usage > $reports/place_cells.rpt
check_setup -verbose -unconstrained_endpoints > $reports/place_setup_checks.rpt

save_stage $out place
write_verilog $out/place.v
