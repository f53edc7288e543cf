# Procedures of the top's stages

# Lane outlines, u_lane0 first
proc lane_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend boxes [[$block findInst u_lane$lane] getBBox]
    }
    return $boxes
}

# West and east edges of the lane column in database units, from every block
# instance, so that the grid-only drop model with its own lane stand-ins
# finds them too
proc lane_edges {} {
    set block [ord::get_db_block]
    set west [[$block getDieArea] xMax]
    set east [[$block getDieArea] xMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set west [expr {min($west, [[$inst getBBox] xMin])}]
            set east [expr {max($east, [[$inst getBBox] xMax])}]
        }
    }
    return [list $west $east]
}

# Band of a height in database units. Band k runs from the bottom of lane k
# to the bottom of lane k-1, and the strip is band 0.
proc band_of {y} {
    set lanes [lane_boxes]
    for {set lane 0} {$lane < 8} {incr lane} {
        if {$y >= [[lindex $lanes $lane] yMin]} {
            return $lane
        }
    }
    return 7
}

# Entries of a report that the router writes only when it has some:
# overflowing gcell edges or routing violations
proc report_count {report pattern} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all $pattern [read $file]]
    close $file
    return $count
}

# The router adds an incremental route's markers to those that the database
# already holds, from this session or an earlier stage, and writes them all to
# the new report. So the old ones go first.
proc clear_route_markers {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

proc overflow_count {report} {
    report_count $report {bbox = }
}

proc violation_count {report} {
    report_count $report {violation type:}
}

# Detailed route, called again while each call still lowers the count, up to
# calls times. The router ends a call on its own once its count stops falling,
# and a further call goes on from the wires it left. Returns the violations
# that the last call left.
proc route_details {report calls} {
    set violations ""
    for {set call 1} {$call <= $calls} {incr call} {
        file delete $report
        detailed_route -output_drc $report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
        set count [violation_count $report]
        puts "Detailed route call $call: $count violations"
        if {$count == 0 || ($violations ne "" && $count >= $violations)} {
            return $count
        }
        set violations $count
    }
    return $violations
}

# Runs body in the caller's scope with dont_touch lifted from the given
# instances and nets, and sets each back as it was afterwards.
proc with_touch {objects body} {
    set kept {}
    foreach object $objects {
        lappend kept [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    catch {uplevel 1 $body} result options
    foreach object $objects state $kept {
        $object setDoNotTouch $state
    }
    return -options $options $result
}

# Constraints of another mode in place of the current ones. read_sdc adds to
# what is already set, so every clock goes first, and with it the port delays
# and exceptions that name it, and so does every case value on the inputs and
# on the lanes' pins.
proc read_mode_constraints {sdc} {
    unset_case_analysis [all_inputs]
    unset_case_analysis [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            delete_generated_clock $clock
        }
    }
    foreach clock [all_clocks] {
        delete_clock $clock
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
