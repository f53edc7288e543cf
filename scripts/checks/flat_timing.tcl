# Setup and hold across the hierarchy: the routed top with every lane read flat

set check flat-timing
source scripts/checks/flat_design.tcl

set top_views [routed_views adapt_top]
if {![llength $top_views]} {
    fail "no routed top (no final netlist with its SPEF under [env_or SIGNOFF_FULL build/signoff-full]/adapt_top or [env_or LAYOUT_DIR build/layout]/adapt_top)"
}
set lane_views [routed_views adapt_lane]
if {![llength $lane_views]} {
    fail "no routed lane (no final netlist with its SPEF under [env_or SIGNOFF_FULL build/signoff-full]/adapt_lane or [env_or LAYOUT_DIR build/layout]/adapt_lane)"
}
lassign $top_views top_netlist top_spefs top_source
lassign $lane_views lane_netlist lane_spefs lane_source

# Design
read_libraries
read_verilog $lane_netlist
read_verilog $top_netlist
link_design adapt_top -hier
read_parasitics $top_spefs
set lanes [lane_instances $top_netlist]
if {[llength $lanes] != 8} {
    fail "[llength $lanes] lane instances in $top_netlist, not 8"
}
foreach lane $lanes {
    read_parasitics $lane_spefs $lane
}
read_mode adapt_top func

# Worst slack over the path groups of one corner
proc worst_slack {corner side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
    set slacks [regexp -all -inline -line {^\S+\s+(-?[\d.]+)} $text]
    if {![llength $slacks]} {
        fail "no $side paths reported at $corner"
    }
    tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]
}

# Sum of the negative slack at every failing endpoint of one corner
proc total_negative {corner side} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set total 0.0
    set count 0
    foreach {line slack} [regexp -all -inline -line {\s(-[\d.]+) \(VIOLATED\)$} $text] {
        set total [expr {$total + $slack}]
        incr count
    }
    list $total $count
}

set corner [check_corner]
set passed 1
set words {}
foreach {side name} {max setup min hold} {
    set worst [worst_slack $corner $side]
    lassign [total_negative $corner $side] total count
    if {$worst < 0} {
        set passed 0
    }
    lappend words [format "%s WNS %.1f ps TNS %.1f ps (%d endpoints)" $name $worst $total $count]
}
set out [env_or CHECK_OUT build/checks/flat-timing]
report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out/setup_$corner.rpt
report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out/hold_$corner.rpt

puts [format "%s flat-timing %s: %s; top from %s, lanes from %s" [expr {$passed ? "PASS" : "FAIL"}] \
    [string toupper $corner] [join $words {, }] $top_source $lane_source]
exit [expr {!$passed}]
