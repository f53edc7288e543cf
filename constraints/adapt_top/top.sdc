# Top level, shared by the mode files, which set mode (func, shift or mbist)
# and may set drivers 0 for the timing views. Times in ps, loads in fF.

if {![info exists drivers]} { set drivers 1 }

# Core clock
if {$mode eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 941 [get_ports core_clk]
}

# Configuration clock
# cfg_clk is core_clk passed by the clock gates on every second edge. It is created
# on the outputs of the gates named u_cfg_gate_*, the AXI slave's and the
# registers', whose enables are the cfg phase. In shift mode the gates are
# transparent and their registers run on core_clk.
if {$mode ne "shift"} {
    create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
        [get_pins *u_cfg_gate_*/GCLK]
}

# Test clock
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Mode
switch $mode {
    func {
        # Functional mode holds scan off.
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    shift {
        # Shift mode sets test_mode and leaves scan_en free, so that shift and capture are both timed.
        set_case_analysis 1 [get_ports test_mode]
    }
    mbist {
        # Memory BIST runs with scan off.
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        # The lanes' macro inputs come from their BIST registers, so only those paths into the macros are timed.
        set_case_analysis 1 [get_pins u_lane*/bist_mode]
    }
}

# Drivers and loads
if {$drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every port budget counts from the mean clock arrival at the top's own
# registers. Flat timing reads the lanes' registers too, which would outweigh
# the top's six to one, so it names that reference itself.
source /opt/signoff/sdc.tcl
proc port_reference {clock} {
    if {[llength [info commands flat_port_reference]]} {
        return [flat_port_reference $clock]
    }
    at_mean_arrival $clock
}
set core [port_reference core_clk]
set test [port_reference tck]

# Sample ports, west edge
# Each bus is named whole, so that its bits are constrained and traced alike.
foreach bus {smp_valid smp_window smp_soft smp_decision} {
    set_input_delay {*}$core -max 380 [get_ports $bus]
    set_input_delay {*}$core -min 0 [get_ports $bus]
}

# Update ports, east edge
foreach bus {upd_valid upd_context upd_taps} {
    set_output_delay {*}$core -max 470 [get_ports $bus]
    set_output_delay {*}$core -min 0 [get_ports $bus]
}

# Configuration port
if {$mode eq "shift"} {
    set configuration $core
    set configuration_in 380
    set configuration_out 470
} else {
    set configuration [port_reference cfg_clk]
    set configuration_in 850
    set configuration_out 850
}
foreach bus {axi_awvalid axi_awaddr axi_awprot axi_wvalid axi_wdata axi_wstrb axi_bready
             axi_arvalid axi_araddr axi_arprot axi_rready} {
    set_input_delay {*}$configuration -max $configuration_in [get_ports $bus]
    set_input_delay {*}$configuration -min 0 [get_ports $bus]
}
foreach bus {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp} {
    set_output_delay {*}$configuration -max $configuration_out [get_ports $bus]
    set_output_delay {*}$configuration -min 0 [get_ports $bus]
}

# Configuration phase
set_input_delay {*}$core -max 380 [get_ports cfg_clk_en]
set_input_delay {*}$core -min 0 [get_ports cfg_clk_en]

# Test access port
set_input_delay {*}$test -max 8000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$test -max 8000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in}]
set scan_outputs [get_ports scan_out]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 8000 $scan_inputs
    set_output_delay {*}$core -max 8000 $scan_outputs
} else {
    set_input_delay {*}$core -max 380 $scan_inputs
    set_output_delay {*}$core -max 470 $scan_outputs
}
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -min 0 $scan_outputs

# Resets
# core_rst_n and cfg_rst_n are asynchronous and enter only their reset
# synchronizers, so they are bounded to one core period from the pin.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The reset synchronizers take any arrival, so the reset pins need no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Test clock crossings
# tck and core_clk meet only in two-flop synchronizers of a four-phase handshake.
# The request into the core is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Acknowledge, status and the held fail bits into the TAP are bounded to one core
# period, far inside the two tck cycles before the TAP samples them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# The core side of the TAP handshake resolves any arrival, so hold is not checked.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# The TAP side of the handshake resolves any arrival, so hold is not checked.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
