# Grid-only static drop of the top at virus power, from an estimated current map

set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/layout/adapt_top/ir_grid"}]
file mkdir $out

# Floorplan figures (um), as the top's floorplan stage sets them
set lane_width 170.64
set lane_height 51.84
set margin 4.32
set channel 8.64
set strip_height 21.6
set lane_pitch [expr {$lane_height + $channel}]
set die_width [expr {$lane_width + 2 * $margin}]
set die_height [expr {8 * $lane_height + 7 * $channel + $strip_height}]
set supply 0.7

# Sign-off's power of the routed lane at virus activity
set lane_mw 32.3

# A lane is its own abstract at sign-off's lane power, as in sign-off's top
# analysis, which takes the whole current where each M6 supply pin ends and at
# its middle. IR_LANE_MODEL=tiles cuts a lane into tiles instead, each drawing
# its share of the current map at one pair of the lane's M6 pins, which comes
# closer to the spread current of the real lane. Run this with sign-off's
# engine: the layout tool's solver spreads a block's current over all its vias
# and reads 0.34% less at the lanes.
set lane_model [expr {[info exists ::env(IR_LANE_MODEL)] ? $::env(IR_LANE_MODEL) : "abstract"}]
set tile_columns 20
set tile_rows 10
set tile_height [expr {$lane_height / $tile_rows}]
set tile_width [expr {$lane_width / $tile_columns}]

# Tile row r holds the lane's r-th pair of M6 pins, which stand every 5.4 um.
set lef [open $out/lane_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
for {set row 0} {$row < $tile_rows} {incr row} {
    puts $lef "MACRO lane_tile$row\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $lef [format "  SIZE %.3f BY %.3f ;" $tile_width $tile_height]
    set shift [expr {$row * (5.4 - $tile_height)}]
    foreach {pin use low} {VDD POWER 0.753 VSS GROUND 0.369} {
        puts $lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
        puts $lef [format "        RECT 0 %.3f %.3f %.3f ;" [expr {$low + $shift}] $tile_width \
            [expr {$low + $shift + 0.288}]]
        puts $lef "    END\n  END $pin"
    }
    puts $lef "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6} {
        puts $lef [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $tile_width $tile_height]
    }
    puts $lef "  END\nEND lane_tile$row"
}
puts $lef "END LIBRARY"
close $lef

# Virus current map of one lane: columns west to east as {width mW}. Bank
# columns alternate linear (2.0 mW) and product (3.0 mW) logic, and each
# holds a macro at 1.2 mW. The map is scaled to the lane's power.
set bank_width [expr {($lane_width - 28.0) / 8}]
set lane_columns [list 18.0 3.0]
foreach bank {0 4 1 5 2 6 3 7} {
    lappend lane_columns $bank_width [expr {($bank < 4 ? 2.0 : 3.0) + 1.2}]
}
lappend lane_columns 10.0 2.0
set map_mw 0.0
foreach {width mw} $lane_columns {
    set map_mw [expr {$map_mw + $mw}]
}

proc column_power {columns x0 x1} {
    set power 0.0
    set left 0.0
    foreach {width mw} $columns {
        set overlap [expr {min($x1, $left + $width) - max($x0, $left)}]
        if {$overlap > 0} {
            set power [expr {$power + $mw * $overlap / $width}]
        }
        set left [expr {$left + $width}]
    }
    return $power
}

# Loads of the top's own logic, as tap cells on its rows: the strip under the
# north edge (10.5 mW), port buffers beside the lanes (2.5 mW west, 1.5 mW
# east) and channel buffers (0.5 mW).
set loads {}
for {set x 2.0} {$x < $die_width - 2.0} {set x [expr {$x + 4.32}]} {
    for {set y [expr {$die_height - $strip_height + 1.0}]} {$y < $die_height - 1.0} {set y [expr {$y + 2.16}]} {
        lappend loads strip $x $y
    }
}
for {set lane 0} {$lane < 8} {incr lane} {
    set bottom [expr {(7 - $lane) * $lane_pitch}]
    for {set y [expr {$bottom + 1.0}]} {$y < $bottom + $lane_height} {set y [expr {$y + 2.16}]} {
        lappend loads west 1.5 $y east [expr {$die_width - 2.5}] $y
    }
    if {$lane > 0} {
        for {set x 2.0} {$x < $die_width - 2.0} {set x [expr {$x + 10.0}]} {
            lappend loads channel $x [expr {$bottom + $lane_height + 2.0}]
        }
    }
}
set region_mw {strip 10.5 west 2.5 east 1.5 channel 0.5}

# Netlist of lanes or tiles, and loads
set verilog [open $out/grid_model.v w]
puts $verilog "module grid_model ();"
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane_model eq "abstract"} {
        puts $verilog "  adapt_lane lane$lane ();"
        continue
    }
    for {set row 0} {$row < $tile_rows} {incr row} {
        for {set column 0} {$column < $tile_columns} {incr column} {
            puts $verilog "  lane_tile$row lane${lane}_r${row}_c${column} ();"
        }
    }
}
set count 0
foreach {region x y} $loads {
    puts $verilog "  TAPCELL_ASAP7_75t_R ${region}_load$count ();"
    dict incr region_count $region
    incr count
}
puts $verilog "endmodule"
close $verilog

