// Configuration clock and reset distribution
//
// The cfg clock is the core clock passed on alternate edges by clock gates
// whose enable is a divide-by-two phase register. The phase follows the
// sampled cfg_clk_en while that input alternates and runs on by itself when it
// stops or sticks, and it never stays high for two core cycles, so the cfg
// clock never exceeds half the core rate. The reset ports each pass through a
// reset synchronizer, and the lanes get their own copy of the core reset.
module clock_reset (
  input  logic       core_clk,
  input  logic       cfg_clk_en,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic       scan_en,

  output logic       cfg_clock_slave,
  output logic       cfg_clock_registers,
  output logic       cfg_edge_next,
  output logic       cfg_edge_last,

  output logic       core_reset,
  output logic       core_reset_status,
  output logic [7:0] lane_reset_n,
  output logic       cfg_reset,
  output logic       axi_enable
);

  logic enable_sample;
  logic enable_previous;
  logic enable_toggling;
  logic core_sync_reset_n;
  logic core_immediate_reset_n;
  logic core_reset_held;
  logic cfg_sync_reset_n;
  logic cfg_immediate_reset_n;

  // phase register
  assign enable_toggling = enable_sample ^ enable_previous;

  always_ff @(posedge core_clk) begin
    enable_sample <= cfg_clk_en;
    enable_previous <= enable_sample;
    cfg_edge_next <= ~cfg_edge_next & (~enable_toggling | enable_sample);
    cfg_edge_last <= cfg_edge_next;
  end

  // cfg clock gates
  clock_gate u_cfg_gate_slave (
    .clock       (core_clk),
    .enable      (cfg_edge_next),
    .scan_enable (scan_en),
    .gated_clock (cfg_clock_slave)
  );

  clock_gate u_cfg_gate_registers (
    .clock       (core_clk),
    .enable      (cfg_edge_next),
    .scan_enable (scan_en),
    .gated_clock (cfg_clock_registers)
  );

  // core reset
  reset_synchronizer u_core_reset_synchronizer (
    .clock             (core_clk),
    .reset_n           (core_rst_n),
    .sync_reset_n      (core_sync_reset_n),
    .immediate_reset_n (core_immediate_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_sync_reset_n;
    lane_reset_n <= {8{core_sync_reset_n}};
  end

  // The shortest core reset lasts two core cycles, which can fall in the gap
  // of three cycles that a cfg phase change leaves between cfg edges. The
  // status seen by the cfg side is therefore held until a cfg edge has
  // sampled it.
  always_ff @(posedge core_clk) begin
    core_reset_held <= (core_reset | core_reset_held) & ~cfg_edge_next;
  end

  assign core_reset_status = core_reset | core_reset_held;

  // cfg reset
  reset_synchronizer u_cfg_reset_synchronizer (
    .clock             (cfg_clock_slave),
    .reset_n           (cfg_rst_n),
    .sync_reset_n      (cfg_sync_reset_n),
    .immediate_reset_n (cfg_immediate_reset_n)
  );

  assign cfg_reset = ~cfg_sync_reset_n;
  assign axi_enable = cfg_immediate_reset_n & cfg_sync_reset_n;

  // The core reset needs no immediate path: nothing on the core side faces a
  // port handshake.
  logic unused_core_immediate_reset_n;
  assign unused_core_immediate_reset_n = core_immediate_reset_n;

endmodule
