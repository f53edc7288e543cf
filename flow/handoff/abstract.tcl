# Top abstract from its final database (LEVEL=adapt_top)

source flow/handoff/setup.tcl
file mkdir $handoff/lef

write_abstract_lef -bloat_occupied_layers $handoff/lef/${level}_raw.lef

# The written supply pins carry every layer of the grid, from the M1 rails to
# the M9 straps, and the straps and blockages stand out of the die by the
# rails' half width. We keep the M9 straps alone as supply pins, where the
# bumps land, and clip every supply and blockage shape to the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set raw [open $handoff/lef/${level}_raw.lef]
set lef [open $handoff/lef/$level.lef w]
set section ""
set layer ""
while {[gets $raw line] >= 0} {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
        set section supply
    } elseif {[regexp {^  OBS$} $line]} {
        set section blockage
    } elseif {[regexp {^  END\M} $line]} {
        set section ""
    }
    if {[regexp {^\s+LAYER (\w+) ;} $line -> layer]} {
        if {$section eq "supply" && $layer ne "M9"} {
            continue
        }
    } elseif {[regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} {
        if {$section eq "supply" && $layer ne "M9"} {
            continue
        }
        if {$section ne ""} {
            lassign $die_box left bottom right top
            set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {max($x1, $left)}] \
                [expr {max($y1, $bottom)}] [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
        }
    }
    puts $lef $line
}
close $raw
close $lef
file delete $handoff/lef/${level}_raw.lef
check_written $handoff/lef/$level.lef
