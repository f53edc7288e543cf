# Spare cells: the reserve for later metal-only changes
#
# Spares are inserted after global placement, in clusters at the points that
# a level's placement script gives, and legalized with the rest. A cluster
# holds the cells of one mix (see doc/floorplan.rst, spare cells), a tie cell
# for every 16 inputs, and nothing else:
#   - every gate input is tied low by the cluster's own TIELO cells;
#   - every output is left open;
#   - gates and tie cells are dont_touch, and so are the tie nets, so that no
#     repair resizes, buffers or removes them;
#   - flops are left free, since the tree builder stops on a dont_touch sink.
#     Their clock pin joins the level's ungated core clock before the tree is
#     built, so a later change connects only D and the output. D is tied low.
#     The kit's plain flop has no reset and no scan pins, so there is nothing
#     else to connect, and it is on no scan chain.
#
# Names: spare_cNN_KIND_I for a spare, spare_cNN_tie_I for a tie cell and
# spare_cNN_low_I for its net, NN being the cluster's number. The checks know
# spares by the prefix spare_.

# Centre of each unit's registers, in um. Every pattern is a regular
# expression on instance names whose first group names the unit, since only
# registers keep their hierarchical names after synthesis.
proc spare_unit_centres {patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sums {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName] -> unit]} {
                set box [$inst getBBox]
                if {![dict exists $sums $unit]} {
                    dict set sums $unit {0 0 0}
                }
                lassign [dict get $sums $unit] sx sy n
                dict set sums $unit [list [expr {$sx + [$box xMin]}] [expr {$sy + [$box yMin]}] [expr {$n + 1}]]
                break
            }
        }
    }
    set centres {}
    dict for {unit sum} $sums {
        lassign $sum sx sy n
        dict set centres $unit [list [expr {$sx / double($n) / $dbu}] [expr {$sy / double($n) / $dbu}]]
    }
    return $centres
}

# Insert the clusters.
#   points     list of {x y} cluster centres in um
#   patterns   units beside which clusters are denser (see spare_unit_centres);
#              the cluster nearest each unit's centre takes the dense mix
#   base dense mixes, each a list of {master count}
#   clock      name of the net that clocks the spare flops
# Returns a dict: clusters, dense, cells (spares), ties and report.
proc insert_spares {points patterns base dense clock} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
        error "spare flops: no clock net $clock"
    }
    set beside {}
    dict for {unit centre} [spare_unit_centres $patterns] {
        lassign $centre ux uy
        set nearest 0
        set best ""
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $ux) + abs([lindex $point 1] - $uy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        dict lappend beside $nearest $unit
    }
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
    set number 0
    set dense_count 0
    set cells 0
    set ties 0
    set report {}
    foreach point $points {
        lassign $point x y
        set cluster [format c%02d $number]
        set units [expr {[dict exists $beside $number] ? [dict get $beside $number] : {}}]
        set is_dense [expr {[llength $units] > 0}]
        set mix [expr {$is_dense ? $dense : $base}]
        incr dense_count $is_dense
        set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        # The spares, and the input pins that the tie cells take
        set inputs {}
        set kinds {}
        set gates {}
        foreach entry $mix {
            lassign $entry master_name count
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare mix: no master $master_name"
            }
            regexp {^([A-Z0-9]+)x} $master_name -> kind
            set kind [string tolower $kind]
            for {set i 0} {$i < $count} {incr i} {
                set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
                dict set kinds $kind [expr {$index + 1}]
                set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
                set flop [$master isSequential]
                foreach mterm [$master getMTerms] {
                    set iterm [$inst findITerm [$mterm getName]]
                    if {[$mterm getSigType] eq "CLOCK"} {
                        $iterm connect $clock_net
                    } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        lappend inputs $iterm
                    }
                }
                if {!$flop} {
                    lappend gates [$inst getName]
                }
                incr cells
            }
        }
        # Tie cells, one for every 16 inputs
        for {set first 0} {$first < [llength $inputs]} {incr first 16} {
            set index [expr {$first / 16}]
            set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$index]
            set net [odb::dbNet_create $block spare_${cluster}_low_$index]
            [$tie findITerm L] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + 15}]] {
                $iterm connect $net
            }
            $tie setLocation {*}$location
            $tie setPlacementStatus PLACED
            lappend gates [$tie getName]
            set_dont_touch [get_nets [$net getName]]
            incr ties
        }
        # dont_touch last, since a dont_touch instance takes no new connection
        set_dont_touch [get_cells $gates]
        lappend report [format "%s (%.2f, %.2f) um  %s  %d inputs tied  %s" $cluster $x $y \
            [expr {$is_dense ? "dense" : "base"}] [llength $inputs] [join $units " "]]
        incr number
    }
    global_connect
    return [dict create clusters $number dense $dense_count cells $cells ties $ties report $report]
}

# Write the clusters to a report file
proc report_spares {result file} {
    set stream [open $file w]
    puts $stream [format "clusters %d (dense %d), spares %d, tie cells %d" [dict get $result clusters] \
        [dict get $result dense] [dict get $result cells] [dict get $result ties]]
    foreach line [dict get $result report] {
        puts $stream $line
    }
    close $stream
}

# Point nearest to (x, y) on a row that is free of blocks, in um. Points on
# a macro or a lane move to the nearest row, so that the legalizer starts the
# cluster where it can stand.
proc spare_row_point {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [$inst getBBox]
        }
    }
    set best ""
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set cx [expr {min(max($px, [$box xMin]), [$box xMax] - 1)}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach b $blocks {
            if {$cx >= [$b xMin] && $cx <= [$b xMax] && $cy >= [$b yMin] && $cy <= [$b yMax]} {
                set covered 1
                break
            }
        }
        if {$covered} {
            continue
        }
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $cx $cy]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free row near ($x, $y) um"
    }
    return [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
}
