# Top clock tree: trunk to the lanes, delayed branches for the top's registers, repair

set stage_input place
source flow/adapt_top/setup.tcl
source flow/common/save.tcl
source flow/adapt_top/procs.tcl
source flow/common/arrival.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Mean register latency inside the routed lane at SS, from its clock pin, as
# the hierarchy read flat gives it. The lane's own reports give more, because
# they count the driving cell that its constraints put on the clock port,
# where the top drives the pin from a leaf buffer 4 um away.
set lane_latency [expr {[info exists ::env(LANE_LATENCY)] ? $::env(LANE_LATENCY) : 193.0}]

# The top's registers are clocked this much after the lanes' mean register
# arrival. The sample inputs are timed from the top's mean arrival into lane
# pins whose clock paths share nothing with the top's registers below the pair
# buffers, so 5% OCV on both halves cost their hold about 25 ps at FF. With the
# registers level with the lanes, 2,600 sample nets took hold buffers, which
# could only stand in the channels, and global routing overflowed at every
# lane's west edge.
set top_lag [expr {[info exists ::env(TOP_LAG)] ? $::env(TOP_LAG) : 40.0}]
set trunk_cell BUFx12f_ASAP7_75t_R

proc um {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# A clock buffer at (x, y) um driving the given pins, fed from the net that
# the first of them was on. Its output net takes another name than the
# buffer, since a netlist can't hold both under one name.
proc clock_buffer {name master x y loads} {
    global block
    set input [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Sinks of core_clk
# Before the tree the port drives every lane clock pin, both configuration
# gates, the statistics shadow gates and the top's own registers.
set clock_net [[$block findBTerm core_clk] getNet]
set lane_pins {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set lane_pins [$inst getName] $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
    } else {
        error "core_clk reaches [$inst getName]/[[$iterm getMTerm] getName], neither a register nor a gate"
    }
}
if {[dict size $lane_pins] != 8} {
    error "core_clk reaches [dict size $lane_pins] lane pins"
}
puts "core_clk sinks: [dict size $lane_pins] lanes, [llength $gates] gates, [llength $registers] registers"

# Trunk
# The lanes' clock pins stand in one column at the middle of their north
# edges, 60.48 um apart, so every place with rows on the column is a channel
# directly above a lane pin. The tree is binary from the channel above lane 4,
# nearest the die centre, and each level's two loads lie equally far above and
# below its driver, except at the last. There the pair's driver sits beside
# the southern lane's leaf and the northern leaf is one lane pitch away, which
# the delay chains in front of the leaves make up for.
set channel [expr {([[[$block findInst u_lane0] getBBox] yMin] - [[[$block findInst u_lane1] getBBox] yMax]) / double($dbu)}]
foreach lane {0 1 2 3 4 5 6 7} {
    lassign [centre [[dict get $lane_pins u_lane$lane] getBBox]] pin_x pin_y
    dict set pin_height $lane $pin_y
}
set column_x $pin_x
proc channel_y {lane} {
    global pin_height channel
    expr {[dict get $pin_height $lane] + $channel / 2}
}

set leaves {}
foreach lane {0 1 2 3 4 5 6 7} {
    # Lane 0's leaf is in the strip, on the row above the lane.
    set y [expr {$lane == 0 ? [dict get $pin_height 0] + 0.6 : [channel_y $lane]}]
    dict set leaves $lane [clock_buffer clock_lane$lane $trunk_cell $column_x $y \
        [list [dict get $lane_pins u_lane$lane]]]
}
set pairs {}
foreach {north south} {0 1 2 3 4 5 6 7} {
    set loads [list [[dict get $leaves $north] findITerm A] [[dict get $leaves $south] findITerm A]]
    dict set pairs $north [clock_buffer clock_pair$north$south $trunk_cell [expr {$column_x + 3}] \
        [channel_y $south] $loads]
}
set north_half [clock_buffer clock_north $trunk_cell [expr {$column_x + 6}] [channel_y 2] \
    [list [[dict get $pairs 0] findITerm A] [[dict get $pairs 2] findITerm A]]]
set south_half [clock_buffer clock_south $trunk_cell [expr {$column_x + 6}] [channel_y 6] \
    [list [[dict get $pairs 4] findITerm A] [[dict get $pairs 6] findITerm A]]]
set middle [clock_buffer clock_middle $trunk_cell [expr {$column_x + 9}] [channel_y 4] \
    [list [$north_half findITerm A] [$south_half findITerm A]]]

# From the north pin down to the middle, with a repeater in the channel above lane 2
lassign [centre [[$block findBTerm core_clk] getBBox]] port_x port_y
set repeater [clock_buffer clock_descent $trunk_cell [expr {$column_x + 12}] [channel_y 2] \
    [list [$middle findITerm A]]]
set root [clock_buffer clock_root $trunk_cell $port_x [expr {$port_y - 1.5}] [list [$repeater findITerm A]]]

# Delay chains
# A chain is a row of equal buffers from a trunk net to a net of its own, all
# stacked at one place, so that every stage adds about the same delay. Its
# length is tuned below, and rebuilding it keeps its first input and its last
# net with their loads.
set chain_cell BUFx4_ASAP7_75t_R
set chains {}

proc new_chain {name input output x y} {
    global chains
    dict set chains $name [dict create input $input output $output x $x y $y insts {} stages 0]
    build_chain $name 1
}

proc build_chain {name stages} {
    global block chain_cell chains
    set chain [dict get $chains $name]
    set output [dict get $chain output]
    foreach inst [dict get $chain insts] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne $output} {
            odb::dbNet_destroy $net
        }
    }
    set insts {}
    set input [dict get $chain input]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set inst_name [string map {. _} ${name}_delay$stage]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] $inst_name]
        if {$stage == $stages} {
            set net $output
        } else {
            set net [odb::dbNet_create $block ${inst_name}_out]
            $net setSigType CLOCK
        }
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        $inst setLocation [um [dict get $chain x]] [um [dict get $chain y]]
        $inst setPlacementStatus PLACED
        lappend insts $inst
        set input $net
    }
    dict set chains $name insts $insts
    dict set chains $name stages $stages
}

