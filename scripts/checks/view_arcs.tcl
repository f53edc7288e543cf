# Port slacks of one level, timed on its own netlist and SPEF (VIEW_SIDE=level)
# or through its timing view (VIEW_SIDE=view), under the same port conditions

set check views
set check_corners {ss ff tt}
source scripts/checks/flat_design.tcl
set level [env_or VIEW_LEVEL adapt_lane]
set side [env_or VIEW_SIDE level]
set corner [check_corner]
set out [env_path CHECK_OUT]
file mkdir $out

# Conditions
# The clock slew at the level's clock pins, the slew at each input and the
# load on each output, as the parent gives each instance of the level
# (view_conditions.tcl): conditions is a dict of instance to a dict with
# clock_slews, input_slews and output_loads.
set conditions_file [env_or VIEW_CONDITIONS [file join [file dirname $out] views conditions_${level}_$corner.tcl]]
if {![file exists $conditions_file]} {
    fail "$level [string toupper $corner]: no conditions file $conditions_file"
}
source $conditions_file
if {![info exists conditions] || ![dict size $conditions]} {
    fail "$level [string toupper $corner]: $conditions_file gives no conditions"
}
if {[env_or VIEW_INSTANCES ""] ne ""} {
    set conditions [dict filter $conditions script {instance given} {expr {$instance in [env_or VIEW_INSTANCES ""]}}]
}
set first [lindex [dict values $conditions] 0]

# Design
set lane_views [env_path LAYOUT_DIR]/adapt_lane/views
read_libraries
if {$side eq "level"} {
    # The layout's own extraction, which the views are written from, so that
    # the check measures the views and not two extractions.
    set layout_out [env_path LAYOUT_DIR]/$level
    set netlist $layout_out/final.v
    set spef $layout_out/final.spef
    if {![file exists $netlist] || ![file exists $spef]} {
        fail "$level: no routed netlist with its SPEF under $layout_out"
    }
    set source "layout $layout_out/final"
    if {$level eq "adapt_top"} {
        read_lef [env_or VIEW_LANE_LEF $lane_views/adapt_lane.lef]
        read_liberty [env_or VIEW_LANE_LIB $lane_views/adapt_lane_$corner.lib]
    }
    read_verilog $netlist
    link_design $level
    read_spef $spef
} elseif {$side eq "view"} {
    set lib [env_or VIEW_LIB $lane_views/adapt_lane_$corner.lib]
    if {![file exists $lib]} {
        fail "$level [string toupper $corner]: no view $lib"
    }
    read_lef [env_or VIEW_LEF $lane_views/adapt_lane.lef]
    read_liberty $lib
    set source $lib

    # A wrapper that brings every pin of the view out to a port of its own name
    set cell [get_lib_cells */$level]
    if {$cell eq ""} {
        fail "$level: $lib has no cell $level"
    }
    set wrapper $out/${level}_${corner}_probe.v
    set ports {}
    set declarations {}
    set connections {}
    foreach port [get_lib_pins -of_objects $cell] {
        set name [get_property $port name]
        set bus [regsub {\[\d+\]$} $name ""]
        set direction [get_property $port direction]
        if {$direction eq "internal"} {
            continue
        }
        dict lappend ports $bus $name
        dict set declarations $bus $direction
    }
    # A bus is listed whole and bit by bit, so its own name is dropped.
    dict for {bus names} $ports {
        if {[llength $names] > 1} {
            dict set ports $bus [lsearch -all -inline -not -exact $names $bus]
        }
    }
    set stream [open $wrapper w]
    puts $stream "module ${level}_probe ("
    set lines {}
    dict for {bus names} $ports {
        set direction [dict get $declarations $bus]
        if {[llength $names] == 1 && $names eq $bus} {
            lappend lines "  $direction $bus"
        } else {
            set bits [lmap name $names { regsub {^.*\[(\d+)\]$} $name {\1} }]
            lappend lines "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus"
        }
        lappend connections "    .$bus\($bus\)"
    }
    puts $stream "[join $lines ",\n"]\n);"
    puts $stream "  $level u_view (\n[join $connections ",\n"]\n  );"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${level}_probe
} else {
    fail "VIEW_SIDE is $side, not level or view"
}

# Constraints
# The level's own derates on its own cells, and the parent's on the view.
# Port delays are zero against the ideal edge at the clock port, so that each
# slack is the arc itself: the view's arc, or the level's paths behind it.
set ::clock_tree_built 1
set period 941
create_clock -name core_clk -period $period [get_ports core_clk]
if {$level eq "adapt_top"} {
    create_clock -name tck -period 20000 [get_ports tck]
    if {$side eq "level"} {
        create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
            [get_pins *u_cfg_gate_*/GCLK]
    }
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
if {$side eq "level" && $level eq "adapt_lane"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Ports without an arc of their own: clocks, the asynchronous resets and the
# test controls held by case analysis
set skipped [dict keys [dict get $first clock_slews]]
lappend skipped scan_en test_mode
if {$level eq "adapt_top"} {
    lappend skipped core_rst_n cfg_rst_n trst_n
}
proc port_clock {name} {
    if {$::level eq "adapt_top" && $name in {tms tdi tdo}} {
        return tck
    }
    return core_clk
}

set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $skipped} {
        set_input_delay 0 -clock [port_clock $name] $port
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
    lappend outputs $port
}

# Slacks
# One line a port: name, direction, and the setup and hold slack of its
# rising and falling edge. A missing slack (no path) is written as none.
proc slack_of {port property} {
    set value [get_property $port $property]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    format %.2f $value
}
# A port that meets no register has no arc. The timer still gives its
# vertex a slack of zero, so the level's netlist decides.
set unconnected {}
if {$side eq "level"} {
    foreach port $inputs {
        if {![llength [get_fanout -from $port -endpoints_only -flat]]} {
            dict set unconnected [get_full_name $port] 1
        }
    }
    foreach port $outputs {
        if {![llength [get_fanin -to $port -startpoints_only -flat]]} {
            dict set unconnected [get_full_name $port] 1
        }
    }
}
set stream [open $out/slacks_${level}_${corner}_[env_or VIEW_TAG $side].txt w]
puts $stream "# $level $corner $side from $source"
dict for {instance given} $conditions {
    dict for {name slew} [dict get $given clock_slews] {
        set_input_transition $slew [get_ports $name]
    }
    foreach port $inputs {
        set name [get_full_name $port]
        if {![dict exists $given input_slews $name]} {
            fail "$level [string toupper $corner]: no slew given at $instance for input $name"
        }
        set_input_transition [dict get $given input_slews $name] $port
    }
    foreach port $outputs {
        set name [get_full_name $port]
        if {![dict exists $given output_loads $name]} {
            fail "$level [string toupper $corner]: no load given at $instance for output $name"
        }
        set_load [dict get $given output_loads $name] $port
    }
    # A net's delays reduced from the SPEF stay those of the load it was
    # first timed with, even after set_load, so the SPEF is read again.
    if {$side eq "level"} {
        read_spef $spef
    }
    foreach port [concat $inputs $outputs] {
        set words [list $instance [get_full_name $port] [get_property $port direction]]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend words [expr {[dict exists $unconnected [get_full_name $port]] ? "none" : [slack_of $port $property]}]
        }
        puts $stream [join $words " "]
    }
}
close $stream
puts "NOTE views: $level [string toupper $corner] $side: [llength $inputs] inputs and [llength $outputs] outputs at [dict size $conditions] instances timed from $source"
puts "PASS views: $level [string toupper $corner] $side slacks written"
