# Top ECO on the routed database: scan output buffers, test control slew and
# shift-mode hold, then an incremental route of the touched nets

set ::clock_tree_built 1
set stage_input route
source flow/adapt_top/setup.tcl
source flow/common/save.tcl
source flow/common/fill.tcl
source flow/adapt_top/procs.tcl

set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted wires
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_input.spef
read_spef $out/eco_input.spef

# Cells before the ECO
# Every cell that is new, resized or moved afterwards has its nets rerouted.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Scan output buffers
# The test_mode gates at the scan outputs drive their ports directly, from
# wherever the chain ends. A buffer beside each port, as every other port has,
# takes the long wire.
set buffer_master BUFx2_ASAP7_75t_R
for {set index 0} {$index < 38} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set box [$bterm getBBox]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_master \
        -buffer_name scan_out_port_buffer$index -net_name scan_out_port_net$index \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 0.6}]]
}
global_connect

# Test control trees
# The clock stage moves the clock gates beside their registers, so some
# scan_en loads then lay bands away from the tree buffer that drove them (one
# gate 180 um away, with 0.51 ns of slew at its SE pin). Each load joins the
# buffer of its own band again, or of the nearest band that has one.
set rewired [dict create]
foreach port {scan_en test_mode} {
    set band_nets [dict create]
    for {set band 0} {$band < 8} {incr band} {
        set buffer [$block findInst ${port}_tree$band]
        if {$buffer ne "NULL"} {
            dict set band_nets $band [[$buffer findITerm Y] getNet]
        }
    }
    set moved 0
    dict for {band net} $band_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [string match ${port}_tree* [[$iterm getInst] getName]]} {
                continue
            }
            set box [$iterm getBBox]
            set home [band_of [expr {([$box yMin] + [$box yMax]) / 2}]]
            set target ""
            foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7} {
                if {[dict exists $band_nets [expr {$home + $offset}]]} {
                    set target [dict get $band_nets [expr {$home + $offset}]]
                    break
                }
            }
            if {$target ne $net} {
                # The clock gates are dont_touch from the clock stage.
                with_touch [list [$iterm getInst]] {
                    $iterm disconnect
                    $iterm connect $target
                }
                dict set rewired [$net getName] $net
                dict set rewired [$target getName] $target
                incr moved
            }
        }
    }
    puts "$port loads moved to the buffer of their band: $moved"
}

# The north band's buffers take every scan gate along the north edge, about
# 80 loads, which a BUFx2 drove at 0.46 ns of slew. A band buffer with more
# than 16 loads is made a BUFx12f. A BUFx6f left 0.34 ns in sign-off's timing
# at the next band's buffer, at the far end of the north band's net.
set strong_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach port {scan_en test_mode} {
    for {set band 0} {$band < 8} {incr band} {
        set buffer [$block findInst ${port}_tree$band]
        if {$buffer eq "NULL"} {
            continue
        }
        set loads [llength [[[$buffer findITerm Y] getNet] getITerms]]
        if {$loads > 17} {
            with_touch [list $buffer] {
                $buffer swapMaster $strong_master
            }
            puts "${port}_tree$band: [expr {$loads - 1}] loads, now [$strong_master getName]"
        }
    }
}

# Shift-mode hold
# The functional constraints hold scan_en and test_mode at 0 and time the AXI
# inputs against cfg_clk, so no repair has seen the shift mode's paths from the
# scan and AXI inputs. Under the shift constraints one scan input missed hold
# by 14 ps at FF, and about 50 AXI register inputs have under 8 ps.
# repair_timing padded 1,437 paths for them, so each endpoint gets a buffer in
# front of its pin instead, one at a time, until all meet hold by 15 ps at
# every corner. Sign-off's extraction read shift hold at FF up to 9 ps worse
# than this session: axi_wdata[15] read +8.6 ps here and -0.4 ps there in
# release 1.4's development build.
read_mode_constraints constraints/adapt_top/shift.sdc

# Shift-mode inputs
# The AXI and scan inputs are padded on their port nets until their shift-mode
# hold meets the endpoint target below. Padding each register input behind a
# port instead would take one buffer a register.
set hold_target 15.0
set port_pads 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne "scan_en" && ![string match scan_in* $name] && ![string match axi_* $name]} {
        continue
    }
    # The first pad goes on the port's own net, ahead of the port buffer and of
    # any repair buffer that the route stage hung on the port beside it. The
    # port buffers and their nets are dont_touch from the floorplan.
    set head [$bterm getNet]
    set box [$bterm getBBox]
    set location [list [$box xMin] [$box yMin]]
    for {set pad 0} {$pad < 8} {incr pad} {
        set path [lindex [find_timing_paths -path_delay min -from [get_ports $name] -group_path_count 1 -sort_by_slack] 0]
        if {$path ne ""} {
            puts [format "Pad %d of %s: hold %.1f ps" $pad $name [get_property $path slack]]
        }
        if {$path eq "" || [get_property $path slack] >= $hold_target} {
            break
        }
        set touched [list $head]
        foreach iterm [$head getITerms] {
            lappend touched [$iterm getInst]
        }
        with_touch $touched {
            set buffer [insert_buffer -net [$head getName] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name shift_port_pad$port_pads -net_name shift_port_pad_net$port_pads \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]]
        }
        set inst [$block findInst [get_full_name $buffer]]
        set location [$inst getLocation]
        set head [[$inst findITerm Y] getNet]
        incr port_pads
    }
}
puts "Shift-mode AXI and scan inputs: $port_pads delay buffers on the port nets"

set delay_buffers 0
for {set round 0} {$round < 100} {incr round} {
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {[get_property $path slack] >= $hold_target} {
        break
    }
    set pin [get_property $path endpoint]
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name shift_hold_delay -net_name shift_hold_net \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr delay_buffers
}
puts "Shift-mode hold: $delay_buffers delay buffers, worst hold [format %.1f [get_property $path slack]] ps"
read_mode_constraints constraints/adapt_top/func.sdc

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized or moved cell lose their wires and are routed again.
set touched $rewired
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO cells new, resized or moved: $changed; nets rerouted: [dict size $touched]"
file delete $reports/eco_congestion.rpt
clear_route_markers
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set overflow [overflow_count $reports/eco_congestion.rpt]
if {$overflow} {
    error "incremental global route after the ECO left $overflow overflowing gcell edges"
}

# Fill and detailed route, as in the route stage
fill_rows
set violations [route_details $reports/eco_drc.rpt 1]
if {$violations} {
    save_stage $out eco_unclean
    error "$violations routing violations in eco_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.rpt

save_stage $out eco
