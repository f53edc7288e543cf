# Lane ECO on release 1.2's routed database: the changed cones of the patched
# RTL replace the old ones, and only their nets are routed again

set ::clock_tree_built 1
set stage_input final
source flow/adapt_lane/setup.tcl
source flow/common/save.tcl
source flow/common/fill.tcl

set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
set db [ord::get_db]
set block [ord::get_db_block]

# Cells before the ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Patch
# One line a gate of the new netlist's changed cones, and one a changed sink,
# from eco_cone.py.
set gates {}
set sinks {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        gate { lappend gates [lrange $line 1 end] }
        sink { lappend sinks [lrange $line 1 end] }
    }
}
close $file
puts "Patch: [llength $gates] gates, [llength $sinks] sinks"

# Old cones
# Each changed sink is cut from its old driver, and every gate that is then
# left without a load goes, back to the registers, macros and ports.
proc sink_iterm {sink} {
    lassign $sink kind name pin
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "sink $name is not in the database"
    }
    return [$inst findITerm $pin]
}

proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

set loose {}
set touched [dict create]
foreach sink $sinks {
    set iterm [sink_iterm [lindex $sink 0]]
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        lappend loose [$net getName]
        dict set touched [$net getName] 1
    }
}

set removed {}
while {[llength $loose]} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL" || [has_load $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![removable $driver]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            $iterm disconnect
            lappend loose [$input getName]
            dict set touched [$input getName] 1
        }
    }
    set box [$driver getBBox]
    lappend removed [list [$driver getName] [[$driver getMaster] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set file [open $reports/eco_removed.rpt w]
foreach gate $removed {
    puts $file [join $gate]
}
close $file
puts "Old cones: [llength $removed] gates without a load removed"

# New cones
# Nets inside a cone are new. Boundary nets are the database's own: a
# register's or macro's output, a port behind its input buffer, or a tie.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

set tie_nets [dict create]
proc boundary_net {reference} {
    global block db tie_nets
    lassign $reference kind name pin
    switch -- $kind {
        net {
            set net [$block findNet eco_$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_$name]
            }
            return $net
        }
        pin {
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[string map {/ _} $name]_$pin]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [port_net $name]
        }
        tie {
            if {![dict exists $tie_nets $name]} {
                set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                set inst [odb::dbInst_create $block [$db findMaster $master] eco_tie$name]
                set net [odb::dbNet_create $block eco_tie${name}_net]
                [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
                dict set tie_nets $name $net
                lappend ::added $inst
            }
            return [dict get $tie_nets $name]
        }
    }
}

set added {}
foreach gate $gates {
    lassign $gate name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [boundary_net $reference]
    }
    lappend added $inst
}
foreach sink $sinks {
    lassign $sink target reference
    [sink_iterm $target] connect [boundary_net $reference]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "New cones: [llength $added] cells added"

# Room for the new cones
# The old cones' cells freed their sites, and the row fill covers the rest of
# the free sites. The plan counts both inside the box of the old cones.
proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set cone_box {}
foreach gate $removed {
    lassign $gate name master x1 y1 x2 y2
    if {$cone_box eq ""} {
        set cone_box [list $x1 $y1 $x2 $y2]
    } else {
        lassign $cone_box bx1 by1 bx2 by2
        set cone_box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
}
remove_fillers

set occupied 0.0
lassign $cone_box bx1 by1 bx2 by2
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x1 [expr {max($bx1, [$box xMin])}]
    set y1 [expr {max($by1, [$box yMin])}]
    set x2 [expr {min($bx2, [$box xMax])}]
    set y2 [expr {min($by2, [$box yMax])}]
    if {$x2 > $x1 && $y2 > $y1 && [lsearch -exact $added $inst] < 0} {
        set occupied [expr {$occupied + [micron [expr {$x2 - $x1}]] * [micron [expr {$y2 - $y1}]]}]
    }
}
set box_area [expr {[micron [expr {$bx2 - $bx1}]] * [micron [expr {$by2 - $by1}]]}]
set new_area 0.0
foreach inst $added {
    set master [$inst getMaster]
    set new_area [expr {$new_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
set removed_area 0.0
foreach gate $removed {
    lassign $gate name master x1 y1 x2 y2
    set removed_area [expr {$removed_area + [micron [expr {$x2 - $x1}]] * [micron [expr {$y2 - $y1}]]}]
}
set plan [open $reports/eco_plan.rpt w]
puts $plan [format "old cones' box: x %.2f to %.2f um, y %.2f to %.2f um, %.1f um2" \
    [micron $bx1] [micron $bx2] [micron $by1] [micron $by2] $box_area]
puts $plan [format "cells left in the box: %.1f um2, free: %.1f um2 (%.0f%%)" \
    $occupied [expr {$box_area - $occupied}] [expr {100.0 * ($box_area - $occupied) / $box_area}]]
puts $plan [format "old cones: %d cells, %.1f um2; new cones: %d cells, %.1f um2" \
    [llength $removed] $removed_area [llength $added] $new_area]
close $plan
puts [exec cat $reports/eco_plan.rpt]

# Placement of the new cells
# Each new cell starts at the mean of the placed pins on its nets, the cells
# that only meet other new cells after their neighbours, and the legalizer
# then moves the new cells alone into free sites.
proc pin_centre {inst placed} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
                lassign [dict get $placed $neighbour] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        set box [$inst getBBox]
        dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set waiting $added
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set next {}
    set found [dict create]
    foreach inst $waiting {
        set centre [pin_centre $inst $placed]
        if {$centre eq ""} {
            lappend next $inst
        } else {
            dict set found $inst $centre
        }
    }
    dict for {inst centre} $found {
        dict set placed $inst $centre
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}
foreach inst $waiting {
    $inst setLocation [expr {($bx1 + $bx2) / 2}] [expr {($by1 + $by2) / 2}]
    $inst setPlacementStatus PLACED
}

# Release 1.2 cells off their place, which the frozen layout check counts
proc moved_count {step} {
    global before block
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![string match FILLER* $name]
                && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "Release 1.2 cells moved after $step: $moved"
}

# Release 1.2 cells are locked from here to the route, so that the legalizer
# and the repair move only new cells.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
detailed_placement
moved_count placement
check_placement -verbose

# Repair of the new cones
# Only new cells may change. The cells of release 1.2 are held, so that none
# of them moves or changes its size, and the repair moves no cell and leaves
# the clock tree as it is.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/eco_summary.rpt
report_worst_slack -min -digits 3 >> $reports/eco_summary.rpt
repair_design
moved_count repair_design
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_last_gasp
moved_count setup_repair
repair_timing -hold -hold_margin 10 -skip_cell_moves
moved_count hold_repair
detailed_placement
moved_count legalization
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max -digits 3 >> $reports/eco_summary.rpt
report_worst_slack -min -digits 3 >> $reports/eco_summary.rpt
report_checks -path_delay max -through [get_pins -hierarchical eco_*] -group_path_count 5 \
    -format full_clock_expanded -digits 3 > $reports/eco_paths.rpt

# Nets of every new, resized or moved cell, and those that lost a pin, are routed again.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO cells new, resized or moved: $changed; nets routed again: $rerouted"
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete $reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
if {[file exists $reports/eco_congestion.rpt]} {
    set file [open $reports/eco_congestion.rpt]
    set overflow [regexp -all {bbox = } [read $file]]
    close $file
    if {$overflow} {
        error "global route after the ECO left $overflow overflowing gcell edges"
    }
}

# Fill and detailed route, as in the route stage
fill_rows
file delete $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set violations [regexp -all {violation type:} [read $file]]
    close $file
    if {$violations} {
        save_stage $out eco_unclean
        error "$violations routing violations in eco_drc.rpt"
    }
}
check_antennas -report_file $reports/eco_antennas.rpt

# Saved under the route stage's name, so that the lane's final and view
# stages take it as they take a routed lane.
save_stage $out route
