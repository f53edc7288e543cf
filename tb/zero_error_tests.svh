// Release 1.3's zero-error rule, +test=zero_error
//
// Levels can't be seen at the ports, so the directed part keeps its own copy
// of the level rule (zt_level) and of the tap arithmetic (zt_taps), and checks
// the sign of every tap update and the statistics of every lane. A level that
// moved where it must not shows in the signs of the symbols that follow, so
// each phase ends with symbols that tell. +zero_error_part=vectors or
// =directed runs one part alone.
//
// Every window sample is +63, so the regressors are 63, 3969 and 4096, and
// symbol s has d_prev = s, so an update's context names its symbol.

localparam int ZT_S_LIN = 2;
localparam int ZT_S_PROD = 6;
localparam int ZT_LEVEL_RESET [4] = '{-18432, -6144, 6144, 18432};

// Acceptance of a cycle's symbols: sure (enable set long before), gated (the
// enable may be clear, and an update shows that they were taken) or blind
// (during a BIST, which makes no update)
localparam int ZT_SURE = 0;
localparam int ZT_GATED = 1;
localparam int ZT_BLIND = 2;

typedef struct {
  int count;
  int kind;
  int level[4];
  int soft_output[4];
  int context_number[4];
  bit neg[4];
} zt_row_t;

int          zt_level[4];
int          zt_level_shift;
int          zt_kind;
zt_row_t     zt_plan[$];
zt_row_t     zt_rows[longint];
int          zt_next_decision;
int          zt_random;
bit          zt_monitor_on = 1'b0;
bit          zt_taps_known = 1'b0;
logic [15:0] zt_taps[int];
bit          zt_traffic_on = 1'b0;
longint      zt_stat_expected[8][4][2];
longint      zt_stat_maybe[8][4][2];
int          zt_zeros_sent;
int          zt_updates_checked;
int          zt_taps_checked;
string       zt_plan_error = "";

// Loop bounds in variables: the simulator that builds the bench for sign-off
// unrolls loops with constant bounds, and it copies a function or task body
// into every caller, so the phases hand their cycles to one process (the
// plan server below) instead of calling zt_push themselves.
int          zt_lanes = 8;
int          zt_groups = 8;
int          zt_taps_per_group = 4;
int          zt_levels = 4;
int          zt_gears = 4;
int          zt_window_samples = 8 * 4 * 19;

function automatic int zt_step();
  return zt_level_shift <= 6 ? 64 >> zt_level_shift : 0;
endfunction

function automatic int zt_saturate(input int value);
  return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
endfunction

// Soft output whose error on level k is exactly zero
int zt_m_missed = -1;

function automatic int zt_m(input int k);
  if (zt_level[k] % 64 != 0)
    zt_m_missed = k;
  return zt_level[k] / 64;
endfunction

// One cycle of symbols into the plan, with what the specification gives for
// it: each symbol's neg, and at the end of the cycle the level moves
function automatic void zt_push(input int count, input int levels[4], input int softs[4]);
  zt_row_t row;
  int moves[4];
  int error;
  moves = '{0, 0, 0, 0};
  row.count = count;
  row.kind = zt_kind;
  zt_next_decision = (zt_next_decision + 1) % 4;
  for (int s = 0; s < 4; s++) begin
    row.level[s] = levels[s];
    row.soft_output[s] = softs[s];
    row.context_number[s] = 16 * s + 4 * levels[s] + (zt_next_decision + s) % 4;
    row.neg[s] = 1'b0;
    if (s >= count)
      continue;
    if ((softs[s] < -512 || softs[s] > 511) && zt_plan_error.len() == 0)
      zt_plan_error = $sformatf("the bench asks for soft output %0d", softs[s]);
    error = 64 * softs[s] - zt_level[levels[s]];
    row.neg[s] = error < 0;
    if (error > 0)
      moves[levels[s]]++;
    else if (error < 0)
      moves[levels[s]]--;
    else
      zt_zeros_sent++;
  end
  for (int k = 0; k < 4; k++)
    zt_level[k] = zt_saturate(zt_level[k] + moves[k] * zt_step());
  zt_plan.push_back(row);
endfunction

// Plan server
int zt_request_count;
int zt_request_levels[4];
int zt_request_softs[4];
int zt_requests = 0;
int zt_answers = 0;

