# Lane timing on the final database at one corner (CORNER)

# Sign-off and the views time one corner a session, and so do these reports.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corners [list $corner]
set ::clock_tree_built 1
set stage_input final
source flow/adapt_lane/setup.tcl
source flow/common/arrival.tcl

read_spef $out/final.spef
read_constraints
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/final_paths_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/final_hold_$corner.rpt
report_worst_slack -max -digits 3 > $reports/final_summary_$corner.rpt
report_worst_slack -min -digits 3 >> $reports/final_summary_$corner.rpt
report_tns -digits 3 >> $reports/final_summary_$corner.rpt
report_clock_skew -digits 1 > $reports/final_skew_$corner.rpt
write_arrival_report $reports/final_clock_arrival_$corner.rpt core_clk [list $corner]
