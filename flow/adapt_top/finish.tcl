# Top final database, DEF and netlist, and timing on extracted wires

set ::clock_tree_built 1
set stage_input eco
source flow/adapt_top/setup.tcl
source flow/common/save.tcl
source flow/common/arrival.tcl

set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# Final views
# Written ahead of extraction, which drops the router's patches.
save_stage $out final
write_verilog $out/final.v

# Extraction, handed to the timer through the SPEF
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# The port delays are taken again against the mean arrival on extracted wires.
read_sdc constraints/adapt_top/func.sdc
set_propagated_clock [all_clocks]

# Reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -corner ss > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 3 -corner ff > $reports/final_hold.rpt
report_worst_slack -max -digits 3 > $reports/final_summary.rpt
report_worst_slack -min -digits 3 >> $reports/final_summary.rpt
report_tns -digits 3 >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_cell_usage > $reports/final_cells.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt

write_arrival_report $reports/final_clock_arrival.rpt core_clk {ss ff}
