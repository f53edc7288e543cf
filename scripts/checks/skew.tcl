# Clock skew over the registers of the core clock tree, in the lane and through the hierarchy

set check skew
source scripts/checks/flat_design.tcl
set scope [env_or SKEW_SCOPE lane]

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [expr {$high - $low}] $low $high [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Design and the note of what it was read from
if {$scope eq "lane"} {
    set limit 80.0
    set label adapt_lane
    set views [routed_views adapt_lane]
    if {[llength $views]} {
        lassign $views netlist spef source
        read_libraries
        read_verilog $netlist
        link_design adapt_lane
        read_spef $spef
        set basis "routed, $source"
    } else {
        set layout_out [env_path LAYOUT_DIR]/adapt_lane
        set stage ""
        foreach candidate {clock place} {
            if {[file exists $layout_out/$candidate.def]} {
                set stage $candidate
                break
            }
        }
        if {$stage eq ""} {
            fail "adapt_lane: no routed, clock-tree or placed layout under $layout_out"
        }
        read_libraries
        read_def $layout_out/$stage.def
        source flow/common/rc.tcl
        estimate_parasitics -placement
        set basis "not routed, estimated wires on $layout_out/$stage.def"
    }
    read_mode adapt_lane func
} else {
    set limit 100.0
    set label hierarchy
    set lane_views [routed_views adapt_lane]
    if {![llength $lane_views]} {
        fail "hierarchy: no routed lane, so the lanes' trees have no wires"
    }
    lassign $lane_views lane_netlist lane_spef lane_source
    set top_views [routed_views adapt_top]
    if {[llength $top_views]} {
        lassign $top_views top_netlist top_spef top_source
        set basis "routed top from $top_source"
    } else {
        set placed [placed_netlist adapt_top]
        if {![llength $placed]} {
            fail "hierarchy: no routed or placed top netlist"
        }
        lassign $placed top_netlist top_stage
        set top_spef ""
        set basis "top not routed, its $top_stage netlist without wires[expr {$top_stage eq "place" ? " or clock tree" : ""}]"
    }
    append basis "; lanes from $lane_source"
    if {$top_spef ne ""} {
        set lanes [read_flat_design $lane_netlist $top_netlist $top_spef $lane_spef]
    } else {
        # Without the top's wires there is nothing to join at the lanes' edges.
        read_libraries
        read_verilog $lane_netlist
        read_verilog $top_netlist
        link_design adapt_top -hier
        set lanes [lane_instances $top_netlist]
        if {[llength $lanes] != 8} {
            fail "hierarchy: [llength $lanes] lane instances in $top_netlist, not 8"
        }
        foreach lane $lanes {
            read_spef -path $lane $lane_spef
        }
    }
    read_mode adapt_top func
}

# Arrivals
lassign [clock_sinks [all_registers -edge_triggered -clock_pins]] registers macros
if {![llength $registers]} {
    fail "$label: no register clock pins found"
}
set corner [check_corner]
set by_clock [clock_arrivals_by_clock $corner $registers]
if {![dict exists $by_clock core_clk]} {
    fail "$label: core_clk reaches no register at $corner"
}

# Core tree
# The registers behind the u_cfg_gate_* gates are timed on cfg_clk, but they
# hang on core_clk's tree and exchange data with its registers in one cycle, so
# both clocks count in one spread. The timer's cfg_clk arrival includes the
# source latency from the core_clk pin through the gate. The test clock is
# asynchronous to the core and has no skew target.
set tree_clocks {core_clk cfg_clk}
dict for {clock clock_arrivals} $by_clock {
    if {$clock ni $tree_clocks && $clock ne "tck"} {
        fail "$label: $clock reaches [dict size $clock_arrivals] registers and is neither on the core tree nor tck"
    }
}
set arrivals {}
set counts {}
foreach clock $tree_clocks {
    if {![dict exists $by_clock $clock]} {
        continue
    }
    set clock_arrivals [dict get $by_clock $clock]
    lassign [spread [dict values $clock_arrivals]] skew low high mean
    puts [format "NOTE skew %s: %s %s alone %.1f ps over %d registers, %.1f to %.1f ps" $label \
        [string toupper $corner] $clock $skew [dict size $clock_arrivals] $low $high]
    set arrivals [dict merge $arrivals $clock_arrivals]
    lappend counts "[dict size $clock_arrivals] of $clock"
}
lassign [spread [dict values $arrivals]] skew low high mean

# Macro clock pins
# A macro's read and write clock pins share one net, and the timer counts only
# the read clock as a register clock pin, so every clock pin of each macro is
# taken here.
set macro_pins {}
foreach cell [get_cells -of_objects $macros] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend macro_pins $pin
        }
    }
}
set macro_arrivals {}
dict for {clock clock_arrivals} [clock_arrivals_by_clock $corner $macro_pins] {
    if {$clock in $tree_clocks} {
        set macro_arrivals [dict merge $macro_arrivals $clock_arrivals]
    }
}
if {![dict size $macro_arrivals]} {
    fail "$label: no macro clock pin on the core tree at $corner"
}
set offsets [lmap time [dict values $macro_arrivals] { expr {$time - $mean} }]

# Per lane instance, for the hierarchy
if {$scope ne "lane"} {
    foreach lane $lanes {
        set times [dict values [dict filter $arrivals key $lane/*]]
        if {[llength $times]} {
            lassign [spread $times] lane_skew lane_low lane_high lane_mean
            puts [format "NOTE skew %s: %s %s %.1f ps inside, mean arrival %.1f ps" $label [string toupper $corner] \
                $lane $lane_skew $lane_mean]
        }
    }
}

set passed [expr {$skew <= $limit}]
puts [format "%s skew %s %s: %.1f ps over %d registers (%s), macro clock pins %+.1f to %+.1f ps from the register\
    mean (%d pins, not in the spread), at most %.0f ps; %s" [expr {$passed ? "PASS" : "FAIL"}] $label \
    [string toupper $corner] $skew [dict size $arrivals] [join $counts ", "] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] [llength $offsets] $limit $basis]
exit [expr {!$passed}]
