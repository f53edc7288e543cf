# Lane final database, DEF, netlist and extraction

set ::clock_tree_built 1
set stage_input route
source flow/adapt_lane/setup.tcl
source flow/common/save.tcl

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

# Reports
# Timing is reported by report.tcl, one corner a session.
report_design_area > $reports/final_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_cell_usage > $reports/final_cells.rpt
