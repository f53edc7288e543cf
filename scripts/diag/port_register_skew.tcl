# Clock arrival spread at the lane's port registers, from a routed lane's
# netlist and SPEF (DIAG_LANE, a layout folder with final.v and final.spef)
#   openroad -exit scripts/diag/port_register_skew.tcl
# The input registers end a path from a sample port, the output registers
# start one to an update port.

source flow/common/lef.tcl
source flow/common/liberty.tcl
source flow/common/arrival.tcl
read_verilog $::env(DIAG_LANE)/final.v
link_design adapt_lane
read_spef $::env(DIAG_LANE)/final.spef
read_sdc constraints/adapt_lane/func.sdc
set_propagated_clock [all_clocks]

proc clock_pin_of {pin} {
    set inst [get_cells -of_objects [get_pins $pin]]
    return [get_pins -quiet [get_full_name $inst]/CLK]
}

foreach corner {ss ff} {
    set registers [dict create input {} output {}]
    foreach path [find_timing_paths -from [get_ports smp_*] -group_path_count 100000 -endpoint_path_count 1 \
            -corner $corner] {
        dict lappend registers input [get_full_name [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [get_ports upd_*] -group_path_count 100000 -endpoint_path_count 1000 \
            -unique_paths_to_endpoint -corner $corner] {
        dict lappend registers output [get_full_name [get_property $path startpoint]]
    }
    dict for {side pins} $registers {
        set clock_pins {}
        foreach pin [lsort -unique $pins] {
            set clock_pin [clock_pin_of $pin]
            if {$clock_pin ne ""} {
                lappend clock_pins $clock_pin
            }
        }
        set arrivals [lsort -real [dict values [clock_arrivals $corner $clock_pins]]]
        puts [format "%s %s registers %d, clock arrival %.1f to %.1f ps, spread %.1f ps" $corner $side \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}
