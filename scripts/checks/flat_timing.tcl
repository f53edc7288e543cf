# Setup and hold across the hierarchy: the routed top with every lane read flat

set check flat-timing
source scripts/checks/flat_design.tcl
set mode [check_mode]

set top_views [routed_views adapt_top]
if {![llength $top_views]} {
    fail "no routed top (no final netlist with its SPEF under [env_path SIGNOFF_FULL]/adapt_top or [env_path LAYOUT_DIR]/adapt_top)"
}
set lane_views [routed_views adapt_lane]
if {![llength $lane_views]} {
    fail "no routed lane (no final netlist with its SPEF under [env_path SIGNOFF_FULL]/adapt_lane or [env_path LAYOUT_DIR]/adapt_lane)"
}
lassign $top_views top_netlist top_spef top_source
lassign $lane_views lane_netlist lane_spef lane_source

# Design
read_flat_design $lane_netlist $top_netlist $top_spef $lane_spef
read_mode adapt_top $mode

# Ports left out of the constraints
# A port name that matches nothing leaves its bits untimed without a failing
# path, so every data port must carry a port delay or a bounded exception.
set written [env_path CHECK_OUT]/constraints_${mode}_[check_corner].sdc
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [string map [list "\\\n" " "] [read $stream]]
close $stream
set covered {}
foreach line [split $constraints "\n"] {
    if {[regexp {^set_(input_delay|output_delay|max_delay|false_path) } $line]} {
        foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
            dict set covered $name 1
        }
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set loose {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![dict exists $covered $name] && $name ni $clock_ports} {
        lappend loose $name
    }
}
if {[llength $loose]} {
    fail "[string toupper [check_corner]] $mode: [llength $loose] ports without a port delay, such as [lrange $loose 0 4]"
}

# Worst path of one side over every path group, as slack, startpoint and endpoint
proc worst_path {side} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        fail "[string toupper [check_corner]] $::mode: no $side paths reported"
    }
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

# Sum of the negative slack at every failing endpoint of one corner, with the
# endpoints written to a file
proc total_negative {corner side file} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set stream [open $file w]
    puts -nonewline $stream $text
    close $stream
    set total 0.0
    set count 0
    foreach {line slack} [regexp -all -inline -line {\s(-[\d.]+) \(VIOLATED\)$} $text] {
        set total [expr {$total + $slack}]
        incr count
    }
    list $total $count
}

set corner [check_corner]
set out [env_path CHECK_OUT]
set passed 1
set words {}
foreach {side name} {max setup min hold} {
    lassign [worst_path $side] worst from to
    if {![string is double -strict $worst]} {
        fail "[string toupper $corner] $mode: worst $name slack '$worst' is no number"
    }
    lassign [total_negative $corner $side $out/${name}_${mode}_${corner}_failing.rpt] total count
    if {$worst < 0} {
        set passed 0
    }
    lappend words [format "%s WNS %.1f ps TNS %.1f ps (%d endpoints) from %s to %s" \
        $name $worst $total $count $from $to]
}
report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out/setup_${mode}_$corner.rpt
report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out/hold_${mode}_$corner.rpt

puts [format "%s flat-timing %s %s: %s; top from %s, lanes from %s" [expr {$passed ? "PASS" : "FAIL"}] \
    [string toupper $corner] $mode [join $words {, }] $top_source $lane_source]
exit [expr {!$passed}]
