# Top power grid. The grid-only drop analysis sets grid_only and brings its own design.

source flow/adapt_top/procs.tcl

if {![info exists grid_only]} {
    set stage_input floorplan
    source flow/adapt_top/setup.tcl
    source flow/common/save.tcl
}

# Strap width, spacing and pitch (um) per layer, from the grid-only drop
# analysis, which can try another set through TOP_STRAPS. M7's pitch is the
# nominal one, stretched over the lanes below.
set straps {
    M7 {0.544 0.096 5.4}
    M8 {2.0 1.0 6.4}
    M9 {4.0 1.0 10.0}
}
if {[info exists ::env(TOP_STRAPS)]} {
    set straps $::env(TOP_STRAPS)
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own rows
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs over the lanes
# The drop analysis draws each lane's current where its M6 supply pins end
# and at their middle, and 0.3% of the drop at a lane lay in those pins on the
# way to the nearest M7 via. So the pitch is stretched to put a pair just
# inside both lane edges and one over the middle, with as many pairs as the
# nominal pitch gives. Each margin gets a pair of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
lassign [lmap edge [lane_edges] {expr {$edge / double($dbu)}}] lane_west lane_east
lassign [dict get $straps M7] width spacing pitch
set pair [expr {2 * $width + $spacing}]
set inset 0.048
set span [expr {$lane_east - $lane_west - 2 * $inset - $pair}]
set intervals [expr {int(ceil($span / $pitch))}]
set m7_pitch [expr {floor(1000 * $span / $intervals) / 1000.0}]
add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $m7_pitch \
    -offset [expr {$lane_west + $inset + $width / 2}] -number_of_straps [expr {$intervals + 1}]
foreach edge [list 0.0 $lane_east] room [list $lane_west [expr {$die_width - $lane_east}]] {
    add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch \
        -offset [expr {$edge + ($room - $pair) / 2 + $width / 2}] -number_of_straps 1
}
puts [format "M7 pairs over the lanes: %d at %.3f um" [expr {$intervals + 1}] $m7_pitch]

# M8 and M9 mesh
# The M9 pitch divides the bump pitch and every pair is centred on a bump
# column, so each bump lands on the same straps of its net.
lassign [dict get $straps M8] width spacing pitch
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4.0}]
lassign [dict get $straps M9] width spacing pitch
set bump_pitch 50.0
set bump_x [expr {($die_width - $bump_pitch * int($die_width / $bump_pitch)) / 2}]
set first_pair [expr {fmod($bump_x, $pitch)}]
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$first_pair - ($width + $spacing) / 2}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches than the defaults, which break the via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes, joined at their M6 supply pins
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $lane_masters [$master getName]] < 0} {
        lappend lane_masters [$master getName]
    }
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_masters -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

if {[info exists grid_only]} {
    return
}

# Every lane's supply pins must be joined to the top's straps, since a lane
# pin without a via stays off the grid without an error.
set block [ord::get_db_block]
set unjoined {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach net {VDD VSS} {
        set iterm [$inst findITerm $net]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend unjoined "[$inst getName]/$net"
        }
    }
}
if {[llength $unjoined]} {
    error "lane supply pins on no net: $unjoined"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# North pins clear of the grid
# The pins were placed before the grid, and some stood on an M5 or M7 strap or
# beside a strap's via stack at the die's north edge, where the router could
# not reach them without a short. Each such pin moves along the edge, a track
# at a time, to the nearest place that keeps 0.2 um from every supply shape and
# a free track from every other pin of its layer in the top 1.2 um of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {[$die yMax] - round(1.2 * $dbu)}]
set clearance [expr {round(0.2 * $dbu)}]
set obstacles [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox yMax] < $band} {
                continue
            }
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            foreach layer $layers {
                dict lappend obstacles $layer [list [$sbox xMin] [$sbox xMax]]
            }
        }
    }
}
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                lappend north_pins [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin]]
            }
        }
    }
}
set taken [dict create]
proc pin_free {layer x1 x2 taken_only} {
    global obstacles taken clearance
    set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitchX]
    if {!$taken_only && [dict exists $obstacles $layer]} {
        foreach span [dict get $obstacles $layer] {
            lassign $span low high
            if {$x2 + $clearance > $low && $x1 - $clearance < $high} {
                return 0
            }
        }
    }
    if {[dict exists $taken $layer]} {
        foreach span [dict get $taken $layer] {
            lassign $span low high
            if {$x2 + $pitch > $low && $x1 - $pitch < $high} {
                return 0
            }
        }
    }
    return 1
}
set moved 0
set farthest 0
foreach pin $north_pins {
    lassign $pin bterm layer x1 x2 y1
    set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitchX]
    set shift ""
    for {set step 0} {$step < 400} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
        if {$x1 + $offset < [$die xMin] + 2 * $pitch || $x2 + $offset > [$die xMax] - 2 * $pitch} {
            continue
        }
        if {[pin_free $layer [expr {$x1 + $offset}] [expr {$x2 + $offset}] 0]} {
            set shift $offset
            break
        }
    }
    if {$shift eq ""} {
        error "no place clear of the grid for [$bterm getName]"
    }
    dict lappend taken $layer [list [expr {$x1 + $shift}] [expr {$x2 + $shift}]]
    if {$shift != 0} {
        place_pin -pin_name [$bterm getName] -layer $layer \
            -location [list [expr {($x1 + $x2 + 2 * $shift) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
            -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {([$die yMax] - $y1) / double($dbu)}]]
        incr moved
        set farthest [expr {max($farthest, abs($shift))}]
    }
}
puts [format "North pins moved clear of the grid: %d of %d, the farthest by %.3f um" $moved [llength $north_pins] \
    [expr {$farthest / double($dbu)}]]

save_stage $out pdn