initial forever begin : zt_plan_server
  wait (zt_requests != zt_answers);
  zt_push(zt_request_count, zt_request_levels, zt_request_softs);
  zt_answers++;
end

// Each request takes a picosecond, because the simulator that builds the
// bench for sign-off allows only so many rounds of its active region in one
// time step, and a phase plans a hundred cycles or more at once.
task automatic zt_request(input int count, input int levels[4], input int softs[4]);
  #1ps;
  zt_request_count = count;
  zt_request_levels = levels;
  zt_request_softs = softs;
  zt_requests++;
  wait (zt_answers == zt_requests);
endtask

task automatic zt_one(input int k, input int soft_output);
  zt_request(1, '{k, 0, 0, 0}, '{soft_output, 0, 0, 0});
endtask

task automatic zt_four(input int k, input int soft0, input int soft1, input int soft2, input int soft3);
  zt_request(4, '{k, k, k, k}, '{soft0, soft1, soft2, soft3});
endtask

task automatic zt_idle(input int cycles);
  repeat (cycles)
    zt_request(0, '{0, 0, 0, 0}, '{0, 0, 0, 0});
endtask


function automatic int zt_pick(input int range_size);
  zt_random = zt_random * 1103515245 + 12345;
  return ((zt_random >>> 16) & 32'h7FFF) % range_size;
endfunction

// One cycle of exact zeros on levels that stand on a multiple of 64
task automatic zt_push_zeros();
  int levels[4];
  int softs[4];
  int count;
  int k;
  count = 1 + zt_pick(4);
  for (int s = 0; s < 4; s++) begin
    do k = zt_pick(4); while (zt_level[k] % 64 != 0);
    levels[s] = k;
    softs[s] = zt_m(k);
  end
  zt_request(count, levels, softs);
endtask

// Drives the plan, one row a cycle, on falling edges
task automatic zt_drive();
  zt_row_t row;
  logic [3:0] valid;
  logic [39:0] soft_bits;
  logic [23:0] decision;
  while (zt_plan.size() > 0) begin
    row = zt_plan.pop_front();
    valid = '0;
    soft_bits = '0;
    decision = '0;
    for (int s = 0; s < row.count; s++) begin
      valid[s] = 1'b1;
      soft_bits[10 * s +: 10] = 10'(row.soft_output[s]);
      decision[6 * s +: 6] = {2'(row.context_number[s]), 2'(row.level[s]), 2'(s)};
    end
    @(negedge core_clk);
    smp_valid = {8{valid}};
    smp_soft = {8{soft_bits}};
    smp_decision = {8{decision}};
    for (int i = 0; i < zt_window_samples; i++)
      smp_window[7 * i +: 7] = 7'd63;
    zt_rows[cycle] = row;
  end
endtask

int zt_drives = 0;
int zt_driven = 0;

initial forever begin : zt_driver
  wait (zt_drives != zt_driven);
  zt_drive();
  zt_driven++;
end

task automatic zt_drive_plan();
  zt_drives++;
  wait (zt_driven == zt_drives);
endtask

task automatic zt_run(input int idle_cycles = 12);
  zt_idle(idle_cycles);
  zt_drive_plan();
  if (zt_m_missed >= 0) begin
    fail($sformatf("zero_error: the bench asked for an exact zero on level %0d, which stands at %0d off a multiple of 64",
                   zt_m_missed, zt_level[zt_m_missed]));
    zt_m_missed = -1;
  end
  if (zt_plan_error.len() > 0) begin
    fail({"zero_error: ", zt_plan_error});
    zt_plan_error = "";
  end
endtask

// Exact zeros every cycle while zt_traffic_on is set
task automatic zt_zero_traffic();
  while (zt_traffic_on) begin
    zt_push_zeros();
    zt_drive_plan();
  end
  zt_idle(1);
  zt_drive_plan();
endtask

// Tap update as the specification gives it, every sample at +63
function automatic logic [15:0] zt_new_tap(input logic [15:0] old, input int group, input int k, input bit neg);
  int regressor;
  int delta;
  regressor = group < 4 ? 63 : (group == 7 && k == 3) ? 4096 : 63 * 63;
  delta = (neg ? regressor : -regressor) >>> (group < 4 ? ZT_S_LIN : ZT_S_PROD);
  return 16'(zt_saturate(int'($signed(old)) + delta));
