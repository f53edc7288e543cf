# Cost of tracing the top's paths one port at a time, with and without the
# SDC's path exceptions. Diagnosis for the timing audits' run time.
#   DIAG_LIBS: file listing the slow corner's Liberty files, one a line
#   DIAG_ODB, DIAG_SPEF: the routed top and its slow-corner parasitics
#   DIAG_SDC: the SDC read first; DIAG_EXTRA: commands applied after it
#   DIAG_PORTS: how many sample ports to trace

proc env_or {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

suppress_message STA 1212
set libs [split [string trim [read [open $::env(DIAG_LIBS)]]] \n]
foreach lib $libs { read_liberty $lib }
read_db $::env(DIAG_ODB)
read_spef $::env(DIAG_SPEF)
set mode func
read_sdc $::env(DIAG_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set ::clock_tree_built 1

proc trace {label count} {
    set ports [lrange [get_ports -filter "direction == input" smp_*] 0 [expr {$count - 1}]]
    set start [clock milliseconds]
    set found 0
    foreach port $ports {
        incr found [llength [find_timing_paths -path_delay min_max -from $port]]
    }
    set ms [expr {[clock milliseconds] - $start}]
    puts [format "TRACE %-28s %3d ports %6d ms  %7.1f ms a port  %d path ends" $label [llength $ports] $ms [expr {$ms / double([llength $ports])}] $found]
}

set count [env_or DIAG_PORTS 10]
report_worst_slack -max
trace "warm-up" 2
trace "as read" $count
foreach command [split [env_or DIAG_EXTRA ""] \n] {
    if {[string trim $command] eq ""} continue
    eval $command
    trace "warm-up" 2
    trace "after: [string range $command 0 60]" $count
}