# Each leaf gets a chain from its pair's net.
foreach lane {0 1 2 3 4 5 6 7} {
    set leaf [dict get $leaves $lane]
    set input [[$leaf findITerm A] getNet]
    set output [odb::dbNet_create $block clock_lane${lane}_input]
    $output setSigType CLOCK
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $output
    lassign [centre [$leaf getBBox]] x y
    new_chain clock_lane$lane $input $output [expr {$x - 2}] $y
}

# Branches
# Each register joins the lane pin nearest to it in height, so the strip goes
# with lane 0 and each lane's statistics with the lane below their channel.
# A branch is a chain from that lane's pair net beside the leaf, and the tree
# builder fans out its last net. Every gate has a branch of its own and stands
# at the middle of its registers, where the builder fans out its output.
proc nearest_lane {y} {
    global pin_height
    set best 0
    foreach lane [dict keys $pin_height] {
        if {abs($y - [dict get $pin_height $lane]) < abs($y - [dict get $pin_height $best])} {
            set best $lane
        }
    }
    return $best
}

proc middle_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set branch_sinks {}
set gate_sinks {}
foreach iterm $registers {
    lassign [centre [[$iterm getInst] getBBox]] x y
    dict lappend branch_sinks lane[nearest_lane $y] $iterm
}
foreach gate $gates {
    set gated [lsearch -all -inline -not -exact [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
    lassign [middle_of $gated] x y
    $gate setLocation [um $x] [um $y]
    dict set branch_sinks [$gate getName] [list [$gate findITerm CLK]]
    dict set gate_sinks [$gate getName] $gated
}

set branch_nets {}
dict for {branch sinks} $branch_sinks {
    set lane [nearest_lane [lindex [middle_of $sinks] 1]]
    set leaf [dict get $leaves $lane]
    lassign [centre [$leaf getBBox]] x y
    set name [string map {. _} clock_branch_$branch]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    lappend branch_nets $name
    new_chain $name [dict get $chains clock_lane$lane input] $net [expr {$x - 4}] $y
}
puts "Branches: [dict size $branch_sinks]"
global_connect
detailed_placement

# Trees under the branches, the gates and tck
set tree_nets $branch_nets
foreach gate $gates {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm tck] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -apply_ndr none -max_skew 20
set_propagated_clock [all_clocks]

# Tuning
# Each round brings every lane pin to the latest pin among the leaves with a
# single stage, and each branch's mean register arrival to the mean lane pin
# plus lane_latency and top_lag, at SS. A stage's delay is taken from the last
# change of each chain.
proc branch_registers {branch} {
    global gate_sinks branch_sinks
    set iterms [expr {[dict exists $gate_sinks $branch] ? [dict get $gate_sinks $branch] : [dict get $branch_sinks $branch]}]
    lmap iterm $iterms {get_pins [get_full_name $iterm]}
}

proc chain_times {} {
    global branch_sinks lane_pins
    estimate_parasitics -placement
    set times {}
    foreach lane {0 1 2 3 4 5 6 7} {
        set pin [get_pins [get_full_name [dict get $lane_pins u_lane$lane]]]
        dict set times clock_lane$lane [lindex [dict values [clock_arrivals ss [list $pin]]] 0]
    }
    foreach branch [dict keys $branch_sinks] {
        dict set times [string map {. _} clock_branch_$branch] \
            [lindex [arrival_stats [clock_arrivals ss [branch_registers $branch]]] 1]
    }
    return $times
}

dict for {name chain} $chains {
    dict set step $name 15.0
}
for {set round 1} {$round <= 6} {incr round} {
    set times [chain_times]
    set pin_target 0.0
    set fallback 0.0
    set pin_sum 0.0
    foreach lane {0 1 2 3 4 5 6 7} {
        set time [dict get $times clock_lane$lane]
        set fallback [expr {max($fallback, $time)}]
        set pin_sum [expr {$pin_sum + $time}]
        if {[dict get $chains clock_lane$lane stages] == 1} {
            set pin_target [expr {max($pin_target, $time)}]
        }
    }
    if {$pin_target == 0.0} {
        set pin_target $fallback
    }
    set register_target [expr {$pin_sum / 8 + $lane_latency + $top_lag}]
    set changed 0
    dict for {name time} $times {
        set target [expr {[string match clock_lane* $name] ? $pin_target : $register_target}]
        set length [dict get $chains $name stages]
        if {[info exists last_times] && [dict get $last_length $name] != $length} {
            set measured [expr {($time - [dict get $last_times $name]) / ($length - [dict get $last_length $name])}]
            dict set step $name [expr {min(max($measured, 5.0), 40.0)}]
        }
        set wanted [expr {max(1, $length + round(($target - $time) / [dict get $step $name]))}]
        puts [format "Round %d %-52s %6.1f target %6.1f stages %d to %d" $round $name $time $target $length $wanted]
        dict set last_length $name $length
        if {$wanted != $length} {
            build_chain $name $wanted
            incr changed
        }
    }
    set last_times $times
    if {!$changed} {
        break
    }
    global_connect
    detailed_placement
}

# Fine tuning
# A chain stage moves a branch by 25 to 35 ps, so a branch can end up to half
# a stage late, and the latest branch sets the skew through the hierarchy. A
# late branch has some of its stages swapped for the low-Vt buffer of the same
# size, whose gain is measured first on one stage of every chain.
set fast_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slow_cell [[ord::get_db] findMaster $chain_cell]
set branch_chains [lsearch -all -inline [dict keys $chains] clock_branch_*]
set times [chain_times]
foreach name $branch_chains {
    [lindex [dict get $chains $name insts] 0] swapMaster $fast_cell
}
set fast_times [chain_times]
foreach name $branch_chains {
    set gain [expr {[dict get $times $name] - [dict get $fast_times $name]}]
    set late [expr {[dict get $times $name] - $register_target}]
    set stages [dict get $chains $name stages]
    set count [expr {$gain > 1.0 ? min($stages, max(0, round($late / $gain))) : 0}]
    set index 0
    foreach inst [dict get $chains $name insts] {
        $inst swapMaster [expr {$index < $count ? $fast_cell : $slow_cell}]
        incr index
    }
    puts [format "Fine %-52s %6.1f target %6.1f gain %5.1f low-Vt stages %d of %d" \
        $name [dict get $times $name] $register_target $gain $count $stages]
}
global_connect
detailed_placement
dict for {name time} [chain_times] {
    if {[string match clock_branch_* $name]} {
        puts [format "Tuned %-52s %6.1f target %6.1f" $name $time $register_target]
    }
}

# Small trees
# A clock of a few registers can be left without a tree, so such nets get one buffer.
foreach net [list [[$block findBTerm tck] getNet]] {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            insert_buffer -net [$net getName] -buffer_cell $trunk_cell -buffer_name clock_tck -net_name clock_tck
            break
        }
    }
}

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc constraints/adapt_top/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree nets and buffers are held through the repairs, so that no repair trades
# the balance between the lanes and the top's registers for slack.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

