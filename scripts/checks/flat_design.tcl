# Flat timing session: libraries, the levels' netlists and parasitics

source flow/common/arrival.tcl

# One corner a session. With several loaded, a generated clock takes the slow
# corner's latency up to its clock gate at the fast corner too, which put
# cfg_clk 200 ps late at FF across the hierarchy.
# The timing checks run at SS and FF, and the views' comparison at TT too
# (check_corners, set before this file is read).
proc check_corner {} {
    set corner [string tolower [env_or CHECK_CORNER ss]]
    set allowed [expr {[info exists ::check_corners] ? $::check_corners : {ss ff}}]
    if {$corner ni $allowed} {
        fail "CHECK_CORNER is $corner, not [join $allowed " or "]"
    }
    return $corner
}

# One mode a session, because each mode file sets the mode variable that
# top.sdc reads, and port delays against a reference pin can't be replaced.
proc check_mode {} {
    set mode [env_or CHECK_MODE func]
    if {$mode ni {func shift mbist}} {
        fail "CHECK_MODE is $mode, not func, shift or mbist"
    }
    return $mode
}

proc read_libraries {} {
    uplevel #0 {
        source flow/common/lef.tcl
        set corners [list [check_corner]]
        source flow/common/liberty.tcl
    }
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Folders come from the make include, which always passes them, so a session
# started without one fails rather than read another build.
proc env_path {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

# Routed views of a level: the netlist and the session's corner's SPEF, taken
# from the sign-off run when it has both corners and the session's own, else
# from the layout flow. Returns an empty list when the level is not routed.
proc routed_views {level} {
    set signoff_out [env_path SIGNOFF_FULL]/$level
    set layout_out [env_path LAYOUT_DIR]/$level
    set netlist $signoff_out/layout/final.v
    set corner [string toupper [check_corner]]
    if {[file exists $netlist] && [file exists $signoff_out/parasitics/SS.spef] \
            && [file exists $signoff_out/parasitics/FF.spef]} {
        if {[file exists $signoff_out/parasitics/$corner.spef]} {
            return [list $netlist $signoff_out/parasitics/$corner.spef "sign-off run $signoff_out"]
        }
        puts "NOTE $::check: $level $corner: the sign-off run $signoff_out has no $corner parasitics,\
            so the layout's final netlist and SPEF are read"
    }
    set netlist $layout_out/final.v
    set spef $layout_out/final.spef
    if {[file exists $netlist] && [file exists $spef]} {
        return [list $netlist $spef "layout $layout_out/final"]
    }
    return {}
}

# Netlist of a level that is not routed yet, without parasitics: the clock
# tree stage written out as Verilog when there is one, else the placed
# netlist. Returns the netlist and the stage it comes from. The stage is read
# from its DEF, because the router's databases are of a newer schema.
proc placed_netlist {level} {
    set layout_out [env_path LAYOUT_DIR]/$level
    if {[file exists $layout_out/clock.def]} {
        set netlist [env_path CHECK_OUT]/${level}_clock.v
        set script [env_path CHECK_OUT]/${level}_clock.tcl
        set stream [open $script w]
        puts $stream "source flow/common/lef.tcl"
        puts $stream "read_lef [env_path LAYOUT_DIR]/adapt_lane/views/adapt_lane.lef"
        puts $stream "read_def $layout_out/clock.def"
        puts $stream "write_verilog $netlist"
        close $stream
        exec openroad -threads 1 -no_splash -exit $script > $netlist.log 2>@1
        return [list $netlist "clock-tree"]
    }
    if {[file exists $layout_out/place.v]} {
        return [list $layout_out/place.v place]
    }
    return {}
}

# One SPEF of the whole design at the session's corner. Each lane's SPEF read
# under its instance path leaves every net that crosses a lane's edge without
# wires, since its pin there has no leaf cell, so stitch_spef.py joins the two
# halves of those nets. The joined file is kept beside the check's output and
# made again when an input is newer.
proc flat_spef {lanes top_spef lane_spef} {
    set corner [check_corner]
    set folder [file join [file dirname [file normalize [env_path CHECK_OUT]]] flat-spef]
    file mkdir $folder
    set flat $folder/adapt_top_$corner.spef
    set inputs "$top_spef $lane_spef"
    set stale 1
    if {[file exists $flat] && [file exists $flat.inputs]} {
        set stream [open $flat.inputs]
        set recorded [string trim [read $stream]]
        close $stream
        set stale [expr {$recorded ne $inputs || [file mtime $flat] < [file mtime $top_spef] \
            || [file mtime $flat] < [file mtime $lane_spef]}]
    }
    if {$stale} {
        if {[catch {exec python3 scripts/checks/stitch_spef.py $top_spef $lane_spef {*}$lanes -o $flat.new} message]} {
            fail "stitch_spef.py: $message"
        }
        puts $message
        file rename -force $flat.new $flat
        set stream [open $flat.inputs w]
        puts $stream $inputs
        close $stream
    }
    return $flat
}

# The routed top with its eight lanes, linked flat, with the stitched SPEF
proc read_flat_design {lane_netlist top_netlist top_spef lane_spef} {
    set lanes [lane_instances $top_netlist]
    if {[llength $lanes] != 8} {
        fail "[llength $lanes] lane instances in $top_netlist, not 8"
    }
    set flat [flat_spef $lanes $top_spef $lane_spef]
    read_libraries
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design adapt_top
    puts "NOTE $::check: flat parasitics from $flat"
    read_spef $flat
    return $lanes
}

# Lane instances, as the top netlist names them. The linked network is read
# flat, so they are found in the file.
proc lane_instances {netlist} {
    set stream [open $netlist]
    set names [regexp -all -inline -line {^\s*adapt_lane\s+(\S+)\s*\(} [read $stream]]
    close $stream
    lsort -dictionary [lmap {line name} $names { set name }]
}

# Register and macro clock pins among the given ones, clock gates left out
proc clock_sinks {pins} {
    set registers {}
    set macros {}
    foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set physical [[ord::get_db] findMaster $master]
        if {$physical ne "NULL" && [$physical isBlock]} {
            lappend macros $pin
        } elseif {![string match ICG* $master]} {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

# Reference pin of a clock's port budgets in a flat session. Sign-off counts
# the top's budgets from the mean arrival at the top's own registers, where
# the lanes are views. Read flat, the lanes' registers would outweigh those
# six to one, and they are clocked 40 ps earlier, so top.sdc takes the
# register clock pin nearest the mean of the top's own registers instead.
# The first call measures every clock in one pass and keeps the references.
proc flat_port_reference {clock} {
    global flat_references
    if {![info exists flat_references]} {
        # The clocks are propagated here because the SDC asks for its
        # references before read_mode could do so.
        set_propagated_clock [all_clocks]
        set pins {}
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {![regexp {^u_lane\d+/} [get_full_name $pin]]} {
                lappend pins $pin
            }
        }
        set registers [lindex [clock_sinks $pins] 0]
        set by_name {}
        foreach pin $registers {
            dict set by_name [get_full_name $pin] $pin
        }

        set flat_references {}
        dict for {measured arrivals} [clock_arrivals_by_clock [check_corner] $registers] {
            set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
            set best ""
            foreach name [lsort [dict keys $arrivals]] {
                set time [dict get $arrivals $name]
                if {$best eq "" || abs($time - $mean) < $gap} {
                    set best $name
                    set gap [expr {abs($time - $mean)}]
                }
            }
            dict set flat_references $measured [list [dict get $by_name $best] $gap [dict size $arrivals]]
        }
    }

    if {![dict exists $flat_references $clock]} {
        fail "no register of the top's own is clocked by $clock"
    }
    lassign [dict get $flat_references $clock] pin gap count
    puts [format "NOTE %s: %s budgets from %s, %.1f ps from the mean of %d top registers" \
        $::check $clock [get_full_name $pin] $gap $count]
    list -clock $clock -reference_pin $pin
}

# Constraints read after the parasitics, with the tree built, so that port
# delays count from the mean arrival on these wires. Both reference procs
# (flat_port_reference and the one that lane.sdc sources) propagate every
# clock before they measure, so the clocks are only checked here.
proc read_mode {level mode} {
    global flat_references
    unset -nocomplain flat_references
    set ::clock_tree_built 1
    read_sdc constraints/$level/$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} {
            fail "[get_property $clock name] is still an ideal clock after constraints/$level/$mode.sdc"
        }
    }
}