endfunction

// Update port, at each rising edge, against the symbols of six cycles before
task automatic zt_check_port();
  zt_row_t row;
  bit have;
  logic [7:0] valid;
  int context_number;
  int slot;
  logic [15:0] expected;
  logic [9:0] port_tap;
  longint sent;
  int index;

  sent = cycle - 6;
  have = zt_rows.exists(sent);
  if (have) begin
    row = zt_rows[sent];
    zt_rows.delete(sent);
    have = row.count > 0;
  end
  for (int lane = 0; lane < zt_lanes; lane++) begin
    valid = upd_valid[8 * lane +: 8];
    if ($isunknown(valid)) begin
      fail($sformatf("zero_error: lane %0d upd_valid is %b", lane, valid));
      continue;
    end
    if (!have) begin
      if (valid != 0)
        fail($sformatf("zero_error: lane %0d updates groups %08b, but no symbol was sent six cycles before",
                       lane, valid));
      continue;
    end
    if (valid == 0) begin
      if (row.kind == ZT_SURE)
        fail($sformatf("zero_error: lane %0d makes no update for the %0d symbols of core cycle %0d", lane,
                       row.count, sent));
      if (row.kind == ZT_BLIND)
        for (int s = 0; s < row.count; s++)
          zt_stat_maybe[lane][row.level[s]][row.neg[s]]++;
      continue;
    end
    if (valid != 8'hFF)
      fail($sformatf("zero_error: lane %0d updates groups %08b for the symbols of core cycle %0d; each bank grants one",
                     lane, valid, sent));
    for (int s = 0; s < row.count; s++)
      zt_stat_expected[lane][row.level[s]][row.neg[s]]++;
    zt_updates_checked++;
    for (int group = 0; group < zt_groups; group++) begin
      if (!valid[group])
        continue;
      context_number = upd_context[48 * lane + 6 * group +: 6];
      slot = -1;
      for (int s = 0; s < row.count; s++)
        if (row.context_number[s] == context_number)
          slot = s;
      if (slot < 0) begin
        fail($sformatf("zero_error: lane %0d group %0d updates context %0d, which no symbol of core cycle %0d has",
                       lane, group, context_number, sent));
        continue;
      end
      if (!zt_taps_known)
        continue;
      for (int k = 0; k < zt_taps_per_group; k++) begin
        index = ((8 * lane + group) * 64 + context_number) * 4 + k;
        expected = zt_new_tap(zt_taps.exists(index) ? zt_taps[index] : 16'h0, group, k, row.neg[slot]);
        port_tap = upd_taps[320 * lane + 40 * group + 10 * k +: 10];
        if (port_tap !== expected[15:6])
          fail($sformatf("zero_error: lane %0d group %0d context %0d tap %0d shows %03h, expected %03h: the update of a symbol with soft output %0d on level %0d and neg = %0d, core cycle %0d",
                         lane, group, context_number, k, port_tap, expected[15:6], row.soft_output[slot],
                         row.level[slot], row.neg[slot], sent));
        zt_taps[index] = expected;
        zt_taps_checked++;
      end
    end
  end
endtask

always @(posedge core_clk)
  if (zt_monitor_on)
    zt_check_port();

// Statistics since the last snapshot: exact, except for symbols that a BIST
// may or may not have taken
task automatic zt_check_statistics(input string what);
  logic [31:0] data;
  longint counted;
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  core_cycles(8);
  counted = 0;
  for (int lane = 0; lane < zt_lanes; lane++)
    for (int level = 0; level < zt_levels; level++)
      for (int negative = 0; negative < 2; negative++) begin
        control_read(reg_stat(lane, level, negative), data);
        counted += data;
        if (data < zt_stat_expected[lane][level][negative]
            || data > zt_stat_expected[lane][level][negative] + zt_stat_maybe[lane][level][negative])
          fail($sformatf("zero_error, %s: lane %0d level %0d counts %0d error signs with neg = %0d, expected %0d%s",
                         what, lane, level, data, negative, zt_stat_expected[lane][level][negative],
                         zt_stat_maybe[lane][level][negative] == 0 ? "" :
                         $sformatf(" to %0d", zt_stat_expected[lane][level][negative] + zt_stat_maybe[lane][level][negative])));
        zt_stat_expected[lane][level][negative] = 0;
        zt_stat_maybe[lane][level][negative] = 0;
      end
  if (counted == 0)
    fail($sformatf("zero_error, %s: no error sign counted", what));
  $display("zero_error: %s: %0d error signs counted, levels %0d %0d %0d %0d", what, counted, zt_level[0],
           zt_level[1], zt_level[2], zt_level[3]);
endtask

// S_level in every gear of every lane, written with the enable clear
task automatic zt_level_shift_set(input int shift);
  control_write(REG_CONTROL, 32'h0);
  core_cycles(8);
  for (int lane = 0; lane < zt_lanes; lane++)
    for (int gear = 0; gear < zt_gears; gear++)
      control_write(reg_gear(lane, gear), {4'(shift), 4'(ZT_S_PROD), 4'(ZT_S_LIN), 20'hF_FFFF});
  control_write(REG_CONTROL, 32'hFF);
  core_cycles(16);
  zt_level_shift = shift;
endtask

// Exact zeros on each level, then a step away and back: a level above the
// bench's gives a negative sign on the first zero, one less than a step below
// gives one on the second, and one a whole step below gives none on the step
// down
task automatic zt_plan_zero_probe();
  int m;
  for (int k = 0; k < zt_levels; k++) begin
    m = zt_m(k);
    zt_one(k, m);
    zt_one(k, m);
    if (m > -512) begin
      zt_one(k, m - 1);
      zt_one(k, m - 1);
      zt_one(k, m);
    end else begin
      zt_one(k, m + 1);
      zt_one(k, m + 1);
      zt_one(k, m);
    end
  end
endtask

// Symbols just below and at each level: neg 1 for the largest soft output
// under the level and 0 for the next. With S_level above 6 they move nothing,
// and they place each level to within 64 below it.
task automatic zt_plan_frozen_probe();
  int below;
  for (int k = 0; k < zt_levels; k++) begin
    below = zt_level[k] - 1;
    below = below >= 0 ? below / 64 : -((-below + 63) / 64);
    if (below >= -512)
      zt_one(k, below);
    if (below + 1 <= 511)
      zt_one(k, below + 1);
  end
endtask

task automatic run_test_zero_error();
  logic [31:0] data;
  longint start;
  int m;
  string part;

  control_measure_clock();
  if (!$value$plusargs("zero_error_part=%s", part))
    part = "both";
  if (part != "both" && part != "vectors" && part != "directed") begin
    fail($sformatf("zero_error: +zero_error_part=%s, expected vectors, directed or both", part));
    return;
  end

  // Part 1: the lane model's case
  if (part != "directed") begin
    void'($value$plusargs("cases=%s", cases_folder));
    run_case({cases_folder, "/zero_error.vec"}, 1'b0, 0);
    check_mode = CHECK_OFF;
  end
  if (part == "vectors")
    return;

  // Part 2, directed
  zt_random = 12345;
  zt_next_decision = 0;
  zt_zeros_sent = 0;
  zt_updates_checked = 0;
  zt_taps_checked = 0;
  zt_kind = ZT_SURE;
  zt_level_shift = 0;
  foreach (zt_stat_expected[lane, level, negative]) begin
    zt_stat_expected[lane][level][negative] = 0;
    zt_stat_maybe[lane][level][negative] = 0;
  end
  control_write(REG_CONTROL, 32'h0);
  for (int lane = 0; lane < zt_lanes; lane++) begin
    control_write(reg_span(lane), SPAN_RESET);
    for (int gear = 0; gear < zt_gears; gear++)
      control_write(reg_gear(lane, gear), {4'd0, 4'(ZT_S_PROD), 4'(ZT_S_LIN), 20'hF_FFFF});
  end
  core_cycles(8);

  // 1. Core reset: the levels return to their reset values, which are
  // multiples of 64. Exact zeros run from before the enable is set.
  @(negedge core_clk);
  core_rst_n = 1'b0;
  control_raise(1'b1, 4);
  core_cycles(8);
  foreach (zt_level[k])
    zt_level[k] = ZT_LEVEL_RESET[k];
  zt_monitor_on = 1'b1;
  zt_kind = ZT_GATED;
  zt_traffic_on = 1'b1;
  fork
    zt_zero_traffic();
    begin
      core_cycles(10);
      control_write_after_reset(REG_CONTROL, 32'hFF, "zero_error: enable after core reset");
      control_check(REG_CONTROL, 32'hFF, 32'hFF, "zero_error: CONTROL after core reset");
      core_cycles(40);
      zt_traffic_on = 1'b0;
    end
  join
  zt_run();
  zt_check_statistics("exact zeros from the first cycle after a core reset");

  // 2. BIST started in traffic of exact zeros, and the enable set again
  // during it
  bist_clear_fault();
  zt_kind = ZT_BLIND;
  zt_traffic_on = 1'b1;
  fork
    zt_zero_traffic();
    begin
      core_cycles(20);
      control_write(REG_BIST_CONTROL, 32'h1);
      start = axi_write_edge;
      core_cycles(24);
      control_write(REG_CONTROL, 32'hFF);
      core_cycles(40);
      zt_traffic_on = 1'b0;
    end
  join
  zt_run();
  bist_wait_done(start, "zero_error: BIST in traffic of exact zeros", data);
  control_check(REG_BIST_STATUS, 32'h2, 32'h7, "zero_error: BIST_STATUS after the BIST");
  zt_check_statistics("exact zeros around a BIST start");
  zt_taps.delete();
  zt_taps_known = 1'b1;
  zt_kind = ZT_SURE;

  // 3. S_level 7 and 15: nothing moves, and the signs place the levels
  foreach (zt_level[k])
    if (zt_level[k] != ZT_LEVEL_RESET[k])
      fail($sformatf("zero_error: the bench has level %0d at %0d before phase 3", k, zt_level[k]));
  for (int shift = 7; shift <= 15; shift += 8) begin
    zt_level_shift_set(shift);
    zt_plan_frozen_probe();
    for (int k = 0; k < zt_levels; k++) begin
      m = zt_m(k);
      zt_one(k, m);
      zt_four(k, m, m - 1, m, m + 1);
      zt_four(k, m, m, m, m);
      zt_four(k, -512, 511, m, m - 2);
    end
    zt_plan_frozen_probe();
    zt_run();
  end
  zt_check_statistics("S_level 7 and 15");

  // 4. S_level 0: exact zeros on every level, at the level and one step
  // either side of it, four symbols of one level in a cycle, and soft
  // outputs at another level's value
  zt_level_shift_set(0);
  for (int k = 0; k < zt_levels; k++) begin
    m = zt_m(k);
    zt_one(k, m);
    zt_one(k, m);
    zt_one(k, m - 1);
    zt_one(k, m - 1);
    zt_one(k, m);
    zt_one(k, m);
    zt_one(k, m + 1);
    zt_one(k, m + 1);
    zt_one(k, m);
    zt_one(k, m);
  end
  for (int k = 0; k < zt_levels; k++) begin
    zt_one(k, zt_m((k + 1) % 4));
    zt_one(k, zt_m(k));
    zt_one(k, zt_m((k + 3) % 4));
    zt_one(k, zt_m(k));
  end
  for (int k = 0; k < zt_levels; k++) begin
    m = zt_m(k);
    zt_four(k, m, m, m + 1, m - 1);
    zt_four(k, m, m, m, m - 1);
    zt_four(k, m, m - 1, m - 1, m - 2);
    zt_four(k, m - 1, m - 1, m - 1, m - 1);
    zt_four(k, m - 1, m, m - 1, m - 1);
    zt_one(k, m - 1);
    zt_one(k, m);
  end
  zt_request(4, '{0, 1, 2, 3}, '{zt_m(0), zt_m(1), zt_m(2), zt_m(3)});
  zt_request(4, '{0, 0, 1, 1}, '{zt_m(0), zt_m(0) + 1, zt_m(1), zt_m(1) - 1});
  zt_request(4, '{2, 3, 2, 3}, '{zt_m(2), zt_m(3), zt_m(2) - 3, zt_m(3)});
  for (int k = 0; k < zt_levels; k++) begin
    zt_one(k, zt_m(k));
    zt_one(k, zt_m(k));
  end
  zt_run();
  zt_check_statistics("S_level 0, exact zeros on every level");

  // 5. Saturation at both ends, S_level 0
  for (int guard = 0; guard < 200 && zt_level[0] > -32768; guard++)
    zt_four(0, -512, -512, -512, -512);
  for (int guard = 0; guard < 200 && zt_level[3] < 32767; guard++)
    zt_four(3, 511, 511, 511, 511);
  zt_one(0, -512);
  zt_one(0, -512);
  zt_one(0, -512);
  zt_four(0, -512, -512, -511, -512);
  zt_four(0, -512, -512, -512, -512);
  zt_one(0, -512);
  zt_four(0, -512, -512, -512, -512);
  zt_one(0, -512);
  for (int i = 0; i < zt_levels; i++)
    zt_one(3, 511);
  zt_four(3, 511, 511, 510, 511);
  zt_four(3, 511, 511, 511, 511);
  zt_one(3, 511);
  zt_one(3, 511);
  zt_run();
  zt_check_statistics("S_level 0, saturation");

  // 6. S_level 6: a step of 1. Level 3 settles from +32767 onto +32704 and
  // level 1 and 2 onto the next multiple of 64 below, where they must stay.
  // A cycle of four symbols moves by 4, so the last few go singly.
  zt_level_shift_set(6);
  for (int guard = 0; guard < 100 && zt_level[3] != 32704; guard++)
    if (zt_level[3] - 32704 >= 4)
      zt_four(3, 511, 511, 511, 511);
    else
      zt_one(3, 511);
  zt_one(3, 511);
  zt_four(3, 511, 511, 511, 511);
  zt_one(0, -512);
  zt_one(0, -511);
  zt_one(0, -512);
  zt_one(0, -512);
  zt_four(0, -512, -512, -511, -512);
  zt_four(0, -512, -512, -512, -512);
  zt_one(0, -512);
  for (int k = 1; k <= 2; k++) begin
    m = zt_m(k);
    zt_one(k, m);
    zt_one(k, m - 1);
      for (int guard = 0; guard < 100 && zt_level[k] != 64 * (m - 1); guard++)
      if (zt_level[k] - 64 * (m - 1) >= 4)
        zt_four(k, m - 1, m - 1, m - 1, m - 1);
      else
        zt_one(k, m - 1);
    zt_one(k, m - 1);
    zt_four(k, m - 1, m - 1, m, m - 2);
    zt_four(k, m - 1, m, m - 1, m - 1);
    zt_one(k, m - 1);
    zt_one(k, m - 1);
  end
  zt_run();
  zt_check_statistics("S_level 6");

  // 7. cfg reset in traffic of exact zeros, then the enable. The cfg reset
  // leaves levels and statistics alone, and gear 0 returns to S_level 6 with
  // the same S_lin and S_prod.
  zt_kind = ZT_GATED;
  zt_traffic_on = 1'b1;
  fork
    zt_zero_traffic();
    begin
      core_cycles(30);
      @(negedge core_clk);
      cfg_rst_n = 1'b0;
      control_raise(1'b0, 4);
      core_cycles(8);
      control_check(REG_CONTROL, 32'h0, 32'hFF, "zero_error: CONTROL after cfg reset");
      core_cycles(10);
      control_write(REG_CONTROL, 32'hFF);
      core_cycles(40);
      zt_traffic_on = 1'b0;
    end
  join
  zt_run();
  zt_kind = ZT_SURE;
  zt_check_statistics("exact zeros from the first cycle after a cfg reset");

  // 8. The levels where phase 7 left them
  zt_level_shift_set(7);
  zt_plan_frozen_probe();
  zt_run();
  zt_level_shift_set(0);
  zt_plan_zero_probe();
  zt_run();
  zt_check_statistics("levels after the cfg reset");

  zt_monitor_on = 1'b0;
  control_write(REG_CONTROL, 32'h0);
  $display("zero_error: %0d exact zeros sent, %0d lane updates and %0d taps checked", zt_zeros_sent,
           zt_updates_checked, zt_taps_checked);
  foreach (zt_level[k])
    $display("zero_error: level %0d ends at %0d", k, zt_level[k]);
endtask