# Sample input hold
# A sample input short of hold at FF gets a hold buffer in place of its port
# buffer, of the same width, because the margins take no other cell and hold
# buffers in the channels overflowed the global route at the lanes' west edges.
# The limit is 20 ps, where the repair keeps 10, because the lanes' timing
# views read these paths about 15 ps better than the hierarchy read flat.
set hold_cell [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
set sample_hold_limit [expr {[info exists ::env(SAMPLE_HOLD_LIMIT)] ? $::env(SAMPLE_HOLD_LIMIT) : 20.0}]
set swapped 0
set sample_ports 0
foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]]} {
        continue
    }
    incr sample_ports
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/Y] slack_min]
        if {![string is double -strict $slack]} {
            error "no hold slack at [$inst getName]/Y"
        }
        if {$slack < $sample_hold_limit} {
            with_touch [list $inst] {
                $inst swapMaster $hold_cell
            }
            incr swapped
        }
    }
}
puts "Sample inputs: $sample_ports, port buffers swapped for hold buffers: $swapped"
estimate_parasitics -placement

# Repair at SS and FF
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $out/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_clock_latency -digits 1 >> $reports/clock_skew.rpt
write_arrival_report $reports/clock_arrival.rpt core_clk {ss ff}

set stream [open $reports/clock_branches.rpt w]
foreach corner {ss ff} {
    set pins [lmap iterm [dict values $lane_pins] {get_pins [get_full_name $iterm]}]
    dict for {pin arrival} [clock_arrivals $corner $pins] {
        puts $stream [format "%s lane pin %-16s %6.1f" $corner $pin $arrival]
    }
    dict for {branch sinks} $branch_sinks {
        lassign [arrival_stats [clock_arrivals $corner [branch_registers $branch]]] count mean low high
        puts $stream [format "%s branch %-40s stages %2d registers %4d mean %6.1f from %6.1f to %6.1f" \
            $corner $branch [dict get $chains [string map {. _} clock_branch_$branch] stages] $count $mean $low $high]
    }
}
close $stream

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 -corner ss > $reports/clock_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 3 -corner ff > $reports/clock_hold.rpt
report_worst_slack -max -digits 3 > $reports/clock_summary.rpt
report_worst_slack -min -digits 3 >> $reports/clock_summary.rpt
report_tns -digits 3 >> $reports/clock_summary.rpt
report_design_area >> $reports/clock_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
report_cell_usage > $reports/clock_cells.rpt

save_stage $out clock
