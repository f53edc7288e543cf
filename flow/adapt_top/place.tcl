# Top placement: global placement, repair, scan stitching and detailed placement

set stage_input pdn
source flow/adapt_top/setup.tcl
source flow/common/save.tcl
source flow/common/scan.tcl
source flow/adapt_top/procs.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Supplies
# Every instance must have both supply pins on the grid's nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set loose 0
foreach inst [$block getInsts] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Margins
# The margins beside the lanes hold the port buffers alone. Left open, they
# took statistics logic and repair buffers, whose north-south wires crossed the
# sample and update nets at the lanes' edges, and global routing overflowed
# there at every lane. An exclusive region over the margins keeps every other
# cell out, and the port buffers and taps already standing there are its members.
set die [$block getDieArea]
set region [odb::dbRegion_create $block port_margins]
$region setRegionType EXCLUSIVE
set margins {}
foreach box [lane_boxes] {
    lappend margins [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]] \
        [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
}
lassign [lane_edges] margin_west margin_east
foreach margin $margins {
    odb::dbBox_create $region {*}$margin
}
set group [odb::dbGroup_create $region port_margins]
set members 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    foreach margin $margins {
        lassign $margin x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            $group addInst $inst
            incr members
            break
        }
    }
}
puts "Margin region members: $members"

