// Memory BIST runs: every word of the macros, and a run that ends under traffic

// Measured run
// The length of a run is bounded from the ports. running is set after the
// edge W at which the start is written, and a BIST_STATUS read is taken at
// the edge at which axi_rvalid rises. Whether such a read sees a change made
// on that same edge moves the set and the fall of running alike, so the run
// lasts at least (last read running) - (first read running) + 1 and at most
// (first read done) - W - 1 core cycles.
longint      bist_start_edge;
longint      bist_first_running;
longint      bist_last_running;
longint      bist_done_edge;
logic [31:0] bist_done_status;
int          bist_shortest;
int          bist_longest;

task automatic bist_start_measured();
  control_write(REG_BIST_CONTROL, 32'h1);
  bist_start_edge = axi_write_edge + 1;
  bist_first_running = -1;
  bist_last_running = -1;
  bist_done_edge = -1;
endtask

// Reads BIST_STATUS back to back until the run is done, or with
// until_running set, until it is seen running
task automatic bist_poll(input bit until_running, input string what);
  logic [31:0] status;
  logic [1:0] response;
  longint sample;
  int reads = 400;

  for (int i = 0; i < reads; i++) begin
    axi_read(REG_BIST_STATUS, status, response);
    sample = axi_data_edge - 1;
    if (response !== RESP_OKAY) begin
      fail($sformatf("%s: BIST_STATUS read %s", what, response_name(response)));
      return;
    end
    if (status[1] === 1'b1) begin
      bist_done_edge = sample;
      bist_done_status = status;
      if (status[0] !== 1'b0)
        fail($sformatf("%s: BIST_STATUS 0x%08h shows running and done", what, status));
      return;
    end
    if (status[0] === 1'b1) begin
      if (bist_first_running < 0)
        bist_first_running = sample;
      bist_last_running = sample;
      if (until_running)
        return;
    end else if (status[2:0] !== 3'b000 || bist_first_running >= 0) begin
      fail($sformatf("%s: BIST_STATUS 0x%08h before the run is done", what, status));
      return;
    end
  end
  fail($sformatf("%s: BIST not %s after %0d status reads", what, until_running ? "running" : "done", reads));
endtask

// A run over W words takes one clearing cycle, ten March C- operations per
// word and three cycles of pipeline.
task automatic bist_check_length(input int words, input string what);
  int expected;

  if (bist_done_edge < 0)
    return;
  expected = 1 + 10 * words + 3;
  bist_longest = int'(bist_done_edge - bist_start_edge - 1);
  if (bist_first_running < 0) begin
    fail($sformatf("%s: no BIST_STATUS read saw the run before done", what));
    bist_shortest = 0;
  end else begin
    bist_shortest = int'(bist_last_running - bist_first_running + 1);
  end
  $display("%s: BIST of %0d-word macros lasted %0d to %0d core cycles", what, words, bist_shortest,
           bist_longest);
  if (bist_longest < 10 * words)
    fail($sformatf("%s: BIST done at most %0d core cycles after it started, March C- over %0d words takes %0d",
                   what, bist_longest, words, 10 * words));
  else if (expected < bist_shortest || expected > bist_longest)
    fail($sformatf("%s: BIST lasted %0d to %0d core cycles, expected %0d", what, bist_shortest, bist_longest,
                   expected));
endtask

// Status and fail bits of the banks that the build has
task automatic bist_check_result(input int banks, input logic [63:0] expected, input string what);
  logic [31:0] low;
  logic [31:0] high;
  logic [63:0] present = '0;

  for (int lane = 0; lane < LANES; lane++)
    for (int bank = 0; bank < banks; bank++)
      present[8 * lane + bank] = 1'b1;
  if (bist_done_edge >= 0 && bist_done_status[2:0] !== {expected != 0, 2'b10})
    fail($sformatf("%s: BIST_STATUS 0x%08h at done, expected done%s", what, bist_done_status,
                   expected != 0 ? " with a fail" : " without fails"));
  control_read(REG_BIST_FAIL0, low);
  control_read(REG_BIST_FAIL1, high);
  if (({high, low} & present) !== expected)
    fail($sformatf("%s: BIST_FAIL1/0 0x%08h_%08h, expected 0x%016h", what, high, low, expected));
endtask

// ---------------------------------------------------------------------------
// +test=bist_words

localparam logic [63:0] BIST_WORDS_TAPS = {16'hBA99, 16'h3456, 16'hDCBB, 16'h1234};
localparam int BIST_WORDS_CONTEXTS [3] = '{0, 33, 63};

// In the 4-bank build group g of lane g lies in the lower half of its bank's
// macro for g below 4 and in words 64 to 127 for the rest.
task automatic run_test_bist_words();
  logic [31:0] id;
  logic [63:0] fails;
  int banks;
  int words;
  int bank;
  string what;

  control_measure_clock();
  bist_clear_fault();
  control_read(REG_ID, id);
  banks = int'(id[7:0]);
  words = banks < 8 ? 128 : 64;
  $display("bist_words: %0d banks of %0d-word macros", banks, words);
  if (banks < 4 || banks > 8) begin
    fail($sformatf("bist_words: ID 0x%08h gives %0d banks", id, banks));
    return;
  end

  // Lower and upper groups
  for (int group = 0; group < 8; group++)
    foreach (BIST_WORDS_CONTEXTS[i])
      table_write(group, group, BIST_WORDS_CONTEXTS[i], BIST_WORDS_TAPS);
  for (int group = 0; group < 8; group++)
    foreach (BIST_WORDS_CONTEXTS[i])
      table_expect(group, group, BIST_WORDS_CONTEXTS[i], BIST_WORDS_TAPS, "before the BIST");

  // Run without a fault
  what = "BIST over every word";
  bist_start_measured();
  bist_poll(1'b0, what);
  bist_check_length(words, what);
  bist_check_result(banks, '0, what);
  for (int group = 0; group < 8; group++)
    foreach (BIST_WORDS_CONTEXTS[i])
      table_expect(group, group, BIST_WORDS_CONTEXTS[i], '0, "after the BIST");

  // Read fault in the last word of a bank, which holds group 6 at context 63
  bank = 6 % banks;
  what = $sformatf("BIST with a fault in word %0d of lane 6 bank %0d", words - 1, bank);
  bist_plant_fault($sformatf("u_lane6*g_bank[%0d].u_bank", bank), words - 1, 37, 1'b1);
  bist_start_measured();
  bist_poll(1'b0, what);
  bist_clear_fault();
  bist_check_length(words, what);
  fails = '0;
  fails[8 * 6 + bank] = 1'b1;
  bist_check_result(banks, fails, what);
endtask

// ---------------------------------------------------------------------------
// +test=bist_traffic

// Every symbol of every lane carries the same samples and decisions
// (context 30), so each bank updates its group of that context in every
// cycle. S_level 15 holds level 3 at its reset value.
localparam int BIST_TRAFFIC_SAMPLE = 5;
localparam int BIST_TRAFFIC_SOFT = 511;
localparam logic [5:0] BIST_TRAFFIC_DECISION = {2'd2, 2'd3, 2'd1};
localparam int BIST_TRAFFIC_CONTEXT = 30;
localparam int BIST_TRAFFIC_LEVEL = 18432;
localparam logic [31:0] BIST_TRAFFIC_GEAR = {4'd15, 4'd6, 4'd0, 20'hFFFFF};
localparam int BIST_TRAFFIC_WAIT = 160;
localparam int BIST_TRAFFIC_AFTER = 40;

// Update of tap k of group g by the gradient rule. Every sample is the same,
// so the linear regressors are that sample and the products its square,
// whatever L and Q are.
function automatic logic [15:0] bist_traffic_delta(input int group, input int tap);
  logic signed [15:0] regressor;
  int shift;
  bit neg;

  if (group < 4) begin
    regressor = 16'(BIST_TRAFFIC_SAMPLE);
    shift = 0;
  end else begin
    regressor = group == 7 && tap == 3 ? 16'sd4096 : 16'(BIST_TRAFFIC_SAMPLE * BIST_TRAFFIC_SAMPLE);
    shift = 6;
  end
  neg = 64 * BIST_TRAFFIC_SOFT - BIST_TRAFFIC_LEVEL < 0;
  return neg ? regressor >>> shift : (-regressor) >>> shift;
endfunction

function automatic logic [63:0] bist_traffic_taps(input int group, input int updates);
  logic [63:0] taps;
  for (int k = 0; k < 4; k++)
    taps[16 * k +: 16] = 16'(updates * $signed(bist_traffic_delta(group, k)));
  return taps;
endfunction

// Update port checker
// The i-th update of a group after the run must carry i times its delta.
bit bist_traffic_watch = 1'b0;
int bist_traffic_updates[8][8];
int bist_traffic_misses[8][8];
int bist_traffic_lane_misses[8];

task automatic bist_traffic_check(input int lane, input int group);
  logic [63:0] taps;
  logic [39:0] expected;
  logic [39:0] seen;
  logic [5:0] context_seen;

  taps = bist_traffic_taps(group, bist_traffic_updates[lane][group]);
  expected = {taps[63:54], taps[47:38], taps[31:22], taps[15:6]};
  seen = upd_taps[320 * lane + 40 * group +: 40];
  context_seen = upd_context[48 * lane + 6 * group +: 6];
  if (seen === expected && context_seen === 6'(BIST_TRAFFIC_CONTEXT))
    return;
  bist_traffic_misses[lane][group]++;
  bist_traffic_lane_misses[lane]++;
  if (bist_traffic_lane_misses[lane] == 1)
    fail($sformatf("update %0d of lane %0d group %0d after the BIST: context %0d taps 0x%010h, expected %0d 0x%010h",
                   bist_traffic_updates[lane][group], lane, group, context_seen, seen, BIST_TRAFFIC_CONTEXT,
                   expected));
endtask

initial forever begin : bist_traffic_monitor
  @(negedge core_clk);
  #2ps;
  if (bist_traffic_watch)
    for (int lane = 0; lane < 8; lane++)
      for (int group = 0; group < 8; group++)
        if (upd_valid[8 * lane + group] !== 1'b0) begin
          bist_traffic_updates[lane][group]++;
          bist_traffic_check(lane, group);
        end
end

task automatic run_test_bist_traffic();
  logic [31:0] id;
  int banks;
  int missed;
  bit shared;
  longint stop_cycle;
  longint done_seen;
  string what;

  control_measure_clock();
  bist_clear_fault();
  control_read(REG_ID, id);
  banks = int'(id[7:0]);
  foreach (bist_traffic_updates[lane, group]) begin
    bist_traffic_updates[lane][group] = 0;
    bist_traffic_misses[lane][group] = 0;
  end
  foreach (bist_traffic_lane_misses[lane])
    bist_traffic_lane_misses[lane] = 0;

  // Settings
  for (int lane = 0; lane < LANES; lane++) begin
    control_write(reg_span(lane), 32'h0000_0702);
    control_write(reg_gear(lane, 0), BIST_TRAFFIC_GEAR);
  end

  // Enables set again during the run, then traffic in every cycle. The
  // enables wait until the first element has written every word, so that a
  // held update shows as known wrong taps rather than as unknowns.
  what = "BIST under traffic";
  bist_start_measured();
  bist_poll(1'b1, what);
  core_cycles(BIST_TRAFFIC_WAIT);
  control_write(REG_CONTROL, 32'hFF);
  @(negedge core_clk);
  #1ps;
  smp_window = {8 * 4 * 19{7'(BIST_TRAFFIC_SAMPLE)}};
  smp_soft = {8 * 4{10'(BIST_TRAFFIC_SOFT)}};
  smp_decision = {8 * 4{BIST_TRAFFIC_DECISION}};
  smp_valid = '1;
  bist_traffic_watch = 1'b1;
  control_check(REG_CONTROL, 32'hFF, 32'hFF, "CONTROL set during the BIST");
  bist_poll(1'b0, what);
  done_seen = axi_core_edge;
  bist_check_length(banks < 8 ? 128 : 64, what);
  bist_check_result(banks, '0, what);

  // Traffic stops a while after done is read
  while (axi_core_edge < done_seen + BIST_TRAFFIC_AFTER)
    @(posedge core_clk);
  @(negedge core_clk);
  #1ps;
  smp_valid = '0;
  stop_cycle = axi_core_edge;
  core_cycles(16);
  control_write(REG_CONTROL, 32'h0);
  core_cycles(8);

  // Every group of context 30 holds its updates times its delta. A bank that
  // holds two groups serves each of them every second cycle.
  missed = 0;
  foreach (bist_traffic_misses[lane, group])
    missed += bist_traffic_misses[lane][group];
  if (missed > 0)
    fail($sformatf("%0d updates after the BIST do not build on zero", missed));
  for (int lane = 0; lane < LANES; lane++)
    for (int group = 0; group < 8; group++) begin
      shared = group % banks + banks < 8;
      if (bist_traffic_updates[lane][group] < (stop_cycle - done_seen - 4) / (shared ? 2 : 1) - 1)
        fail($sformatf("lane %0d group %0d: %0d updates in the %0d core cycles of traffic after done", lane, group,
                       bist_traffic_updates[lane][group], stop_cycle - done_seen));
      table_expect(lane, group, BIST_TRAFFIC_CONTEXT, bist_traffic_taps(group, bist_traffic_updates[lane][group]),
                   $sformatf("after %0d updates", bist_traffic_updates[lane][group]));
    end
  bist_traffic_watch = 1'b0;
  $display("bist_traffic: %0d updates of lane 0 group 0 after the BIST", bist_traffic_updates[0][0]);
endtask