source flow/common/lef.tcl
if {$lane_model eq "abstract"} {
    read_lef build/layout/adapt_lane/views/adapt_lane.lef
} else {
    read_lef $out/lane_tile.lef
}
# A typical library only sets the units, since every load is given its power.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog $out/grid_model.v
link_design grid_model

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source flow/common/rc.tcl

# Place lanes or tiles, and loads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_mw {}
for {set lane 0} {$lane < 8} {incr lane} {
    set bottom [expr {(7 - $lane) * $lane_pitch}]
    if {$lane_model eq "abstract"} {
        set inst [$block findInst lane$lane]
        $inst setLocation [expr {round($margin * $dbu)}] [expr {round($bottom * $dbu)}]
        $inst setPlacementStatus FIRM
        dict set tile_mw lane$lane $lane_mw
        continue
    }
    for {set row 0} {$row < $tile_rows} {incr row} {
        for {set column 0} {$column < $tile_columns} {incr column} {
            set inst [$block findInst lane${lane}_r${row}_c${column}]
            set x [expr {$column * $tile_width}]
            set y [expr {$bottom + $row * $tile_height}]
            $inst setLocation [expr {round(($margin + $x) * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            set mw [expr {[column_power $lane_columns $x [expr {$x + $tile_width}]] * $lane_mw / $map_mw / $tile_rows}]
            dict set tile_mw [$inst getName] $mw
        }
    }
}
# Rows keep clear of the lanes as in the floorplan. The margins' rows on the
# die's south edge go as well: their rails would get no via stack at the die
# edge, and the drop analysis refuses an open shape.
cut_rows -halo_width_x 0.432 -halo_width_y 0.27
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == 0} {
        odb::dbRow_destroy $row
    }
}

set site_width 0.054
set row_height 0.27
set count 0
foreach {region x y} $loads {
    set inst [$block findInst ${region}_load$count]
    set row_index [expr {int($y / $row_height)}]
    set orient [expr {$row_index % 2 ? "MX" : "R0"}]
    $inst setOrient $orient
    $inst setLocation [expr {round(int($x / $site_width) * $site_width * $dbu)}] \
        [expr {round($row_index * $row_height * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set tile_mw [$inst getName] [expr {[dict get $region_mw $region] / [dict get $region_count $region]}]
    incr count
}

set grid_only 1
source flow/adapt_top/pdn.tcl

# Current map
set map [open $out/current_map.csv w]
puts $map "instance,x_um,y_um,mw"
set total 0.0
dict for {name mw} $tile_mw {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
    puts $map [format "%s,%.2f,%.2f,%.5f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $mw]
    set total [expr {$total + $mw}]
}
close $map
puts [format "Current map: %d loads, %.1f mW" [dict size $tile_mw] $total]

# Bumps on a 50 um checkerboard, each a 16 um pad over the M9 straps. Sign-off
# takes a bump as points every 4 um along each M9 strap of its net inside the
# pad (flow/adapt_top/bumps.py), and so do we, as 2 um squares: the M9 between
# the points adds to the drop, and a whole pad held at the supply reads about
# 0.3% less (IR_SOURCES=pads).
set sources [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "points"}]
set columns [expr {int($die_width / 50.0) + 1}]
set rows [expr {int($die_height / 50.0) + 1}]
set x_first [expr {($die_width - 50.0 * ($columns - 1)) / 2}]
set y_first [expr {($die_height - 50.0 * ($rows - 1)) / 2}]
set m9_straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                dict lappend m9_straps $net [list [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
                    [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
            }
        }
    }
}
set vsrc [dict create VDD [open $out/VDD.loc w] VSS [open $out/VSS.loc w]]
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$x_first + 50.0 * $i}]
        set y [expr {$y_first + 50.0 * $j}]
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set volts [expr {$net eq "VDD" ? $supply : 0}]
        if {$sources eq "pads"} {
            puts [dict get $vsrc $net] "$x,$y,16,$volts"
            continue
        }
        foreach strap [dict get $m9_straps $net] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > 8.0} {
                continue
            }
            for {set offset -6.0} {$offset < 8.0} {set offset [expr {$offset + 4.0}]} {
                if {$y + $offset >= $low && $y + $offset <= $high} {
                    puts [dict get $vsrc $net] [format "%.3f,%.3f,2,%s" $strap_x [expr {$y + $offset}] $volts]
                }
            }
        }
    }
}
dict for {net stream} $vsrc {
    close $stream
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/$net.loc -voltage_file $out/$net.voltage.csv
}
write_def $out/grid_model.def

# Worst drop by region, in mV and in percent of the supply
set summary [open $out/summary.txt w]
foreach net {VDD VSS} {
    set worst {}
    set stream [open $out/$net.voltage.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {[regexp {^lane(\d)} $name -> lane]} {
            set region lane$lane
        } else {
            regexp {^([a-z]+)_load} $name -> region
        }
        if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
            dict set worst $region [list $drop $x $y]
        }
    }
    close $stream
    dict for {region entry} $worst {
        lassign $entry drop x y
        set line [format "%s %-8s %6.2f mV %5.2f %% at (%s, %s)" $net $region [expr {$drop * 1e3}] \
            [expr {100 * $drop / $supply}] $x $y]
        puts $line
        puts $summary $line
    }
}
close $summary
