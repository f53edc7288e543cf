# Floorplan and scan targets of a placed partition, from its DEF and the flow's settings

set design $::env(DESIGN)
set reports $::env(REPORTS)
set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $name: $detail"
        incr passed
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

# Targets
# The lane is held to its start utilisation over the whole core. The top is
# held on its own cells over its own rows, which must leave room for the
# clock tree and repair, and its lanes may only be mirrored about the x axis,
# which keeps their pins on the top's tracks.
set chain_limit 1200
set pin_sides {smp_* west upd_* east * north}
set spare_reach 25.0
switch $design {
    adapt_lane {
        set utilisation_range {0.50 0.58}
        set halo_x 2.0
        set halo_y 1.0
        set legal_orients {R0 R180 MX MY}
        set chains {0 1 2 3}
    }
    adapt_top {
        set utilisation_range {0.0 0.65}
        set halo_x 0.432
        set halo_y 0.27
        set legal_orients {R0 MX}
        set chains {32 33 34 35 36 37}
        set lane_chains 4
        set channel_limit 10.0
        set margin_range {4.0 5.0}
        set lane_grid {0.432 8.64}
    }
    default {
        error "no floorplan targets for $design"
    }
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Flow settings against the locked routing limits
set limits [read_text signoff/$design.limits.toml]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer
regexp -line {set_routing_layers -signal (\w+)-(\w+)} [read_text flow/$design/place.tcl] -> bottom_layer flow_top
regexp -line {define_pdn_grid -name \w+ .*-pins (\w+)} [read_text flow/$design/pdn.tcl] -> flow_supply
foreach name {top_layer supply_layer flow_top flow_supply} {
    if {![info exists $name]} {
        judge settings 0 "$name not found in the limits or the flow scripts"
        set $name none
    }
}
judge routing_layers [expr {$flow_top eq $top_layer}] "signal layers up to $flow_top, limit $top_layer"
judge supply_layer [expr {$flow_supply eq $supply_layer}] "supply pins on $flow_supply, limit $supply_layer"

# Placement report: every line must be read
set summary $reports/place_summary.rpt
if {![file exists $summary]} {
    judge report 0 "$summary is missing"
} else {
    set unread 0
    foreach line [split [string trim [read_text $summary]] \n] {
        if {[regexp {^worst slack max (-?[\d.]+)$} $line -> wns]} {
        } elseif {[regexp {^tns max (-?[\d.]+)$} $line -> tns]} {
        } elseif {[regexp {^Design area ([\d.]+) um\^2 ([\d.]+)% utilization\.$} $line -> area reported]} {
        } else {
            judge report 0 "unread line in $summary: $line"
            incr unread
        }
    }
    if {!$unread} {
        judge report [expr {[info exists wns] && [info exists tns] && [info exists area]}] \
            "$summary read whole"
    }
}

source flow/common/lef.tcl
foreach lef [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilisation: cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$design eq "adapt_top"} {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
    }
    foreach macro $macros {
        set master [$macro getMaster]
        set cell_area [expr {$cell_area - [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set core_area $row_area
}
set utilisation [expr {$cell_area / $core_area}]
lassign $utilisation_range low high
judge utilisation [expr {$utilisation >= $low && $utilisation <= $high}] \
    [format "%.1f%% of %.0f um2, target %.0f%% to %.0f%%" [expr {100 * $utilisation}] $core_area \
        [expr {100 * $low}] [expr {100 * $high}]]

# Macros: orientation, inside the die, count
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[lsearch $legal_orients [$inst getOrient]] < 0 || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
}
judge macros [expr {[llength $bad] == 0 && [llength $macros] > 0}] \
    "[llength $macros] macros, outside [join $legal_orients /] or the die: [llength $bad] [lrange $bad 0 2]"

# Keep-outs: no cell in a macro's halo, and no M5 strap over its pin column
set intruders {}
set covered {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
    # The pin column lies on the west edge in R0 and MX, and on the east edge in R180 and MY.
    if {[$macro getOrient] in {R0 MX}} {
        set column [list [$box xMin] [expr {[$box xMin] + round(0.5 * $dbu)}]]
    } else {
        set column [list [expr {[$box xMax] - round(0.5 * $dbu)}] [$box xMax]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
                    continue
                }
                if {[$shape xMax] > [lindex $column 0] && [$shape xMin] < [lindex $column 1]
                    && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                    lappend covered [$macro getName]
                }
            }
        }
    }
}
set spare_intruders [lsearch -all -inline -glob $intruders spare_*]
judge keepout_cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within ${halo_x} x ${halo_y} um of a macro, [llength $spare_intruders] of them spares [lrange $intruders 0 2]"
if {$design eq "adapt_lane"} {
    judge keepout_pins [expr {[llength $covered] == 0}] "[llength $covered] M5 straps over a macro pin column"
}

# Lanes in the top: order north to south, channels, margins and the track grid
if {$design eq "adapt_top"} {
    set lanes {}
    foreach macro $macros {
        if {[regexp {^u_lane(\d)$} [$macro getName] -> lane]} {
            dict set lanes $lane $macro
        }
    }
    set order_ok [expr {[dict size $lanes] == 8}]
    set widest 0.0
    set previous {}
    foreach lane [lsort -integer [dict keys $lanes]] {
        set box [[dict get $lanes $lane] getBBox]
        if {$previous ne ""} {
            if {[$box yMax] > [$previous yMin]} {
                set order_ok 0
            }
            set widest [expr {max($widest, ([$previous yMin] - [$box yMax]) / $dbu)}]
        }
        set previous $box
    }
    judge lane_order $order_ok "[dict size $lanes] lanes, u_lane0 north to u_lane7 south"
    judge channels [expr {$order_ok && $widest <= $channel_limit}] \
        [format "widest channel %.2f um, limit %.1f um" $widest $channel_limit]

    lassign $margin_range least most
    lassign $lane_grid grid_x grid_y
    set off {}
    foreach macro $macros {
        set box [$macro getBBox]
        set west [expr {([$box xMin] - [$die xMin]) / $dbu}]
        set east [expr {([$die xMax] - [$box xMax]) / $dbu}]
        lassign [$macro getLocation] x y
        set on_grid [expr {abs($x / $dbu / $grid_x - round($x / $dbu / $grid_x)) < 1e-3
            && abs($y / $dbu / $grid_y - round($y / $dbu / $grid_y)) < 1e-3}]
        if {$west < $least || $west > $most || $east < $least || $east > $most || !$on_grid} {
            lappend off [format "%s west %.2f east %.2f at (%.3f, %.3f)" [$macro getName] $west $east \
                [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
    judge margins [expr {[llength $off] == 0}] \
        "[llength $off] lanes outside margins of $least to $most um or off the $grid_x x $grid_y um grid [lrange $off 0 1]"
}

# Spare clusters
# Every placed cell lies within reach of a cluster centre, the mean of the
# cluster's spares, so that a later metal-only change finds spares nearby.
# Fill and taps are left out, and so are the top's port margins, which hold
# only port buffers and taps.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} {
        lassign [centre_of $inst] x y
        if {![dict exists $clusters $cluster]} {
            dict set clusters $cluster {0.0 0.0 0}
        }
        lassign [dict get $clusters $cluster] sum_x sum_y count
        dict set clusters $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
}
set centres {}
dict for {cluster sums} $clusters {
    lassign $sums sum_x sum_y count
    lappend centres $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
set margins {}
if {$design eq "adapt_top"} {
    foreach macro $macros {
        set box [$macro getBBox]
        lappend margins [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]] \
            [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
}
set worst -1.0
set worst_cell ""
set beyond 0
set reached 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    lassign [centre_of $inst] x y
    set in_margin 0
    foreach margin $margins {
        lassign $margin x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set in_margin 1
            break
        }
    }
    if {$in_margin} {
        continue
    }
    set nearest ""
    foreach {cluster cx cy} $centres {
        set distance [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    incr reached
    if {$nearest eq ""} {
        continue
    }
    if {$nearest > $spare_reach} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [format "%s at (%.2f, %.2f) um from %s" [$inst getName] [expr {$x / $dbu}] \
            [expr {$y / $dbu}] $nearest_cluster]
    }
}
judge spare_clusters [expr {[dict size $clusters] > 0 && $beyond == 0}] \
    [expr {[dict size $clusters] == 0 ? "no spare cluster" : [format \
        "%d clusters, worst %.2f um (%s), %d of %d cells beyond %.0f um Manhattan" [dict size $clusters] \
        $worst $worst_cell $beyond $reached $spare_reach]}]

# Pins: side by prefix, layers within the limits, update slots north to south
proc side_of {box die} {
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set misplaced {}
set high_pins {}
set slot_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach {pattern expected} $pin_sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [side_of $box $die]
            if {$side ne $expected} {
                lappend misplaced "$name $side"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins $name
            }
            if {[regexp {^upd_valid\[(\d+)\]$} $name -> slot]} {
                dict set slot_y $slot [$box yMin]
            }
        }
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge [lrange $misplaced 0 2]"
judge pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer"
set order_ok [expr {[dict size $slot_y] > 0}]
set previous {}
foreach slot [lsort -integer [dict keys $slot_y]] {
    if {$previous ne "" && [dict get $slot_y $slot] >= $previous} {
        set order_ok 0
    }
    set previous [dict get $slot_y $slot]
}
judge update_order $order_ok "update slots 0 to [expr {[dict size $slot_y] - 1}] north to south"

# Cells that a chain or a port path may pass: buffers, delay cells and the
# test_mode gates on their A input
proc passes {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    return [expr {[regexp {^(BUF|HB)} $cell] || ([string match AND2* $cell] && [[$iterm getMTerm] getName] eq "A")}]
}

# The block pins that a top pin's net reaches, through such cells
proc reached_pins {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found $iterm
            } elseif {[$iterm isInputSignal] && [passes $iterm]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$iterm isOutputSignal]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [passes $input]} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Top: every sample and update pin faces the lane that it serves, within that
# lane's height, so the lanes' pins come in lane order north to south
if {$design eq "adapt_top"} {
    set astray {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match smp_* $name] && ![string match upd_* $name]} {
            continue
        }
        set pins [reached_pins [$bterm getNet]]
        set box [$bterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set lane_box [expr {[llength $pins] == 1 ? [[[lindex $pins 0] getInst] getBBox] : ""}]
        if {$lane_box eq "" || $y < [$lane_box yMin] || $y > [$lane_box yMax]} {
            lappend astray $name
        }
        incr counted
    }
    judge pin_facing [expr {[llength $astray] == 0 && $counted > 0}] \
        "[llength $astray] of $counted sample and update pins beside another lane or none [lrange $astray 0 2]"
}

# Supply wires within the supply layer limit
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level} {
                incr high_wires
            }
        }
    }
}
judge supply_wires [expr {$high_wires == 0}] "$high_wires supply shapes above $supply_layer"

