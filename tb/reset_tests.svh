// Reset pulses of the minimum width, +test=reset_pulses and +test=bist_tap_reset

localparam logic [31:0] PULSES_CONTROL = 32'h0000_005A;
localparam logic [31:0] PULSES_TABLE_ADDRESS = 32'h0001_0AEA;
localparam logic [31:0] PULSES_SPAN = 32'h0000_0301;
localparam logic [31:0] PULSES_WDATA0 = 32'h0BAD_F00D;
localparam logic [31:0] PULSES_WDATA1 = 32'h7E57_C0DE;
localparam logic [31:0] PULSES_GEAR = 32'h1234_5678;
localparam logic [31:0] PULSES_SHORT_GEAR = {4'd6, 4'd6, 4'd2, 20'd4};

// Phase change
// The forced phase input is held for one more cycle, low for a skipped enable
// and high for a doubled one. The task returns just after the first core
// edge whose enable differs from the old phase.
task automatic pulses_phase_change(input bit doubled);
  cfg_sample_phase();
  while (control_phase_value !== doubled)
    cfg_sample_phase();
  control_phase_stuck = 1'b1;
  cfg_sample_phase();
  control_phase_stuck = 1'b0;
  @(posedge core_clk);
endtask

// Write channel by hand
// The AW and W beats of one write are sent on either side of a cfg reset, so
// they are driven here and not through the master's write process.
task automatic pulses_address_beat(input logic [15:0] address, input string what);
  bit taken;

  while (axi_write_busy)
    @(posedge core_clk);
  axi_write_busy = 1'b1;
  axi_start_phase();
  axi_awaddr = address;
  axi_awprot = 3'b000;
  axi_awvalid = 1'b1;
  taken = 1'b0;
  for (int i = 0; i < 64 && !taken; i++) begin
    axi_sample_phase();
    taken = axi_coming_cfg() && axi_awready === 1'b1;
    axi_drive_phase();
  end
  axi_awvalid = 1'b0;
  if (!taken)
    fail($sformatf("%s: AW to 0x%04h not taken before the reset", what, address));
  axi_write_busy = 1'b0;
endtask

