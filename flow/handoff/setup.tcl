# Hand-off session: one level's final database with the libraries of one corner

set level $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set handoff [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set layout [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set lane_views [expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "$layout/adapt_lane/views"}]
if {$level ni {adapt_lane adapt_top}} {
    error "unknown level $level"
}

# Libraries
# Sessions that extract or time set timing 1 and read Liberty, because
# without it the extraction leaves the via resistance out. The top then reads
# the lane's hand-off timing views of the same corners.
if {![info exists corners]} {
    set corners [list $corner]
}
source flow/common/lef.tcl
if {$level eq "adapt_top"} {
    read_lef $lane_views/adapt_lane.lef
}
if {[info exists timing] && $timing} {
    source flow/common/liberty.tcl
    if {$level eq "adapt_top"} {
        foreach lane_corner $corners {
            read_liberty -corner $lane_corner $handoff/lib/adapt_lane_$lane_corner.lib
        }
    }
}

read_db $layout/$level/final.odb
source flow/common/rc.tcl

# Written views are checked, since a view that is not written must fail the target.
proc check_written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path was not written"
    }
    puts "Written $path ([file size $path] bytes)"
}