# Scan chains, traced from each scan input through SI and QN to its scan output.
# Spare flops belong on no chain. A chain that reaches one on its SI, or ends
# on its D, fails, and the trace goes on through the spare.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops [$master isSequential]
    } elseif {[string match SDFH* [$master getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
set chain_faults {}
set spares_on_chains 0
foreach chain $chains {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set net [$port_in getNet]
    set length 0
    set passed_spares 0
    set ended 0
    while {$length + $passed_spares <= $scan_flops + $spare_flops} {
        if {[$port_out getNet] eq $net} {
            set ended 1
            break
        }
        # The next flop's scan input, directly or behind buffers that repair put in
        # or a test_mode gate
        set next ""
        set spare ""
        set spare_pin ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set nets [lassign $nets current]
            if {$current eq [$port_out getNet]} {
                set ended 1
                break
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] && $pin in {SI D}} {
                    set spare $inst
                    set spare_pin $pin
                    if {$pin eq "SI"} {
                        set next [$inst findITerm QN]
                    }
                } elseif {$pin eq "SI"} {
                    set next [$inst findITerm QN]
                } elseif {[passes $iterm]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$ended} {
            break
        }
        if {$spare ne "" && ($next eq "" || $spare_pin eq "SI")} {
            lappend chain_faults "chain $chain passes spare flop [$spare getName] after $length flops"
            incr spares_on_chains
            incr passed_spares
            set next [$spare findITerm QN]
        } elseif {$next eq ""} {
            break
        } else {
            incr length
        }
        set net [$next getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain stops after $length flops"
    }
    lappend lengths $length
    incr chained $length
}
judge scan_chains [expr {[llength $chain_faults] == 0}] "[llength $chains] chains, lengths $lengths [lrange $chain_faults 0 1]"
judge scan_cover [expr {$chained == $scan_flops && $scan_flops > 0 && $spares_on_chains == 0}] \
    "$chained of $scan_flops scan flops in chains, $spares_on_chains of $spare_flops spare flops on a chain"
set longest [tcl::mathfunc::max 0 {*}$lengths]
judge scan_length [expr {$longest <= $chain_limit}] "longest chain $longest, limit $chain_limit"

# Top: each lane's four chains run from their scan inputs to their scan outputs
if {$design eq "adapt_top"} {
    set broken {}
    for {set lane 0} {$lane < 8} {incr lane} {
        for {set chain 0} {$chain < $lane_chains} {incr chain} {
            set index [expr {$lane_chains * $lane + $chain}]
            set in_pins [lmap iterm [reached_pins [[$block findBTerm "scan_in\[$index\]"] getNet]] {
                expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
            set out_pins [lmap iterm [reached_pins [[$block findBTerm "scan_out\[$index\]"] getNet]] {
                expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
            if {$in_pins ne [list "u_lane$lane/scan_in\[$chain\]"] || $out_pins ne [list "u_lane$lane/scan_out\[$chain\]"]} {
                lappend broken "$index ($in_pins, $out_pins)"
            }
        }
    }
    judge lane_chains [expr {[llength $broken] == 0}] "[llength $broken] of 32 lane chains off their ports [lrange $broken 0 1]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