// A W beat alone must wait for its AW. Only once no response has come for
// 16 cfg cycles is the AW sent, to the second address.
task automatic pulses_data_beat(input logic [31:0] data, input logic [15:0] address, input string what);
  bit taken;
  bit answered;

  while (axi_write_busy)
    @(posedge core_clk);
  axi_write_busy = 1'b1;
  axi_start_phase();
  axi_wdata = data;
  axi_wstrb = 4'hF;
  axi_wvalid = 1'b1;
  axi_bready = 1'b1;
  taken = 1'b0;
  for (int i = 0; i < 64 && !taken; i++) begin
    axi_sample_phase();
    taken = axi_coming_cfg() && axi_wready === 1'b1;
    axi_drive_phase();
  end
  axi_wvalid = 1'b0;
  if (!taken)
    fail($sformatf("%s: W beat not taken after the reset", what));

  answered = 1'b0;
  for (int i = 0; i < 32 && !answered; i++) begin
    axi_sample_phase();
    answered = axi_coming_cfg() && axi_bvalid === 1'b1;
    axi_drive_phase();
  end
  if (answered) begin
    fail($sformatf("%s: the W beat completed a write with the AW address taken before the reset", what));
  end else begin
    axi_awaddr = address;
    axi_awprot = 3'b000;
    axi_awvalid = 1'b1;
    taken = 1'b0;
    for (int i = 0; i < 64 && !answered; i++) begin
      axi_sample_phase();
      if (axi_coming_cfg()) begin
        taken |= axi_awready === 1'b1;
        if (axi_bvalid === 1'b1) begin
          answered = 1'b1;
          if (axi_bresp !== RESP_OKAY)
            fail($sformatf("%s: write to 0x%04h answered %s", what, address, response_name(axi_bresp)));
        end
      end
      axi_drive_phase();
      if (taken)
        axi_awvalid = 1'b0;
    end
    axi_awvalid = 1'b0;
    if (!answered)
      fail($sformatf("%s: no response to the write of 0x%04h after its AW", what, address));
  end
  axi_bready = 1'b0;
  axi_write_busy = 1'b0;
endtask

// Registers away from their reset values, with TABLE_STATUS done and the read
// data registers loaded by a table read
task automatic pulses_set_registers();
  logic [63:0] taps;

  table_read(3, 2, 10, taps);
  control_write(REG_CONTROL, PULSES_CONTROL);
  control_write(REG_TABLE_ADDRESS, PULSES_TABLE_ADDRESS);
  control_write(reg_span(3), PULSES_SPAN);
  control_write(REG_TABLE_WDATA0, PULSES_WDATA0);
  control_write(REG_TABLE_WDATA1, PULSES_WDATA1);
  control_write(reg_gear(5, 1), PULSES_GEAR);
  control_check(REG_CONTROL, PULSES_CONTROL, 32'hFF, "CONTROL before the cfg reset");
  control_check(REG_TABLE_STATUS, 32'h2, 32'h7, "TABLE_STATUS before the cfg reset");
endtask

task automatic pulses_check_reset_values(input string what);
  control_check(REG_CONTROL, 32'h0, 32'hFF, {what, ": CONTROL"});
  control_check(REG_TABLE_ADDRESS, 32'h0, 32'h1_0FFF, {what, ": TABLE_ADDRESS"});
  control_check(reg_span(3), SPAN_RESET, SPAN_MASK, {what, ": SPAN of lane 3"});
  control_check(REG_TABLE_WDATA0, 32'h0, '1, {what, ": TABLE_WDATA0"});
  control_check(REG_TABLE_WDATA1, 32'h0, '1, {what, ": TABLE_WDATA1"});
  control_check(reg_gear(5, 1), GEAR_RESET[1], '1, {what, ": GEAR 1 of lane 5"});
  control_check(REG_TABLE_STATUS, 32'h0, 32'h7, {what, ": TABLE_STATUS"});
  control_check(REG_TABLE_RDATA0, 32'h0, '1, {what, ": TABLE_RDATA0"});
  control_check(REG_TABLE_RDATA1, 32'h0, '1, {what, ": TABLE_RDATA1"});
endtask

// cfg_rst_n low for exactly two core cycles, starting 300 ps after the core
// edge that is offset edges after the phase change. An AW is taken before
// the change and its W beat is sent once the phase has settled.
task automatic pulses_cfg(input bit doubled, input int offset);
  string what;

  what = $sformatf("cfg_rst_n %0d core cycles after a %s enable", offset, doubled ? "doubled" : "skipped");
  pulses_set_registers();
  pulses_address_beat(reg_gear(6, 2), what);

  pulses_phase_change(doubled);
  repeat (offset) @(posedge core_clk);
  #300ps;
  cfg_rst_n = 1'b0;
  #(2.0 * period_ns);
  cfg_rst_n = 1'b1;
  core_cycles(12);

  pulses_check_reset_values(what);
  pulses_data_beat(32'hC0DE_0000 + 32'(offset), REG_TABLE_WDATA0, what);
  control_check(reg_gear(6, 2), GEAR_RESET[2], '1, {what, ": GEAR 2 of lane 6, the AW address before the reset"});
  control_check(REG_TABLE_WDATA0, 32'hC0DE_0000 + 32'(offset), '1, {what, ": TABLE_WDATA0, the AW address after it"});
endtask

// Waits for the core to leave reset. Polling starts four core cycles after
// the port rises, when the reset has reached the core for certain, so a read
// of 0 can't come from before the reset.
task automatic pulses_core_wait(input string what);
  logic [31:0] data;

  core_cycles(4);
  for (int i = 0; i < 32; i++) begin
    control_read(REG_STATUS, data);
    if (data[0] === 1'b0)
      return;
  end
  fail($sformatf("%s: STATUS still shows the core in reset after 32 reads", what));
endtask

// core_rst_n low for exactly one core cycle, starting at a fraction of the
// cycle after a core edge, in traffic and with a BIST either finished with a
// fail or still running
task automatic pulses_core(input real fraction, input bit bist_running);
  logic [63:0] fails;
  logic [31:0] status;
  logic [31:0] data;
  longint start;
  int counted;
  int previous;
  string what;

  what = $sformatf("core_rst_n for one cycle from %0d ps after a core edge, BIST %s",
                   $rtoi(fraction * period_ns * 1000.0), bist_running ? string'("running") : string'("done"));
  fails = '0;
  fails[8 * 1 + 6] = 1'b1;
  bist_plant_fault("u_lane1*g_bank[6].u_bank", 21, 5, 1'b1);
  control_write(REG_BIST_CONTROL, 32'h1);
  start = axi_write_edge;
  if (!bist_running) begin
    bist_wait_done(start, what, status);
    control_check(REG_BIST_FAIL0, fails[31:0], '1, {what, ": BIST_FAIL0 before the reset"});
  end

  // Enables, schedules and statistics in use
  for (int gear = 0; gear < 3; gear++)
    control_write(reg_gear(2, gear), PULSES_SHORT_GEAR);
  control_write(REG_CONTROL, 32'hFF);
  control_traffic_on = 1'b1;
  core_cycles(40);
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  core_cycles(8);
  control_check(reg_gear_status(2), 32'h3, 32'h3, {what, ": GEAR_STATUS of lane 2 before the reset"});
  counted = 0;
  for (int level = 0; level < 4; level++)
    for (int sign = 0; sign < 2; sign++) begin
      control_read(reg_stat(0, level, sign), data);
      counted += data;
    end
  if (counted == 0)
    fail($sformatf("%s: no statistics events before the reset", what));
  control_check(REG_BIST_STATUS, bist_running ? 32'h1 : 32'h6, 32'h7, {what, ": BIST_STATUS before the reset"});

  @(posedge core_clk);
  #(fraction * period_ns);
  core_rst_n = 1'b0;
  #(period_ns);
  core_rst_n = 1'b1;
  pulses_core_wait(what);

  // Effects of the core reset, read from the first access after it
  control_check(REG_BIST_STATUS, 32'h0, 32'h7, {what, ": BIST_STATUS"});
  control_check(REG_BIST_FAIL0, 32'h0, '1, {what, ": BIST_FAIL0"});
  control_check(REG_BIST_FAIL1, 32'h0, '1, {what, ": BIST_FAIL1"});
  control_check(REG_CONTROL, 32'h0, 32'hFF, {what, ": CONTROL"});
  for (int level = 0; level < 4; level++)
    for (int sign = 0; sign < 2; sign++)
      control_check(reg_stat(0, level, sign), 32'h0, '1, {what, ": STAT copy of lane 0"});
  for (int lane = 0; lane < 8; lane++)
    control_check(reg_gear_status(lane), 32'h0, 32'h3, {what, ": GEAR_STATUS"});
  control_check(reg_span(3), PULSES_SPAN, SPAN_MASK, {what, ": SPAN of lane 3, a cfg register"});
  control_check(REG_TABLE_ADDRESS, PULSES_TABLE_ADDRESS, 32'h1_0FFF, {what, ": TABLE_ADDRESS, a cfg register"});
  control_check(reg_gear(2, 0), PULSES_SHORT_GEAR, '1, {what, ": GEAR 0 of lane 2, a cfg register"});

  // Nothing adapts or counts with the enables clear
  previous = control_update_total();
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  core_cycles(40);
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  core_cycles(8);
  control_traffic_on = 1'b0;
  if (control_update_total() != previous)
    fail($sformatf("%s: %0d update events after the reset with CONTROL clear", what,
                   control_update_total() - previous));
  for (int level = 0; level < 4; level++)
    for (int sign = 0; sign < 2; sign++)
      control_check(reg_stat(0, level, sign), 32'h0, '1, {what, ": STAT of lane 0 counted after the reset"});

  // The stopped run does not come back, and the enables can be set again
  bist_clear_fault();
  if (bist_running)
    bist_expect_idle(BIST_CYCLES + BIST_SLACK, 32'h0, what);
  control_write(REG_CONTROL, 32'hFF);
  control_check(REG_CONTROL, 32'hFF, 32'hFF, {what, ": CONTROL set after the reset"});
  control_write(REG_CONTROL, 32'h0);
  for (int gear = 0; gear < 3; gear++)
    control_write(reg_gear(2, gear), GEAR_RESET[gear]);
endtask

// core_rst_n low for half a core cycle, from a quarter cycle after a core
// edge, with every enable of CONTROL set, and a phase change on either side
// of it. A pulse with no core edge inside it gives the shortest core reset,
// two core cycles, which a one-cycle pulse also gives when its fall meets the
// synchronizer's first plain flop in its setup window and resolves late. A
// skipped enable leaves three core cycles between two cfg edges, so at some
// delay the whole core reset falls between cfg edges, and the enables must
// clear all the same. The pulse falls after the core edge that is delay
// edges after E0, and the phase input is held from the fourth cycle after E0,
// so the core reset, which asserts on the third edge after the fall, moves
// across the change as the delay goes from 0 to 7.
task automatic pulses_core_phase(input bit doubled, input int delay);
  string what;

  what = $sformatf("core_rst_n for half a cycle, %0d edges after E0, %s enable", delay,
                   doubled ? "doubled" : "skipped");
  control_write(REG_CONTROL, 32'hFF);
  control_check(REG_CONTROL, 32'hFF, 32'hFF, {what, ": CONTROL before the reset"});

  cfg_sample_phase();
  while (control_phase_value !== doubled)
    cfg_sample_phase();
  fork
    begin
      @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
      #(0.25 * period_ns);
      core_rst_n = 1'b0;
      #(0.5 * period_ns);
      core_rst_n = 1'b1;
    end
    begin
      repeat (4) cfg_sample_phase();
      control_phase_stuck = 1'b1;
      cfg_sample_phase();
      control_phase_stuck = 1'b0;
    end
  join
  pulses_core_wait(what);
  control_check(REG_CONTROL, 32'h0, 32'hFF, {what, ": CONTROL"});
endtask

task automatic run_test_reset_pulses();
  control_measure_clock();
  tap_reset_trst();
  table_write(3, 2, 10, table_pattern(3, 2, 10, 21));

  // cfg_rst_n across both phase changes
  control_phase_take();
  for (int doubled = 0; doubled <= 1; doubled++)
    for (int offset = 0; offset <= 6; offset++)
      pulses_cfg(doubled, offset);

  // core_rst_n across both phase changes
  for (int doubled = 0; doubled <= 1; doubled++)
    for (int delay = 0; delay <= 7; delay++)
      pulses_core_phase(doubled, delay);
  control_phase_give_back();

  // core_rst_n at four places in the cycle
  control_write(reg_span(3), PULSES_SPAN);
  control_write(REG_TABLE_ADDRESS, PULSES_TABLE_ADDRESS);
  for (int placement = 0; placement < 4; placement++)
    pulses_core(0.1 + 0.25 * placement, placement % 2 == 1);
  $display("reset_pulses: finished at %.3f us", $realtime / 1000.0);
endtask

// ---------------------------------------------------------------------------
// +test=bist_tap_reset

// A BIST from the TAP ends with one bank failing, and BIST_STATUS is then
// captured on a rising TCK edge near a core reset. Edge 0 is the first
// rising edge after core_rst_n falls. The capture must hold the run's result
// or be all zeros.
localparam int TAP_RESET_IDLE_STEPS = 4;
localparam realtime TAP_RESET_PERIOD = 20.0;

task automatic tap_reset_capture(input int edges, input bit long_pulse);
  logic [65:0] result;
  logic [65:0] captured;
  logic [63:0] fails;
  logic [31:0] status;
  longint start;
  realtime reference;
  realtime capture_time;
  realtime lead;
  logic bit_out;
  string what;

  what = $sformatf("BIST_STATUS captured at TCK edge %0d after a %s core_rst_n", edges,
                   long_pulse ? string'("60 ns") : string'("one-cycle"));
  fails = '0;
  fails[8 * 6 + 2] = 1'b1;
  result = {fails, 2'b10};
  bist_plant_fault("u_lane6*g_bank[2].u_bank", 40, 17, 1'b1);
  tap_bist_start();
  bist_wait_running(what, start);
  bist_wait_done(start, what, status);
  control_check(REG_BIST_STATUS, 32'h6, 32'h7, {what, ": BIST_STATUS over AXI before the reset"});
  control_check(REG_BIST_FAIL1, fails[63:32], '1, {what, ": BIST_FAIL1 before the reset"});
  bist_clear_fault();
  tap_instruction(TAP_BIST_STATUS);

  // The reset falls about lead ns before edge 0, 300 ps after a core edge.
  // TCK and the core clock drift by a quarter of a core cycle per TCK period,
  // so each placement meets the core clock at another phase.
  lead = long_pulse ? 12.0 : 2.0;
  @(posedge tck);
  reference = $realtime;
  capture_time = reference + TAP_RESET_PERIOD * (TAP_RESET_IDLE_STEPS + 3);
  fork
    begin
      tap_steps(1'b0, TAP_RESET_IDLE_STEPS);
      tap_steps(1'b1, 1);
      tap_steps(1'b0, 2);
      if ($realtime - capture_time > 0.001 || capture_time - $realtime > 0.001)
        fail($sformatf("%s: capture edge at %.3f ns, expected %.3f ns", what, $realtime, capture_time));
      for (int i = 0; i < 66; i++) begin
        tap_step(i == 65, 1'b0, bit_out);
        captured[i] = bit_out;
      end
      tap_steps(1'b1, 1);
      tap_steps(1'b0, 1);
    end
    begin
      #(capture_time - reference - TAP_RESET_PERIOD * edges - lead - period_ns);
      @(posedge core_clk);
      #300ps;
      core_rst_n = 1'b0;
      #(long_pulse ? 60.0 : period_ns);
      core_rst_n = 1'b1;
    end
  join

  if (captured === result)
    $display("bist_tap_reset: %s: the run's result", what);
  else if (captured === '0)
    $display("bist_tap_reset: %s: zeros", what);
  else
    fail($sformatf("%s: 0x%017h, expected 0x%017h or zeros", what, captured, result));
  pulses_core_wait(what);
  control_check(REG_BIST_STATUS, 32'h0, 32'h7, {what, ": BIST_STATUS over AXI after the reset"});
endtask

task automatic run_test_bist_tap_reset();
  logic [65:0] captured;

  control_measure_clock();
  tap_reset_trst();
  for (int long_pulse = 0; long_pulse <= 1; long_pulse++)
    for (int edges = 0; edges <= 5; edges++)
      tap_reset_capture(edges, long_pulse);
  tap_bist_status(captured);
  if (captured !== '0)
    fail($sformatf("TAP BIST_STATUS after the core resets: 0x%017h, expected zeros", captured));
  $display("bist_tap_reset: finished at %.3f us", $realtime / 1000.0);
endtask
