# Clock arrival at register and macro clock pins, one corner at a time

# Rising clock edges at one pin, midway between early and late, as a list of
# clock name and ps in the order that the arrival report gives them
proc pin_clock_arrivals {corner pin} {
    # openroad runs the command in a scope of its own, so it gets the values.
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set edges {}
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        lappend edges $clock [expr {($early + $late) / 2.0}]
    }
    return $edges
}

# Arrival at each pin as a dict of pin name and ps. A pin that several clocks
# reach takes the first that the arrival report lists, and a pin that no clock
# reaches is left out.
proc clock_arrivals {corner pins} {
    set arrivals {}
    foreach pin $pins {
        set edges [pin_clock_arrivals $corner $pin]
        if {[llength $edges]} {
            dict set arrivals [get_full_name $pin] [lindex $edges 1]
        }
    }
    return $arrivals
}

# The same for every clock that reaches the pins, as a dict of clock name and
# such a dict
proc clock_arrivals_by_clock {corner pins} {
    set arrivals {}
    foreach pin $pins {
        set name [get_full_name $pin]
        foreach {clock arrival} [pin_clock_arrivals $corner $pin] {
            dict set arrivals $clock $name $arrival
        }
    }
    return $arrivals
}

# Clock pins of the flops (macros 0) or of the macros (macros 1)
proc register_clock_pins {{macros 0}} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {([[$inst getMaster] getType] eq "BLOCK") == $macros} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the flops that a port reaches or that reach a port
proc port_register_clock_pins {clock_port} {
    set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports $clock_port]]
    set instances {}
    foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set instances [get_full_name $inst] 1
    }
    set pins {}
    foreach pin [register_clock_pins] {
        if {[dict exists $instances [get_full_name [$pin instance]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Count, mean, least and largest of the arrivals
proc arrival_stats {arrivals} {
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Report of the register spread, the port registers and each macro pin
# against the mean register arrival, for each corner
proc write_arrival_report {path clock_port corners} {
    set register_pins [register_clock_pins]
    set port_pins [port_register_clock_pins $clock_port]
    set macro_pins [register_clock_pins 1]
    set report [open $path w]
    foreach corner $corners {
        lassign [arrival_stats [clock_arrivals $corner $register_pins]] count mean low high
        puts $report [format "%s registers %d mean %.1f min %.1f max %.1f spread %.1f" \
            $corner $count $mean $low $high [expr {$high - $low}]]
        lassign [arrival_stats [clock_arrivals $corner $port_pins]] count port_mean port_low port_high
        puts $report [format "%s port registers %d from mean %+.1f to %+.1f" \
            $corner $count [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
        dict for {pin arrival} [clock_arrivals $corner $macro_pins] {
            puts $report [format "%s macro %s %.1f offset %+.1f" $corner $pin $arrival [expr {$arrival - $mean}]]
        }
    }
    close $report
}