# Pin keep-outs
# The lower half of each channel over the lane's north signal pins carries no
# cells. Every wire to those pins drops from M7 to M5 and fans out on M4 and
# M6 there, and the repeaters of the long north-south nets piled up against a
# keep-out of eight rows, with their via stacks over that fan-out (run
# record: the top's route at its cause). A hard placement blockage keeps
# legalization out too, so repair and hold buffers stay clear as well.
set keepout_height 4.32
set keepouts 0
set row_height [expr {round(0.27 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set lane_box [$inst getBBox]
    set west ""
    set east ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box yMax] < [$lane_box yMax]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "core_clk"} {
            continue
        }
        set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
        set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
    }
    if {$west eq ""} {
        error "[$inst getName] has no north signal pins"
    }
    set x1 [expr {max([$die xMin], $west - round(2.0 * $dbu))}]
    set x2 [expr {min([$die xMax], $east + round(2.0 * $dbu))}]
    set y1 [$lane_box yMax]
    set y2 [expr {$y1 + round($keepout_height * $dbu)}]
    # The blockage is cut round the taps and end caps standing there, which
    # no placement blockage may cover.
    set fixed {}
    foreach other [$block getInsts] {
        set box [$other getBBox]
        if {![[$other getMaster] isBlock] && [$other isFixed] && [$box xMax] > $x1 && [$box xMin] < $x2
            && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    for {set row $y1} {$row < $y2} {incr row $row_height} {
        set spans [list [list $x1 $x2]]
        foreach box $fixed {
            lassign $box fx1 fy1 fx2 fy2
            if {$fy2 <= $row || $fy1 >= $row + $row_height} {
                continue
            }
            set cut {}
            foreach span $spans {
                lassign $span low high
                if {$fx2 <= $low || $fx1 >= $high} {
                    lappend cut $span
                    continue
                }
                if {$fx1 > $low} {
                    lappend cut [list $low $fx1]
                }
                if {$fx2 < $high} {
                    lappend cut [list $fx2 $high]
                }
            }
            set spans $cut
        }
        foreach span $spans {
            odb::dbBlockage_create $block [lindex $span 0] $row [lindex $span 1] [expr {$row + $row_height}]
        }
    }
    puts [format "Pin keep-out over %s: (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    incr keepouts
}
puts "Pin keep-outs: $keepouts"

# The statistics blocks, the register file and the control blocks are left
# free. Held in regions of their own, in the channels or the strip, they
# lengthened the AXI read and BIST status paths by up to 290 ps (see the top's
# routing record).
set lanes [lane_boxes]

# Global placement
# The port buffers stay fixed beside their pins until legalization.
global_placement -timing_driven -routability_driven -density 0.65

# Repair
# The functional constraints hold scan_en and test_mode at 0, and repair
# leaves constant nets alone. We lift that for repair, so that both nets are
# repaired against the shift-mode limits.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The top's registers spread over the whole height of the die, and the AXI
# read and statistics paths cross it, so timing is repaired here already.
# Pins are not swapped, which keeps the logic provable against the RTL.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Scan chains
# Six chains of the top's own flops on scan ports 32 to 37, stitched by
# location after repair as in the lane. Ports 0 to 31 carry the lanes' four
# chains each, and each lane's scan outputs now drive the top's ports.
# Every scan input and output is gated by test_mode, so that in functional and
# BIST modes no path runs between the north pins and a lane up to 480 um away.
proc port_buffer_output {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "$port has no port buffer"
}
set test_mode [port_buffer_output test_mode]

scan_stitch scan_in scan_out 6 32 $test_mode
for {set lane 0} {$lane < 8} {incr lane} {
    set inst [$block findInst u_lane$lane]
    for {set chain 0} {$chain < 4} {incr chain} {
        set index [expr {4 * $lane + $chain}]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        scan_drive_output [$block findBTerm "scan_out\[$index\]"] $net $index $test_mode
    }
}

# The top's scan inputs read nothing until the chains are stitched, so their
# port buffers come now.
for {set index 32} {$index < 38} {incr index} {
    insert_buffer -net "scan_in\[$index\]" -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_in_buffer$index -net_name scan_in_net$index
}

# Scan input gates, each placed at the pin that it feeds
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
for {set index 0} {$index < 38} {incr index} {
    set net [port_buffer_output "scan_in\[$index\]"]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set gate [odb::dbInst_create $block $and_master scan_in_gate$index]
    set gated [odb::dbNet_create $block scan_in_gated$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $gated
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    set box [[lindex $loads 0] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
}

# The new scan port buffers and output gates start at their pins and are
# legalized from there.
set scan_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|AND2)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            set box [$bterm getBBox]
            $inst setLocation [$box xMin] [expr {[$box yMin] - round(0.6 * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend scan_buffers [$inst getName]
        }
    }
}
puts "Scan port buffers: [llength $scan_buffers]"
global_connect

# Test control trees
# Repair left the nets behind the scan_en and test_mode port buffers
# unbuffered (242 fF on scan_en), even with the case analysis and the buffers'
# dont_touch lifted. Each gets a chain of buffers down the die instead, one in
# the strip and one in each channel that has loads, and every load joins the
# buffer of its own band.
set tree_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc build_test_tree {port} {
    global block tree_master lanes dbu keepout_height
    set source ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match ${port}_port_buffer* [[$iterm getInst] getName]]} {
            set source [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$source eq ""} {
        error "$port has no port buffer"
    }
    set loads [dict create]
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            dict lappend loads [band_of [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
        }
    }
    set driver_net $source
    for {set band 0} {$band < 8} {incr band} {
        if {![dict exists $loads $band]} {
            continue
        }
        set members [dict get $loads $band]
        set x 0
        foreach iterm $members {
            set box [$iterm getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {[[lindex $lanes $band] yMax] + round($keepout_height * $dbu)}]
        set buffer [odb::dbInst_create $block $tree_master ${port}_tree$band]
        set net [odb::dbNet_create $block ${port}_band$band]
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "$port band $band: [llength $members] loads"
        set driver_net $net
    }
}
build_test_tree scan_en
build_test_tree test_mode
global_connect

# Repair again for the loads that the chains and gates added
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Spare cells (doc/floorplan.rst, spare cells): one row of clusters along
# the middle of each channel, five to a row, and seven along the middle of
# the strip, so that every cell of the channels and the strip lies within
# 24 um of one by Manhattan distance. A cluster beside the AXI slave, the
# register file, the table access unit or the statistics takes the larger mix.
source flow/common/spares.tcl
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set bands {}
lappend bands [list [expr {[[lindex $lanes 0] yMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] 7]
for {set lane 1} {$lane < 8} {incr lane} {
    lappend bands [list [expr {[[lindex $lanes $lane] yMax] / double($dbu)}] \
        [expr {[[lindex $lanes [expr {$lane - 1}]] yMin] / double($dbu)}] 5]
}
set points {}
foreach band $bands {
    lassign $band low high count
    for {set column 0} {$column < $count} {incr column} {
        lappend points [spare_row_point [expr {$core_x + ($column + 0.5) * $core_width / $count}] \
            [expr {($low + $high) / 2}]]
    }
}
set spare_base {
    {INVx2_ASAP7_75t_L 1} {BUFx4_ASAP7_75t_L 1} {NAND2x1_ASAP7_75t_L 1} {NOR2x1_ASAP7_75t_L 1}
    {AOI22x1_ASAP7_75t_L 1} {OAI22x1_ASAP7_75t_L 1} {XOR2x1_ASAP7_75t_L 1} {AO22x1_ASAP7_75t_L 1}
    {DFFHQNx1_ASAP7_75t_R 1}
}
set spare_dense {
    {INVx2_ASAP7_75t_L 2} {BUFx4_ASAP7_75t_L 1} {NAND2x1_ASAP7_75t_L 2} {NOR2x1_ASAP7_75t_L 2}
    {AOI22x1_ASAP7_75t_L 1} {OAI22x1_ASAP7_75t_L 1} {XOR2x1_ASAP7_75t_L 1} {AO22x1_ASAP7_75t_L 1}
    {DFFHQNx1_ASAP7_75t_R 2}
}
set spare_units {{^(u_axi_slave)\.} {^(u_register_file)\.} {^(u_table_access)\.} {^(u_lane_statistics\d)\.}}
set spares [insert_spares $points $spare_units $spare_base $spare_dense core_clk]
file mkdir $out/reports
report_spares $spares $out/reports/place_spares.rpt
puts "Spares: [dict get $spares cells] in [dict get $spares clusters] clusters ([dict get $spares dense] dense)"

# Legalize
# The north port buffers were placed on free sites; PLACED lets the legalizer
# mend any overlap left by repair. Those in the margins stay fixed in their
# region.
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
        && [string match BUF* [[$inst getMaster] getName]]
        && [$box xMin] >= $margin_west && [$box xMax] <= $margin_east} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $out place
write_verilog $out/place.v

# Reports, at SS with ideal clocks
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -corner ss > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -corner ff > $reports/place_hold.rpt
report_worst_slack -max -digits 3 > $reports/place_summary.rpt
report_tns -digits 3 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_cell_usage > $reports/place_cells.rpt
check_setup -verbose -unconstrained_endpoints > $reports/place_setup_checks.rpt

# Port and phase paths
set ports $reports/place_ports
set path_options {-path_delay max -corner ss -digits 3 -format full_clock_expanded -fields {slew cap fanout}}
report_checks {*}$path_options -from [get_ports smp_*] > ${ports}_sample.rpt
report_checks {*}$path_options -to [get_ports upd_*] > ${ports}_update.rpt
report_checks {*}$path_options -from [get_ports cfg_clk_en] > ${ports}_phase.rpt
report_checks {*}$path_options -to [get_pins *u_cfg_gate_*/ENA] > ${ports}_gate_enable.rpt
report_checks {*}$path_options -from [get_ports axi_*] > ${ports}_axi_in.rpt
report_checks {*}$path_options -to [get_ports axi_*] > ${ports}_axi_out.rpt
report_checks -path_delay max -corner ss -digits 3 -group_path_count 3 -format end > $reports/place_groups.rpt

# Use of the top's own rows by region: the strip under the north edge, the
# channels between lanes and the margins beside them
set lane_height 51.84
set channel [expr {([[[$block findInst u_lane0] getBBox] yMin] - [[[$block findInst u_lane1] getBBox] yMax]) / double($dbu)}]
set die [$block getDieArea]
set strip_low [expr {(8 * $lane_height + 7 * $channel) * $dbu}]
set regions {strip channels margins}
foreach region $regions {
    dict set row_area $region 0.0
    dict set cell_area $region 0.0
}
proc region_of {box} {
    global strip_low dbu lane_height channel
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y * $dbu >= $strip_low} {
        return strip
    }
    if {fmod($y, $lane_height + $channel) < $lane_height} {
        return margins
    }
    return channels
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [region_of $box]
    dict set row_area $region [expr {[dict get $row_area $region] + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set region [region_of $box]
    dict set cell_area $region [expr {[dict get $cell_area $region] + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set stream [open $reports/place_regions.rpt w]
foreach region $regions {
    puts $stream [format "%-9s rows %8.1f um2  cells %8.1f um2  %5.1f%%" $region [dict get $row_area $region] \
        [dict get $cell_area $region] [expr {100 * [dict get $cell_area $region] / [dict get $row_area $region]}]]
}
close $stream

