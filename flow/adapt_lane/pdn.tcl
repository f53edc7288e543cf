# Lane power grid

set stage_input floorplan
source flow/adapt_lane/setup.tcl
source flow/common/save.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the M6 supply pins that the top's M7 straps land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# West column straps
# The sample register and the error unit draw the lane's densest current, and
# the clock buffers among them read the lane's worst drop, most of it on the
# rails between two straps. Three more pairs halve the M5 pitch over the west
# column only.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0 -number_of_straps 3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Upright macros have horizontal M4 stripes, so M5 straps of their own cross
# them. The grid starts 1.5 um east of the pin edge, so no M5 strap covers
# the pins, which can only be reached from M5. The core straps keep 2 um off
# the pin edge, the whole keep-out, so the pin column has none.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} -halo {2.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Row-end straps
# Rows stop 2 um from every macro, and the regular straps can leave up to
# 5 um of bare rail at such an end, where the tree builder puts the macros'
# clock buffers. A rail of 0.018 um M1 and M2 has about 28 ohm/um, so one
# BUFx24 there dropped 6 mV on the rail alone. Each end gets its own pair of
# straps over its last 0.35 um, unless a regular pair already stands there,
# with the same via stacks as the grid's. The pair stops at the last M6
# straps, clear of the north pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] xMax]

proc grid_via {block bottom top} {
    foreach via [$block getVias] {
        if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
            return $via
        }
    }
    error "the grid has no $bottom to $top via"
}
set rail_stack [list [grid_via $block M2 M3] [grid_via $block M3 M4] [grid_via $block M4 M5]]
set strap_via [grid_via $block M5 M6]

# The two lower vias have M3 pads of different shapes, and M3 takes only
# rectangles, so each stack also gets one M3 pad around both. The router adds
# the same pads to the grid's own stacks.
set pad {}
foreach via [lrange $rail_stack 0 1] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M3"} {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$pad eq ""} {
                set pad $corners
            } else {
                lassign $pad x1 y1 x2 y2
                set pad [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
            }
        }
    }
}
lassign $pad pad_x1 pad_y1 pad_x2 pad_y2

# Rails, M5 straps and M6 straps of both nets as {net x1 y1 x2 y2}
set shapes [dict create M2 {} M5 {} M6 {}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[dict exists $shapes $layer]} {
                dict lappend shapes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Row ends beside macros: rails that start east of one (+1) or stop west of one (-1)
set row_ends [dict create]
foreach rail [dict get $shapes M2] {
    lassign $rail name x1 y1 x2 y2
    if {$x1 > 0} {
        dict lappend row_ends [list $x1 1] $rail
    }
    if {$x2 < $die_width} {
        dict lappend row_ends [list $x2 -1] $rail
    }
}

set half_width [expr {round(0.06 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set added 0
set corner_blockages 0
dict for {end rails} $row_ends {
    lassign $end end_x direction
    set centers [dict create VDD [expr {$end_x + $direction * round(0.09 * $dbu)}] \
        VSS [expr {$end_x + $direction * round(0.282 * $dbu)}]]
    set pair_x1 [expr {min([dict get $centers VDD], [dict get $centers VSS]) - $half_width - $clearance}]
    set pair_x2 [expr {max([dict get $centers VDD], [dict get $centers VSS]) + $half_width + $clearance}]
    set rail_y1 [tcl::mathfunc::min {*}[lmap rail $rails {lindex $rail 2}]]
    set rail_y2 [tcl::mathfunc::max {*}[lmap rail $rails {lindex $rail 4}]]
    set taken 0
    foreach strap [dict get $shapes M5] {
        lassign $strap - x1 y1 x2 y2
        if {$x2 > $pair_x1 && $x1 < $pair_x2 && $y2 > $rail_y1 && $y1 < $rail_y2} {
            set taken 1
        }
    }
    if {$taken} {
        continue
    }
    set covered_y1 $rail_y1
    set covered_y2 $rail_y2
    foreach name {VDD VSS} {
        set x [dict get $centers $name]
        set swire [lindex [[$block findNet $name] getSWires] 0]
        set crossings [lmap strap [dict get $shapes M6] {
            lassign $strap net x1 y1 x2 y2
            if {$net ne $name || $x1 > $x - $half_width || $x2 < $x + $half_width} continue
            list $y1 $y2
        }]
        set strap_y1 [tcl::mathfunc::max $rail_y1 [tcl::mathfunc::min {*}[lmap c $crossings {lindex $c 0}]]]
        set strap_y2 [tcl::mathfunc::min $rail_y2 [tcl::mathfunc::max {*}[lmap c $crossings {lindex $c 1}]]]
        set covered_y1 [expr {max($covered_y1, $strap_y1)}]
        set covered_y2 [expr {min($covered_y2, $strap_y2)}]
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] [expr {$x - $half_width}] $strap_y1 \
            [expr {$x + $half_width}] $strap_y2 STRIPE
        foreach crossing $crossings {
            lassign $crossing y1 y2
            if {$y1 >= $strap_y1 && $y2 <= $strap_y2} {
                odb::dbSBox_create $swire $strap_via $x [expr {($y1 + $y2) / 2}] STRIPE
            }
        }
        foreach rail $rails {
            lassign $rail net x1 y1 x2 y2
            set y [expr {($y1 + $y2) / 2}]
            if {$net eq $name && $y >= $strap_y1 && $y <= $strap_y2} {
                foreach via $rail_stack {
                    odb::dbSBox_create $swire $via $x $y STRIPE
                }
                odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] [expr {$x + $pad_x1}] \
                    [expr {$y + $pad_y1}] [expr {$x + $pad_x2}] [expr {$y + $pad_y2}] STRIPE
            }
        }
    }
    incr added

    # The rows that the pair can't reach, below its first or above its last
    # M6 strap, keep their last 2 um free of cells. A leaf clock buffer above
    # the last strap beside a north macro, 4.7 um of rail from the nearest
    # strap, dropped 0.88% on VSS.
    set end_x2 [expr {$end_x - $direction * round(2.0 * $dbu)}]
    foreach {low high} [list $rail_y1 $covered_y1 $covered_y2 $rail_y2] {
        if {$high - $low > round(0.27 * $dbu)} {
            odb::dbBlockage_create $block [expr {min($end_x, $end_x2)}] $low [expr {max($end_x, $end_x2)}] $high
            incr corner_blockages
        }
    }
}
puts "row-end strap pairs: $added of [dict size $row_ends] row ends, $corner_blockages corner blockages"

save_stage $out pdn
