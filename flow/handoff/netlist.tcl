# Final netlists of one level (LEVEL): logical, and with the physical-only cells and supplies

source flow/handoff/setup.tcl
file mkdir $handoff/netlist

# Fill, tap, end-cap and decap masters
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
                || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $handoff/netlist/$level.v
check_written $handoff/netlist/$level.v
write_verilog -include_pwr_gnd $handoff/netlist/${level}_physical.v
check_written $handoff/netlist/${level}_physical.v
