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
    set code [catch {uplevel 1 $body} result options]
    foreach object $objects state $kept {
        $object setDoNotTouch $state
    }
    return -options $options $result
}
