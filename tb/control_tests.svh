// Control runs: registers, table access, resets, memory BIST and the TAP

localparam logic [1:0] RESP_OKAY = 2'b00;
localparam logic [1:0] RESP_SLVERR = 2'b10;
localparam logic [1:0] RESP_DECERR = 2'b11;

localparam logic [31:0] ID_VALUE = 32'h0001_0808;
localparam logic [31:0] SPAN_RESET = 32'h0000_0702;
localparam logic [31:0] SPAN_MASK = 32'h0000_0F03;
localparam logic [31:0] GEAR_RESET [4] = '{32'h6620_0400, 32'h5730_1000, 32'h4840_4000, 32'h3950_0000};

// A March C- run on 64-word macros
localparam int BIST_CYCLES = 640;
localparam int BIST_SLACK = 48;

function automatic string response_name(input logic [1:0] response);
  case (response)
    2'b00: return "OKAY";
    2'b01: return "EXOKAY";
    2'b10: return "SLVERR";
    2'b11: return "DECERR";
    default: return "unknown";
  endcase
endfunction

// Update port monitor, sampled mid-cycle
int          control_updates[8] = '{default: 0};
logic [5:0]  control_last_context[8][8];
logic [39:0] control_last_taps[8][8];

initial forever begin : control_update_monitor
  @(negedge core_clk);
  #2ps;
  for (int lane = 0; lane < 8; lane++)
    for (int group = 0; group < 8; group++)
      if (upd_valid[8 * lane + group] === 1'b1) begin
        control_updates[lane]++;
        control_last_context[lane][group] = upd_context[48 * lane + 6 * group +: 6];
        control_last_taps[lane][group] = upd_taps[320 * lane + 40 * group +: 40];
      end
end

function automatic int control_update_total();
  int total = 0;
  foreach (control_updates[lane])
    total += control_updates[lane];
  return total;
endfunction

// Sample traffic
// Every lane gets the same symbols. Soft outputs sit 100 LSB above or below
// the reset level of the decision, so the error sign is known while levels
// drift by far less than that. d_prev stays below 3, so contexts 48 to 63
// are never updated by traffic.
bit control_traffic_on = 1'b0;
bit control_traffic_full = 1'b0;
bit control_traffic_driving = 1'b0;
int control_sent[4][2] = '{default: '{default: 0}};
int control_sent_total = 0;

localparam int LEVEL_SOFT [4] = '{-288, -96, 96, 288};

initial forever begin : control_traffic
  logic [3:0] valid;
  logic [39:0] soft_bits;
  logic [23:0] decision;
  int level;
  int sign;

  @(negedge core_clk);
  #1ps;
  if (control_traffic_on) begin
    for (int s = 0; s < 4; s++) begin
      valid[s] = $urandom_range(0, 3) != 0 || control_traffic_full;
      level = $urandom_range(0, 3);
      sign = $urandom_range(0, 1);
      soft_bits[10 * s +: 10] = 10'(sign ? LEVEL_SOFT[level] - 100 : LEVEL_SOFT[level] + 100);
      decision[6 * s +: 6] = {2'($urandom_range(0, 3)), 2'(level), 2'($urandom_range(0, 2))};
      if (valid[s]) begin
        control_sent[level][sign]++;
        control_sent_total++;
      end
    end
    smp_valid = {8{valid}};
    smp_soft = {8{soft_bits}};
    smp_decision = {8{decision}};
    smp_window = '0;
    control_traffic_driving = 1'b1;
  end else if (control_traffic_driving) begin
    smp_valid = '0;
    control_traffic_driving = 1'b0;
  end
end

task automatic control_traffic_clear();
  foreach (control_sent[level, sign])
    control_sent[level][sign] = 0;
  control_sent_total = 0;
endtask

// Phase input override
// The tests take cfg_clk_en over from the bench's clock process with a
// force, and change it only in the drive phase, away from the rising edge
// at which the top samples it. A slip holds it low for one more cycle, which
// moves the cfg edges by one core cycle.
bit   control_phase_forced = 1'b0;
bit   control_phase_stuck = 1'b0;
int   control_phase_slips = 0;
logic control_phase_value;

initial forever begin : control_phase_driver
  @(negedge core_clk);
  #1ps;
  if (control_phase_forced && !control_phase_stuck) begin
    if (control_phase_slips > 0 && control_phase_value == 1'b0)
      control_phase_slips--;
    else
      control_phase_value = ~control_phase_value;
  end
end

task automatic control_phase_take();
  @(negedge core_clk);
  #2ps;
  control_phase_value = cfg_clk_en;
  force cfg_clk_en = control_phase_value;
  control_phase_forced = 1'b1;
  core_cycles(2);
endtask

task automatic control_phase_slip();
  control_phase_slips++;
  while (control_phase_slips > 0)
    @(posedge core_clk);
endtask

task automatic control_phase_stick(input logic value);
  @(negedge core_clk);
  #1ps;
  control_phase_stuck = 1'b1;
  control_phase_value = value;
endtask

task automatic control_phase_give_back();
  @(negedge core_clk);
  #1ps;
  release cfg_clk_en;
  control_phase_forced = 1'b0;
  control_phase_stuck = 1'b0;
  axi_check_handshakes = 1'b0;
  core_cycles(8);
  axi_phase_free = 1'b0;
  cfg_wait_edge();
  axi_check_handshakes = 1'b1;
endtask

// Finds the parity of the top's own cfg edges from the edge at which a read
// is taken (rvalid rises on it), then lets the master follow that parity.
// The read is dropped at once, before the next edge that could be a cfg edge.
task automatic control_phase_probe();
  longint found;
  logic [31:0] data;

  while (axi_read_busy)
    @(posedge core_clk);
  axi_read_busy = 1'b1;
  axi_check_handshakes = 1'b0;
  axi_check_rate = 1'b0;
  @(negedge core_clk);
  #1ps;
  axi_araddr = REG_ID;
  axi_arvalid = 1'b1;
  axi_rready = 1'b0;
  found = -1;
  for (int i = 0; i < 64 && found < 0; i++) begin
    @(negedge core_clk);
    #2ps;
    if (axi_rvalid === 1'b1)
      found = axi_core_edge - 1;
  end
  #1ps;
  axi_arvalid = 1'b0;
  if (found < 0) begin
    fail("phase probe: no read answered with cfg_clk_en stuck");
  end else begin
    data = axi_rdata;
    axi_phase_parity = found[0];
    axi_phase_free = 1'b1;
    axi_rready = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    #1ps;
    axi_rready = 1'b0;
    if (data !== ID_VALUE)
      fail($sformatf("phase probe: ID reads 0x%08h", data));
  end
  core_cycles(4);
  axi_check_handshakes = 1'b1;
  axi_check_rate = 1'b1;
  axi_read_busy = 1'b0;
endtask

// Table access
function automatic logic [31:0] table_address(input int lane, input int group, input int context_number,
                                              input bit write);
  return {15'd0, write, 4'd0, 3'(lane), 3'(group), 6'(context_number)};
endfunction

function automatic logic [63:0] table_pattern(input int lane, input int group, input int context_number,
                                              input int salt);
  logic [63:0] taps;
  for (int k = 0; k < 4; k++)
    taps[16 * k +: 16] = 16'(salt * 7919 + lane * 4099 + group * 1031 + context_number * 131 + k * 977 + 'h2A5);
  return taps;
endfunction

// Operation server
// Register, table and BIST steps are carried out by one process, and the
// tasks that the tests call only hand them over. The simulator copies a task
// body into every place that calls it, and the tests call these steps
// hundreds of times.
typedef enum int {
  OPERATION_WRITE,
  OPERATION_READ,
  OPERATION_CHECK,
  OPERATION_WRITE_AFTER_RESET,
  OPERATION_TABLE_SETUP,
  OPERATION_TABLE_WAIT,
  OPERATION_TABLE_WRITE,
  OPERATION_TABLE_READ,
  OPERATION_BIST_DONE,
  OPERATION_BIST_RUNNING,
  OPERATION_BIST_IDLE,
  OPERATION_BIST_FAILS
} operation_t;

operation_t  operation;
bit          operation_busy = 1'b0;
int          operation_requests = 0;
int          operation_answers = 0;
logic [15:0] operation_address;
logic [31:0] operation_data;
logic [31:0] operation_mask;
logic [3:0]  operation_strobe;
logic [1:0]  operation_response;
int          operation_lane;
int          operation_group;
int          operation_context;
bit          operation_write;
bit          operation_compare;
logic [63:0] operation_taps;
longint      operation_start;
string       operation_what;
logic [31:0] operation_result;
logic [63:0] operation_result_taps;
longint      operation_result_edge;

task automatic write_now(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input logic [1:0] expected);
  logic [1:0] response;
  axi_write_strobed(address, data, strobe, response);
  if (axi_write_aborted)
    fail($sformatf("write 0x%08h to 0x%04h was cut by a cfg reset", data, address));
  else if (response !== expected)
    fail($sformatf("write 0x%08h to 0x%04h with strobes %b: %s, expected %s", data, address, strobe,
                   response_name(response), response_name(expected)));
endtask

task automatic read_now(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
  logic [1:0] response;
  axi_read(address, data, response);
  if (axi_read_aborted)
    fail($sformatf("read of 0x%04h was cut by a cfg reset", address));
  else if (response !== expected)
    fail($sformatf("read of 0x%04h: %s, expected %s", address, response_name(response),
                   response_name(expected)));
endtask

task automatic table_setup_now(input int lane, input int group, input int context_number, input bit write,
                               input logic [63:0] taps);
  write_now(REG_TABLE_ADDRESS, table_address(lane, group, context_number, write), 4'hF, RESP_OKAY);
  if (write) begin
    write_now(REG_TABLE_WDATA0, taps[31:0], 4'hF, RESP_OKAY);
    write_now(REG_TABLE_WDATA1, taps[63:32], 4'hF, RESP_OKAY);
  end
endtask

task automatic table_wait_now(output logic [31:0] status, input string what);
  logic [1:0] response;
  for (int i = 0; i < 64; i++) begin
    axi_read(REG_TABLE_STATUS, status, response);
    if (response === RESP_OKAY && status[0] === 1'b0)
      return;
  end
  fail($sformatf("%s: table access still busy after 64 status reads", what));
endtask

// One table access through the registers. A write must give exactly one
// update event, on its own lane, group and context, with the upper ten bits
// of each tap. A read must give none.
task automatic table_access_now(input int lane, input int group, input int context_number, input bit write,
                                input logic [63:0] taps, input bit compare, input string caller,
                                output logic [63:0] read_taps);
  int previous[8];
  logic [31:0] status;
  string what;

  what = $sformatf("%s%stable %s lane %0d group %0d context %0d", caller, caller.len() > 0 ? ": " : "",
                   write ? "write" : "read", lane, group, context_number);
  table_setup_now(lane, group, context_number, write, taps);
  previous = control_updates;
  write_now(REG_TABLE_COMMAND, 32'd1, 4'hF, RESP_OKAY);
  table_wait_now(status, what);
  if (status[2:0] !== 3'b010)
    fail($sformatf("%s: TABLE_STATUS 0x%08h, expected done", what, status));
  if (!write) begin
    read_now(REG_TABLE_RDATA0, read_taps[31:0], RESP_OKAY);
    read_now(REG_TABLE_RDATA1, read_taps[63:32], RESP_OKAY);
  end
  if (!compare)
    return;

  for (int other = 0; other < 8; other++) begin
    if (other == lane && control_updates[other] - previous[other] != int'(write))
      fail($sformatf("%s: %0d update events on its lane", what, control_updates[other] - previous[other]));
    if (other != lane && control_updates[other] != previous[other])
      fail($sformatf("%s: %0d update events on lane %0d", what, control_updates[other] - previous[other], other));
  end
  if (write) begin
    if (control_last_context[lane][group] !== 6'(context_number))
      fail($sformatf("%s: update context %0d", what, control_last_context[lane][group]));
    for (int k = 0; k < 4; k++)
      if (control_last_taps[lane][group][10 * k +: 10] !== taps[16 * k + 6 +: 10])
        fail($sformatf("%s: update tap %0d is 0x%03h, expected 0x%03h", what, k,
                       control_last_taps[lane][group][10 * k +: 10], taps[16 * k + 6 +: 10]));
  end else if (read_taps !== taps) begin
    fail($sformatf("%s: holds 0x%016h, expected 0x%016h", what, read_taps, taps));
  end
endtask

// The start edge is the AXI write of the start, or the first read that saw
// the run, so done may be seen a little before 640 cycles from it. A run is
// too long only if a read saw it still running after 640 cycles and the
// slack, because the polling may start late.
task automatic bist_done_now(input longint start, input string what, output logic [31:0] status);
  longint seen;
  bit reported = 1'b0;
  for (int i = 0; i < 400; i++) begin
    read_now(REG_BIST_STATUS, status, RESP_OKAY);
    seen = axi_read_edge;
    if (status[1] === 1'b1) begin
      if (status[0] !== 1'b0)
        fail($sformatf("%s: BIST_STATUS 0x%08h shows running and done", what, status));
      if (seen - start < BIST_CYCLES - 16)
        fail($sformatf("%s: BIST done %0d core cycles after its start, March C- takes %0d",
                       what, seen - start, BIST_CYCLES));
      return;
    end
    if (status[0] === 1'b1 && seen - start > BIST_CYCLES + BIST_SLACK && !reported) begin
      fail($sformatf("%s: BIST still running %0d core cycles after its start", what, seen - start));
      reported = 1'b1;
    end
  end
  fail($sformatf("%s: BIST never done", what));
endtask

initial forever begin : operation_server
  logic [31:0] data;
  logic [31:0] low;
  logic [31:0] high;
  logic [65:0] captured;
  logic [1:0] response;
  longint end_edge;
  bit done;

  wait (operation_requests != operation_answers);
  case (operation)
    OPERATION_WRITE:
      write_now(operation_address, operation_data, operation_strobe, operation_response);
    OPERATION_READ:
      read_now(operation_address, operation_result, operation_response);
    OPERATION_CHECK: begin
      read_now(operation_address, operation_result, RESP_OKAY);
      if ((operation_result & operation_mask) !== (operation_data & operation_mask))
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", operation_what,
                       operation_address, operation_result, operation_data, operation_mask));
    end

    // Retried from the first cfg edge after a reset until the core side answers
    OPERATION_WRITE_AFTER_RESET: begin
      done = 1'b0;
      for (int attempt = 0; attempt < 8 && !done; attempt++) begin
        axi_write(operation_address, operation_data, response);
        if (response === RESP_OKAY) begin
          done = 1'b1;
        end else if (response !== RESP_SLVERR) begin
          fail($sformatf("%s: write to 0x%04h after reset: %s", operation_what, operation_address,
                         response_name(response)));
          done = 1'b1;
        end
      end
      if (!done)
        fail($sformatf("%s: write to 0x%04h still SLVERR 16 cfg cycles after reset", operation_what,
                       operation_address));
    end

    OPERATION_TABLE_SETUP:
      table_setup_now(operation_lane, operation_group, operation_context, operation_write, operation_taps);
    OPERATION_TABLE_WAIT:
      table_wait_now(operation_result, operation_what);
    OPERATION_TABLE_WRITE, OPERATION_TABLE_READ:
      table_access_now(operation_lane, operation_group, operation_context, operation == OPERATION_TABLE_WRITE,
                       operation_taps, operation_compare, operation_what, operation_result_taps);

    OPERATION_BIST_DONE:
      bist_done_now(operation_start, operation_what, operation_result);
    OPERATION_BIST_RUNNING: begin
      operation_result_edge = -1;
      for (int i = 0; i < 32 && operation_result_edge < 0; i++) begin
        read_now(REG_BIST_STATUS, data, RESP_OKAY);
        if (data[0] === 1'b1)
          operation_result_edge = axi_read_edge;
      end
      if (operation_result_edge < 0)
        fail($sformatf("%s: BIST never running", operation_what));
    end

    // Watches BIST_STATUS for a while and fails on any sign of a run
    OPERATION_BIST_IDLE: begin
      end_edge = axi_core_edge + operation_start;
      done = 1'b0;
      while (axi_core_edge < end_edge && !done) begin
        read_now(REG_BIST_STATUS, data, RESP_OKAY);
        if (data[2:0] !== operation_data[2:0]) begin
          fail($sformatf("%s: BIST_STATUS 0x%08h, expected 0x%08h", operation_what, data, operation_data));
          done = 1'b1;
        end
      end
    end

    // Fail bits on both ports
    OPERATION_BIST_FAILS: begin
      read_now(REG_BIST_STATUS, data, RESP_OKAY);
      read_now(REG_BIST_FAIL0, low, RESP_OKAY);
      read_now(REG_BIST_FAIL1, high, RESP_OKAY);
      if (data[2:0] !== {operation_taps != 0, 2'b10})
        fail($sformatf("%s: BIST_STATUS 0x%08h, expected done%s", operation_what, data,
                       operation_taps != 0 ? " with a fail" : " without fails"));
      if ({high, low} !== operation_taps)
        fail($sformatf("%s: BIST_FAIL1/0 0x%08h_%08h, expected 0x%016h", operation_what, high, low,
                       operation_taps));
      tap_bist_status(captured);
      if (captured !== {operation_taps, 2'b10})
        fail($sformatf("%s: TAP BIST_STATUS 0x%017h, expected 0x%017h", operation_what, captured,
                       {operation_taps, 2'b10}));
    end
    default: ;
  endcase
  operation_answers++;
end

// Steps as the tests call them
task automatic operate(input operation_t kind);
  operation = kind;
  operation_requests++;
  wait (operation_answers == operation_requests);
  operation_busy = 1'b0;
endtask

task automatic claim();
  while (operation_busy)
    @(posedge core_clk);
  operation_busy = 1'b1;
endtask

task automatic control_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [1:0] expected = RESP_OKAY);
  claim();
  operation_address = address;
  operation_data = data;
  operation_strobe = 4'hF;
  operation_response = expected;
  operate(OPERATION_WRITE);
endtask

task automatic control_write_strobed(input logic [15:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe);
  claim();
  operation_address = address;
  operation_data = data;
  operation_strobe = strobe;
  operation_response = RESP_OKAY;
  operate(OPERATION_WRITE);
endtask

task automatic control_read(input logic [15:0] address, output logic [31:0] data,
                            input logic [1:0] expected = RESP_OKAY);
  claim();
  operation_address = address;
  operation_response = expected;
  operate(OPERATION_READ);
  data = operation_result;
endtask

task automatic control_check(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
  claim();
  operation_address = address;
  operation_data = expected;
  operation_mask = mask;
  operation_what = what;
  operate(OPERATION_CHECK);
endtask

task automatic control_write_after_reset(input logic [15:0] address, input logic [31:0] data,
                                         input string what);
  claim();
  operation_address = address;
  operation_data = data;
  operation_what = what;
  operate(OPERATION_WRITE_AFTER_RESET);
endtask

task automatic table_setup(input int lane, input int group, input int context_number, input bit write,
                           input logic [63:0] taps);
  claim();
  operation_lane = lane;
  operation_group = group;
  operation_context = context_number;
  operation_write = write;
  operation_taps = taps;
  operate(OPERATION_TABLE_SETUP);
endtask

task automatic table_wait(output logic [31:0] status, input string what);
  claim();
  operation_what = what;
  operate(OPERATION_TABLE_WAIT);
  status = operation_result;
endtask

task automatic table_write(input int lane, input int group, input int context_number, input logic [63:0] taps,
                           input bit compare = 1'b1);
  claim();
  operation_lane = lane;
  operation_group = group;
  operation_context = context_number;
  operation_taps = taps;
  operation_compare = compare;
  operation_what = "";
  operate(OPERATION_TABLE_WRITE);
endtask

task automatic table_read(input int lane, input int group, input int context_number, output logic [63:0] taps);
  claim();
  operation_lane = lane;
  operation_group = group;
  operation_context = context_number;
  operation_compare = 1'b0;
  operation_what = "";
  operate(OPERATION_TABLE_READ);
  taps = operation_result_taps;
endtask

// The caller's text leads the messages of the table access itself.
task automatic table_expect(input int lane, input int group, input int context_number, input logic [63:0] expected,
                            input string what);
  claim();
  operation_lane = lane;
  operation_group = group;
  operation_context = context_number;
  operation_taps = expected;
  operation_compare = !control_traffic_on;
  operation_what = what;
  operate(OPERATION_TABLE_READ);
  if (operation_result_taps !== expected && control_traffic_on)
    fail($sformatf("%s: lane %0d group %0d context %0d holds 0x%016h, expected 0x%016h", what, lane, group,
                   context_number, operation_result_taps, expected));
endtask

task automatic bist_wait_done(input longint start, input string what, output logic [31:0] status);
  claim();
  operation_start = start;
  operation_what = what;
  operate(OPERATION_BIST_DONE);
  status = operation_result;
endtask

task automatic bist_wait_running(input string what, output longint start);
  claim();
  operation_what = what;
  operate(OPERATION_BIST_RUNNING);
  start = operation_result_edge;
endtask

task automatic bist_expect_idle(input int cycles, input logic [31:0] expected, input string what);
  claim();
  operation_start = cycles;
  operation_data = expected;
  operation_what = what;
  operate(OPERATION_BIST_IDLE);
endtask

task automatic bist_check_fails(input logic [63:0] expected, input string what);
  claim();
  operation_taps = expected;
  operation_what = what;
  operate(OPERATION_BIST_FAILS);
endtask

// Used where the command is written by the test itself
task automatic table_check_update(input int lane, input int group, input int context_number,
                                  input logic [63:0] taps, input int previous[8], input string what);
  for (int other = 0; other < 8; other++)
    if (control_updates[other] - previous[other] != (other == lane ? 1 : 0))
      fail($sformatf("%s: %0d update events on lane %0d", what, control_updates[other] - previous[other], other));
  if (control_last_context[lane][group] !== 6'(context_number) ||
      control_last_taps[lane][group] !== {taps[63:54], taps[47:38], taps[31:22], taps[15:6]})
    fail($sformatf("%s: update context %0d taps 0x%010h", what, control_last_context[lane][group],
                   control_last_taps[lane][group]));
endtask

// Reset timing
realtime control_half_period;

task automatic control_measure_clock();
  realtime rise;
  @(posedge core_clk);
  rise = $realtime;
  @(negedge core_clk);
  control_half_period = $realtime - rise;
endtask

// Waits until the open AXI access will complete on a coming cfg edge and
// returns that edge's number. Slave outputs only move on cfg edges, so the
// answer is known in the core cycle before.
task automatic control_find_launch(input bit read, output longint launch);
  launch = -1;
  if (axi_drive_time == $realtime)
    axi_sample_phase();
  else
    cfg_sample_phase();
  for (int i = 0; i < 400; i++) begin
    if (read ? (axi_arvalid && axi_arready)
             : ((axi_awvalid || axi_wvalid) && (!axi_awvalid || axi_awready) && (!axi_wvalid || axi_wready))) begin
      launch = axi_coming_cfg() ? axi_core_edge : axi_core_edge + 1;
      return;
    end
    cfg_sample_phase();
  end
  fail("no AXI handshake found to place a reset against");
endtask

// Drops the reset port about 0.3 ns before core edge number target. Called
// in the sample phase.
task automatic control_drop_before(input longint target, input bit core, output bit placed);
  placed = 1'b0;
  if (axi_core_edge > target) begin
    fail($sformatf("reset could not be placed before core edge %0d", target));
    return;
  end
  while (axi_core_edge < target)
    cfg_sample_phase();
  #(control_half_period * 0.35);
  if (core)
    core_rst_n = 1'b0;
  else
    cfg_rst_n = 1'b0;
  placed = 1'b1;
endtask

task automatic control_raise(input bit core, input int cycles);
  core_cycles(cycles);
  @(negedge core_clk);
  if (core)
    core_rst_n = 1'b1;
  else
    cfg_rst_n = 1'b1;
endtask

// Macro fault
// A fault model instance is matched by a part of its hierarchical name. The
// lane alone hits all eight banks, each of which holds every address, and
// g_bank[b] narrows it to one bank.
task automatic bist_plant_fault(input string path, input int address, input int bit_index, input bit value);
  macro_fault_pkg::fault_path = path;
  macro_fault_pkg::fault_address = address;
  macro_fault_pkg::fault_bit = bit_index;
  macro_fault_pkg::fault_value = value;
endtask

task automatic bist_clear_fault();
  macro_fault_pkg::fault_path = "";
endtask

function automatic logic [63:0] bist_lane_fails(input int lane);
  logic [63:0] fails = '0;
  fails[8 * lane +: 8] = 8'hFF;
  return fails;
endfunction

// ---------------------------------------------------------------------------
// +test=registers

task automatic registers_reset_values();
  control_check(REG_ID, ID_VALUE, '1, "ID");
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL reset");
  control_check(REG_STATUS, 32'h0, 32'h7, "STATUS idle");
  control_check(REG_TABLE_ADDRESS, 32'h0, 32'h1_0FFF, "TABLE_ADDRESS reset");
  control_check(REG_TABLE_WDATA0, 32'h0, '1, "TABLE_WDATA0 reset");
  control_check(REG_TABLE_WDATA1, 32'h0, '1, "TABLE_WDATA1 reset");
  control_check(REG_TABLE_STATUS, 32'h0, 32'h7, "TABLE_STATUS reset");
  control_check(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS reset");
  control_check(REG_BIST_FAIL0, 32'h0, '1, "BIST_FAIL0 reset");
  control_check(REG_BIST_FAIL1, 32'h0, '1, "BIST_FAIL1 reset");
  for (int lane = 0; lane < 8; lane++) begin
    control_check(reg_span(lane), SPAN_RESET, SPAN_MASK, $sformatf("SPAN %0d reset", lane));
    for (int gear = 0; gear < 4; gear++)
      control_check(reg_gear(lane, gear), GEAR_RESET[gear], '1, $sformatf("GEAR %0d of lane %0d reset", gear, lane));
    control_check(reg_gear_status(lane), 32'h0, 32'h3, $sformatf("GEAR_STATUS %0d reset", lane));
  end

  // Write-only registers read as zero
  control_check(REG_TABLE_COMMAND, 32'h0, '1, "TABLE_COMMAND read");
  control_check(REG_STAT_SNAPSHOT, 32'h0, '1, "STAT_SNAPSHOT read");
  control_check(REG_BIST_CONTROL, 32'h0, '1, "BIST_CONTROL read");
endtask

task automatic registers_read_write();
  logic [31:0] gears[8][4];
  logic [31:0] data;

  control_write(REG_CONTROL, 32'h0000_005A);
  control_check(REG_CONTROL, 32'h5A, 32'hFF, "CONTROL");
  control_write(REG_CONTROL, 32'hFFFF_FFA5);
  control_check(REG_CONTROL, 32'hA5, 32'hFF, "CONTROL");
  control_write(REG_CONTROL, 32'h0);

  control_write(REG_TABLE_ADDRESS, 32'h0001_0ABC);
  control_check(REG_TABLE_ADDRESS, 32'h0001_0ABC, 32'h1_0FFF, "TABLE_ADDRESS");
  control_write(REG_TABLE_WDATA0, 32'hDEAD_BEEF);
  control_write(REG_TABLE_WDATA1, 32'h0123_4567);
  control_check(REG_TABLE_WDATA0, 32'hDEAD_BEEF, '1, "TABLE_WDATA0");
  control_check(REG_TABLE_WDATA1, 32'h0123_4567, '1, "TABLE_WDATA1");

  for (int lane = 0; lane < 8; lane++) begin
    control_write(reg_span(lane), {20'd0, 4'(lane * 5 + 3), 6'd0, 2'(lane + 1)});
    for (int gear = 0; gear < 4; gear++) begin
      gears[lane][gear] = $urandom;
      control_write(reg_gear(lane, gear), gears[lane][gear]);
    end
  end
  for (int lane = 0; lane < 8; lane++) begin
    control_check(reg_span(lane), {20'd0, 4'(lane * 5 + 3), 6'd0, 2'(lane + 1)}, SPAN_MASK,
                  $sformatf("SPAN %0d", lane));
    for (int gear = 0; gear < 4; gear++)
      control_check(reg_gear(lane, gear), gears[lane][gear], '1, $sformatf("GEAR %0d of lane %0d", gear, lane));
  end

  // Byte strobes
  control_write(reg_gear(2, 1), 32'h0);
  control_write_strobed(reg_gear(2, 1), 32'hFFFF_FFFF, 4'b0101);
  control_check(reg_gear(2, 1), 32'h00FF_00FF, '1, "GEAR write with strobes 0101");
  control_write_strobed(reg_gear(2, 1), 32'hA5A5_A5A5, 4'b1000);
  control_check(reg_gear(2, 1), 32'hA5FF_00FF, '1, "GEAR write with strobes 1000");
  control_write(REG_CONTROL, 32'h0000_0033);
  control_write_strobed(REG_CONTROL, 32'hFFFF_FFFF, 4'b1110);
  control_check(REG_CONTROL, 32'h33, 32'hFF, "CONTROL write without strobe 0");
  control_write(REG_CONTROL, 32'h0);

  // Read-only registers ignore writes
  control_write(REG_ID, 32'hFFFF_FFFF);
  control_check(REG_ID, ID_VALUE, '1, "ID after a write");
  control_write(REG_STATUS, 32'hFFFF_FFFF);
  control_write(REG_TABLE_STATUS, 32'hFFFF_FFFF);
  control_write(REG_TABLE_RDATA0, 32'hFFFF_FFFF);
  control_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
  control_write(REG_BIST_FAIL1, 32'hFFFF_FFFF);
  control_write(reg_gear_status(4), 32'hFFFF_FFFF);
  control_read(reg_stat(6, 2, 1), data);
  control_write(reg_stat(6, 2, 1), ~data);
  control_check(reg_stat(6, 2, 1), data, '1, "STAT after a write");
  control_check(REG_STATUS, 32'h0, 32'h7, "STATUS after a write");
  control_check(REG_TABLE_STATUS, 32'h0, 32'h7, "TABLE_STATUS after a write");
  control_check(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS after a write");
  control_check(REG_BIST_FAIL1, 32'h0, '1, "BIST_FAIL1 after a write");
  control_check(reg_gear_status(4), 32'h0, 32'h3, "GEAR_STATUS after a write");
endtask

task automatic registers_unmapped();
  logic [15:0] unmapped[] = '{16'h000C, 16'h002C, 16'h0034, 16'h003C, 16'h0050, 16'h0080, 16'h00FC,
                              16'h0104, 16'h010C, 16'h0124, 16'h013C, 16'h02FC, 16'h0300, 16'h0FFC,
                              16'h1100, 16'h2000, 16'h8004, 16'hFFFC};
  logic [31:0] data;

  control_write(REG_CONTROL, 32'h0000_0081);
  control_write(reg_span(0), 32'h0000_0301);
  foreach (unmapped[i]) begin
    control_write(unmapped[i], 32'hFFFF_FFFF, RESP_DECERR);
    control_read(unmapped[i], data, RESP_DECERR);
  end
  control_check(REG_CONTROL, 32'h81, 32'hFF, "CONTROL after unmapped writes");
  control_check(reg_span(0), 32'h0301, SPAN_MASK, "SPAN 0 after unmapped writes");
  control_write(REG_CONTROL, 32'h0);
endtask

// bvalid rises on the edge that performs the write, so with ready held high
// the write response completes on the next cfg edge. rvalid rises one cfg
// edge after the address handshake, so the read data complete one cfg edge
// after that.
task automatic registers_response_timing();
  logic [31:0] data;
  logic [1:0] response;

  axi_write(reg_span(4), 32'h0000_0501, response);
  if (response !== RESP_OKAY)
    fail($sformatf("write to SPAN 4: %s", response_name(response)));
  if (axi_response_edge - axi_write_edge != 2)
    fail($sformatf("write response taken %0d core cycles after the write's handshake, expected 2",
                   axi_response_edge - axi_write_edge));
  axi_read(reg_span(4), data, response);
  if (response !== RESP_OKAY || data[11:0] !== 12'h501)
    fail($sformatf("read of SPAN 4: 0x%08h, %s", data, response_name(response)));
  if (axi_data_edge - axi_read_edge != 4)
    fail($sformatf("read data taken %0d core cycles after the read's handshake, expected 4",
                   axi_data_edge - axi_read_edge));
  control_write(reg_span(4), SPAN_RESET);
endtask

// A read and a write of one register whose handshakes complete on one edge
// return the new value to the read. The read is started up to two cfg cycles
// apart from the write until both land on the same edge.
task automatic registers_same_edge(input logic [15:0] address, input logic [31:0] mask);
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] data;
  logic [1:0] write_response;
  logic [1:0] read_response;
  int delays[] = '{0, 1, -1, 2, -2};
  bit aligned;

  old_value = 32'h1234_5678 & mask;
  new_value = 32'hEDCB_A987 & mask;
  aligned = 1'b0;
  foreach (delays[i]) begin
    if (aligned)
      break;
    control_write(address, old_value);
    fork
      begin
        if (delays[i] < 0)
          cfg_cycles(-delays[i]);
        axi_write(address, new_value, write_response);
      end
      begin
        if (delays[i] > 0)
          cfg_cycles(delays[i]);
        axi_read(address, data, read_response);
      end
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
      fail($sformatf("read and write of 0x%04h: %s and %s", address, response_name(read_response),
                     response_name(write_response)));
    if (axi_write_edge == axi_read_edge) begin
      aligned = 1'b1;
      if ((data & mask) !== new_value)
        fail($sformatf("read and write of 0x%04h on one edge: read 0x%08h, expected the new 0x%08h",
                       address, data, new_value));
    end
  end
  if (!aligned)
    fail($sformatf("could not complete a read and a write of 0x%04h on one edge", address));
  control_check(address, new_value, mask, "register after a same-edge read and write");
endtask

// Every stat event goes to exactly one snapshot interval, and all lanes are
// copied on one edge, so identical traffic gives identical counts.
task automatic registers_snapshot();
  int counted[8][4][2];
  logic [31:0] interval_counts[8][4][2];
  logic [31:0] data;

  control_write(REG_CONTROL, 32'hFF);
  core_cycles(20);
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  foreach (counted[lane, level, sign])
    counted[lane][level][sign] = 0;
  control_traffic_clear();
  control_traffic_on = 1'b1;
  core_cycles(64);
  for (int interval = 0; interval < 3; interval++) begin
    if (interval == 2) begin
      control_traffic_on = 1'b0;
      core_cycles(24);
    end
    control_write(REG_STAT_SNAPSHOT, 32'h1);
    core_cycles(8);
    for (int lane = 0; lane < 8; lane++)
      for (int level = 0; level < 4; level++)
        for (int sign = 0; sign < 2; sign++) begin
          control_read(reg_stat(lane, level, sign), data);
          counted[lane][level][sign] += data;
          interval_counts[lane][level][sign] = data;
          if (lane > 0 && data != interval_counts[0][level][sign])
            fail($sformatf("snapshot %0d: lane %0d level %0d sign %0d counts %0d, lane 0 %0d", interval,
                           lane, level, sign, data, interval_counts[0][level][sign]));
        end
  end
  for (int lane = 0; lane < 8; lane++)
    for (int level = 0; level < 4; level++)
      for (int sign = 0; sign < 2; sign++)
        if (counted[lane][level][sign] != control_sent[level][sign])
          fail($sformatf("lane %0d level %0d sign %0d: %0d events over three snapshots, %0d symbols sent",
                         lane, level, sign, counted[lane][level][sign], control_sent[level][sign]));
  $display("registers: %0d symbols counted over three snapshots", control_sent_total);
  control_write(REG_CONTROL, 32'h0);
  core_cycles(16);
endtask

// Only the lanes whose enable is set adapt.
task automatic registers_enables();
  int previous[8];
  int lanes[] = '{3, 6};

  foreach (lanes[i]) begin
    control_write(REG_CONTROL, 32'(1 << lanes[i]));
    core_cycles(16);
    previous = control_updates;
    control_traffic_on = 1'b1;
    core_cycles(40);
    control_traffic_on = 1'b0;
    core_cycles(16);
    for (int lane = 0; lane < 8; lane++) begin
      if (lane == lanes[i] && control_updates[lane] == previous[lane])
        fail($sformatf("CONTROL 0x%02h: no update on lane %0d", 1 << lanes[i], lane));
      if (lane != lanes[i] && control_updates[lane] != previous[lane])
        fail($sformatf("CONTROL 0x%02h: %0d updates on disabled lane %0d", 1 << lanes[i],
                       control_updates[lane] - previous[lane], lane));
    end
  end
  control_write(REG_CONTROL, 32'h0);
  core_cycles(16);
endtask

// Gear k lasts max(D, 1) cycles from the rise of the enable; the enable
// itself takes a few cycles to reach the schedule.
function automatic int gear_at(input longint offset, input int durations[3]);
  longint gear_end = 0;
  for (int gear = 0; gear < 3; gear++) begin
    gear_end += durations[gear] > 0 ? durations[gear] : 1;
    if (offset < gear_end)
      return gear;
  end
  return 3;
endfunction

task automatic registers_gears();
  int durations[3] = '{40, 24, 30};
  bit seen[4];
  logic [31:0] data;
  longint start;
  longint offset;
  bit possible;

  for (int gear = 0; gear < 3; gear++)
    control_write(reg_gear(2, gear), {4'd6, 4'd6, 4'd2, 20'(durations[gear])});
  control_write(reg_gear(2, 3), {4'd6, 4'd6, 4'd2, 20'd0});
  control_check(reg_gear_status(2), 32'h0, 32'h3, "GEAR_STATUS before the enable");

  control_write(REG_CONTROL, 32'h04);
  start = axi_write_edge;
  foreach (seen[gear])
    seen[gear] = 1'b0;
  while (axi_core_edge < start + 130) begin
    control_read(reg_gear_status(2), data);
    offset = axi_read_edge - start;
    possible = 1'b0;
    for (int delay = 0; delay <= 6; delay++)
      if (offset - delay >= 0 && gear_at(offset - delay, durations) == int'(data[1:0]))
        possible = 1'b1;
    if (!possible)
      fail($sformatf("gear %0d read %0d core cycles after the enable", data[1:0], offset));
    seen[data[1:0]] = 1'b1;
  end
  foreach (seen[gear])
    if (!seen[gear])
      fail($sformatf("gear %0d never seen while stepping", gear));
  control_check(reg_gear_status(5), 32'h0, 32'h3, "GEAR_STATUS of a disabled lane");

  control_write(REG_CONTROL, 32'h0);
  core_cycles(8);
  control_check(reg_gear_status(2), 32'h0, 32'h3, "GEAR_STATUS after the enable fell");

  // Zero durations last one cycle
  for (int gear = 0; gear < 3; gear++)
    control_write(reg_gear(2, gear), {4'd6, 4'd6, 4'd2, 20'd0});
  control_write(REG_CONTROL, 32'h04);
  core_cycles(12);
  control_check(reg_gear_status(2), 32'h3, 32'h3, "GEAR_STATUS with zero durations");
  control_write(REG_CONTROL, 32'h0);
  for (int gear = 0; gear < 4; gear++)
    control_write(reg_gear(2, gear), GEAR_RESET[gear]);
endtask

// Accesses behind the core reset answer SLVERR and change nothing.
task automatic registers_core_reset();
  logic [31:0] data;
  logic [31:0] gear_before;

  control_write(REG_TABLE_ADDRESS, 32'h0000_0123);
  control_read(reg_gear(1, 2), gear_before);
  @(negedge core_clk);
  core_rst_n = 1'b0;
  core_cycles(8);

  control_check(REG_STATUS, 32'h1, 32'h7, "STATUS in core reset");
  control_check(REG_ID, ID_VALUE, '1, "ID in core reset");
  control_write(REG_CONTROL, 32'hFF);
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL enables set in core reset");

  control_write(REG_TABLE_ADDRESS, 32'h0001_0FFF, RESP_SLVERR);
  control_read(REG_TABLE_ADDRESS, data, RESP_SLVERR);
  control_write(REG_TABLE_WDATA0, 32'hFFFF_FFFF, RESP_SLVERR);
  control_write(REG_TABLE_COMMAND, 32'h1, RESP_SLVERR);
  control_read(REG_TABLE_STATUS, data, RESP_SLVERR);
  control_read(REG_TABLE_RDATA1, data, RESP_SLVERR);
  control_write(REG_STAT_SNAPSHOT, 32'h1, RESP_SLVERR);
  control_read(reg_stat(3, 1, 0), data, RESP_SLVERR);
  control_write(reg_gear(1, 2), 32'hFFFF_FFFF, RESP_SLVERR);
  control_read(reg_gear(1, 2), data, RESP_SLVERR);
  control_read(reg_gear_status(7), data, RESP_SLVERR);
  control_write(REG_BIST_CONTROL, 32'h1, RESP_SLVERR);
  control_read(REG_BIST_STATUS, data, RESP_SLVERR);
  control_read(REG_BIST_FAIL0, data, RESP_SLVERR);

  @(negedge core_clk);
  core_rst_n = 1'b1;
  core_cycles(8);
  control_check(REG_STATUS, 32'h0, 32'h7, "STATUS after core reset");
  control_check(REG_TABLE_ADDRESS, 32'h0000_0123, 32'h1_0FFF, "TABLE_ADDRESS after SLVERR writes");
  control_check(reg_gear(1, 2), gear_before, '1, "GEAR after SLVERR write");
  control_check(REG_TABLE_STATUS, 32'h0, 32'h7, "TABLE_STATUS after SLVERR command");
  control_check(REG_BIST_STATUS, 32'h0, 32'h7, "BIST_STATUS after SLVERR start");
endtask

// The top keeps its own half-rate phase when cfg_clk_en sticks. The master
// finds that phase and keeps accessing, and the checker fails on slave
// outputs that move on consecutive core edges.
task automatic registers_phase_stuck(input logic value);
  string what;

  what = $sformatf("cfg_clk_en stuck %0d", value);
  control_phase_take();
  control_phase_stick(value);
  core_cycles(8);
  control_phase_probe();
  for (int i = 0; i < 4; i++) begin
    control_write(REG_CONTROL, 32'(8'h11 << i));
    control_check(REG_CONTROL, 32'(8'h11 << i), 32'hFF, what);
    control_write(reg_span(i), 32'(i));
    control_check(reg_span(i), 32'(i), SPAN_MASK, what);
  end
  control_write(REG_CONTROL, 32'h0);
  core_cycles(16);
  table_write(7, 1, 60, table_pattern(7, 1, 60, 5 + value));
  table_expect(7, 1, 60, table_pattern(7, 1, 60, 5 + value), what);
  control_phase_give_back();
  control_check(REG_ID, ID_VALUE, '1, {what, ", after the phase came back"});
endtask

task automatic run_test_registers();
  control_measure_clock();
  registers_reset_values();
  registers_snapshot();
  registers_enables();
  registers_read_write();
  registers_unmapped();
  registers_response_timing();
  registers_same_edge(REG_CONTROL, 32'hFF);
  registers_same_edge(reg_gear(6, 3), '1);
  control_write(REG_CONTROL, 32'h0);
  registers_gears();
  registers_core_reset();
  registers_phase_stuck(1'b1);
  registers_phase_stuck(1'b0);
endtask

// ---------------------------------------------------------------------------
// +test=table

task automatic table_round_trips();
  int lanes[] = '{0, 1, 2, 3, 4, 5, 6, 7, 2, 5};
  int groups[] = '{0, 7, 3, 4, 1, 6, 2, 5, 2, 5};
  int context_list[] = '{0, 63, 17, 42, 5, 31, 48, 12, 49, 12};
  logic [31:0] data;
  logic [63:0] taps;

  foreach (lanes[i])
    table_write(lanes[i], groups[i], context_list[i], table_pattern(lanes[i], groups[i], context_list[i], 1));

  // Neighbours in every field
  table_write(2, 2, 48, table_pattern(2, 2, 48, 2));
  table_write(2, 3, 49, table_pattern(2, 3, 49, 2));
  table_write(3, 2, 49, table_pattern(3, 2, 49, 2));

  foreach (lanes[i])
    table_expect(lanes[i], groups[i], context_list[i],
                 table_pattern(lanes[i], groups[i], context_list[i], 1), "round trip");
  table_expect(2, 2, 48, table_pattern(2, 2, 48, 2), "round trip");
  table_expect(2, 3, 49, table_pattern(2, 3, 49, 2), "round trip");
  table_expect(3, 2, 49, table_pattern(3, 2, 49, 2), "round trip");

  // Read data stays until the next read
  table_write(6, 6, 6, table_pattern(6, 6, 6, 3));
  taps = table_pattern(3, 2, 49, 2);
  control_check(REG_TABLE_RDATA0, taps[31:0], '1, "TABLE_RDATA0 after a write");
  control_check(REG_TABLE_RDATA1, taps[63:32], '1, "TABLE_RDATA1 after a write");
  control_check(REG_TABLE_ADDRESS, table_address(6, 6, 6, 1'b1), 32'h1_0FFF, "TABLE_ADDRESS after a write");

  // A command without bit 0 starts nothing
  begin
    int previous = control_update_total();
    control_write(REG_TABLE_COMMAND, 32'hFFFF_FFFE);
    core_cycles(20);
    control_check(REG_TABLE_STATUS, 32'h2, 32'h7, "TABLE_STATUS after a command without bit 0");
    if (control_update_total() != previous)
      fail("a table command without bit 0 wrote a group");
  end
endtask

// The second command follows the first with no gap between the AXI
// accesses, well inside the core round trip.
task automatic table_busy();
  int previous[8];
  logic [1:0] first;
  logic [1:0] second;
  logic [31:0] status;

  table_setup(4, 3, 33, 1'b1, table_pattern(4, 3, 33, 4));
  previous = control_updates;
  axi_write(REG_TABLE_COMMAND, 32'h1, first);
  axi_write(REG_TABLE_COMMAND, 32'h1, second);
  if (first !== RESP_OKAY)
    fail($sformatf("table command: %s", response_name(first)));
  if (second !== RESP_SLVERR)
    fail($sformatf("table command while busy: %s, expected SLVERR", response_name(second)));
  table_wait(status, "busy test");
  if (status[2:0] !== 3'b010)
    fail($sformatf("busy test: TABLE_STATUS 0x%08h, expected done", status));
  core_cycles(16);
  table_check_update(4, 3, 33, table_pattern(4, 3, 33, 4), previous, "busy test");
  table_expect(4, 3, 33, table_pattern(4, 3, 33, 4), "busy test");
endtask

// The core round trip has a fixed length, so its parity against the cfg
// phase is moved by slipping the phase one core cycle while an access is in
// flight, at every offset across the access.
task automatic table_odd_even();
  int previous[8];
  logic [31:0] status;
  logic [63:0] taps;
  string what;

  control_phase_take();
  for (int offset = 0; offset < 8; offset++) begin
    what = $sformatf("table access with a phase slip %0d cycles after the command", offset);
    table_setup(5, offset % 8, 20 + offset, 1'b1, table_pattern(5, offset % 8, 20 + offset, 5));
    previous = control_updates;
    control_write(REG_TABLE_COMMAND, 32'h1);
    core_cycles(offset);
    control_phase_slip();
    core_cycles(6);
    table_wait(status, what);
    if (status[2:0] !== 3'b010)
      fail($sformatf("%s: TABLE_STATUS 0x%08h, expected done", what, status));
    table_check_update(5, offset % 8, 20 + offset, table_pattern(5, offset % 8, 20 + offset, 5), previous, what);

    table_setup(5, offset % 8, 20 + offset, 1'b0, '0);
    control_write(REG_TABLE_COMMAND, 32'h1);
    core_cycles(offset);
    control_phase_slip();
    core_cycles(6);
    table_wait(status, what);
    if (status[2:0] !== 3'b010)
      fail($sformatf("%s: TABLE_STATUS 0x%08h, expected done", what, status));
    taps = table_pattern(5, offset % 8, 20 + offset, 5);
    control_check(REG_TABLE_RDATA0, taps[31:0], '1, what);
    control_check(REG_TABLE_RDATA1, taps[63:32], '1, what);
  end
  control_phase_give_back();
endtask

// A slip right after the command moves the cfg edge that takes the lane's
// read data one core cycle later than usual. We read the round trips' words
// of every lane this way, because a lane that lets its read data change after
// tbl_done passes at the usual parity.
task automatic table_slip_reads();
  int groups[] = '{0, 7, 3, 4, 1, 6, 2, 5};
  int context_list[] = '{0, 63, 17, 42, 5, 31, 48, 12};
  logic [31:0] status;
  logic [63:0] taps;
  string what;

  control_phase_take();
  for (int lane = 0; lane < 8; lane++) begin
    what = $sformatf("read of lane %0d with a phase slip at the command", lane);
    table_setup(lane, groups[lane], context_list[lane], 1'b0, '0);
    control_write(REG_TABLE_COMMAND, 32'h1);
    control_phase_slip();
    core_cycles(6);
    table_wait(status, what);
    if (status[2:0] !== 3'b010)
      fail($sformatf("%s: TABLE_STATUS 0x%08h, expected done", what, status));
    taps = table_pattern(lane, groups[lane], context_list[lane], 1);
    control_check(REG_TABLE_RDATA0, taps[31:0], '1, what);
    control_check(REG_TABLE_RDATA1, taps[63:32], '1, what);
  end
  control_phase_give_back();
endtask

task automatic run_test_table();
  control_measure_clock();
  table_round_trips();
  table_busy();
  table_odd_even();
  table_slip_reads();
endtask

// ---------------------------------------------------------------------------
// +test=resets

// An AXI handshake due on the edge at which cfg_rst_n arrives must not
// complete, no response may follow, and an access held from the release on
// completes once the slave is out of reset.
task automatic resets_cfg_handshake(input bit read, input int offset);
  logic [1:0] response;
  logic [31:0] data;
  longint launch;
  longint released;
  bit placed;
  string what;

  what = $sformatf("cfg reset %0d core cycles from a %s handshake", offset, read ? "read" : "write");
  control_write(REG_CONTROL, 32'h3C);
  fork
    if (read)
      axi_read(REG_CONTROL, data, response);
    else
      axi_write(REG_CONTROL, 32'hC3, response);
    begin
      control_find_launch(read, launch);
      control_drop_before(launch + offset, 1'b0, placed);
    end
  join
  if (!placed)
    return;
  if (read ? !axi_read_aborted : !axi_write_aborted)
    fail($sformatf("%s: the access completed across the reset", what));

  fork
    control_raise(1'b0, 10);
    begin
      @(posedge cfg_rst_n);
      released = axi_core_edge;
      control_write(REG_CONTROL, 32'h96);
      if (axi_write_edge - released > 12)
        fail($sformatf("%s: first access after the reset took %0d core cycles", what, axi_write_edge - released));
    end
  join
  control_check(REG_CONTROL, 32'h96, 32'hFF, what);
  control_check(reg_span(3), SPAN_RESET, SPAN_MASK, {what, ": SPAN after reset"});
  control_write(REG_CONTROL, 32'h0);
endtask

// A table command cut by cfg_rst_n around its handshake writes the addressed
// group or nothing, and never another group.
task automatic resets_cfg_table(input int offset);
  int neighbours[7][3] = '{'{3, 5, 21}, '{3, 3, 21}, '{3, 4, 22}, '{3, 4, 20}, '{2, 4, 21}, '{4, 4, 21}, '{0, 0, 0}};
  logic [63:0] old_taps;
  logic [63:0] new_taps;
  logic [63:0] taps;
  logic [1:0] response;
  int previous[8];
  longint launch;
  bit placed;
  bit written;
  string what;

  what = $sformatf("table write with cfg_rst_n %0d core cycles from its command", offset);
  old_taps = table_pattern(3, 4, 21, 100 + offset);
  new_taps = table_pattern(3, 4, 21, 200 + offset);
  table_write(3, 4, 21, old_taps);
  foreach (neighbours[i])
    table_write(neighbours[i][0], neighbours[i][1], neighbours[i][2],
                table_pattern(neighbours[i][0], neighbours[i][1], neighbours[i][2], 300 + offset));

  table_setup(3, 4, 21, 1'b1, new_taps);
  previous = control_updates;
  fork
    axi_write(REG_TABLE_COMMAND, 32'h1, response);
    begin
      control_find_launch(1'b0, launch);
      control_drop_before(launch + offset, 1'b0, placed);
    end
  join
  control_raise(1'b0, 10);
  core_cycles(24);

  table_read(3, 4, 21, taps);
  written = taps === new_taps;
  if (!written && taps !== old_taps)
    fail($sformatf("%s: group holds 0x%016h, neither old nor new", what, taps));
  if (written && offset <= 0)
    fail($sformatf("%s: the write took effect although its handshake was cut", what));
  for (int lane = 0; lane < 8; lane++)
    if (control_updates[lane] - previous[lane] != (lane == 3 && written ? 1 : 0))
      fail($sformatf("%s: %0d update events on lane %0d", what, control_updates[lane] - previous[lane], lane));
  foreach (neighbours[i])
    table_expect(neighbours[i][0], neighbours[i][1], neighbours[i][2],
                 table_pattern(neighbours[i][0], neighbours[i][1], neighbours[i][2], 300 + offset), what);
  if (written)
    $display("resets: %s: written", what);
  else
    $display("resets: %s: not written", what);
endtask

// cfg_rst_n alone in mid-traffic: the enables clear and the lanes go quiet,
// and a snapshot or BIST start already taken by the core still acts.
task automatic resets_cfg_traffic();
  logic [31:0] data;
  logic [31:0] status;
  longint start;
  int previous;
  int counted;

  control_write(REG_CONTROL, 32'hFF);
  control_write(reg_span(1), 32'h0000_0A01);
  core_cycles(16);
  control_traffic_on = 1'b1;
  core_cycles(40);
  @(negedge core_clk);
  cfg_rst_n = 1'b0;
  core_cycles(16);
  previous = control_update_total();
  core_cycles(40);
  if (control_update_total() != previous)
    fail($sformatf("cfg reset in traffic: %0d update events after the enables cleared",
                   control_update_total() - previous));
  control_raise(1'b0, 4);
  core_cycles(8);
  previous = control_update_total();
  core_cycles(40);
  control_traffic_on = 1'b0;
  if (control_update_total() != previous)
    fail("cfg reset in traffic: lanes adapt after the reset with CONTROL clear");
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL after cfg reset");
  control_check(reg_span(1), SPAN_RESET, SPAN_MASK, "SPAN after cfg reset");

  // Snapshot taken, then the reset
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  control_write(REG_CONTROL, 32'hFF);
  core_cycles(16);
  control_traffic_clear();
  control_traffic_on = 1'b1;
  core_cycles(60);
  control_traffic_on = 1'b0;
  core_cycles(16);
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  @(negedge core_clk);
  cfg_rst_n = 1'b0;
  control_raise(1'b0, 10);
  core_cycles(8);
  counted = 0;
  for (int level = 0; level < 4; level++)
    for (int sign = 0; sign < 2; sign++) begin
      control_read(reg_stat(5, level, sign), data);
      counted += data;
    end
  if (counted != control_sent_total)
    fail($sformatf("snapshot before a cfg reset: lane 5 counts %0d events, %0d sent", counted, control_sent_total));

  // BIST start taken, then the reset
  control_write(REG_BIST_CONTROL, 32'h1);
  start = axi_write_edge;
  @(negedge core_clk);
  cfg_rst_n = 1'b0;
  control_raise(1'b0, 10);
  core_cycles(8);
  control_read(REG_BIST_STATUS, data);
  if (data[1:0] == 2'b00)
    fail("BIST start before a cfg reset: no run");
  bist_wait_done(start, "BIST start before a cfg reset", status);
endtask

// core_rst_n alone in mid-traffic
task automatic resets_core_traffic();
  logic [31:0] data;
  logic [63:0] kept;
  int previous;

  kept = table_pattern(4, 2, 57, 9);
  table_write(4, 2, 57, kept);
  control_write(reg_gear(1, 0), {4'd6, 4'd6, 4'd2, 20'd4});
  control_write(reg_gear(1, 1), {4'd6, 4'd6, 4'd2, 20'd4});
  control_write(reg_gear(1, 2), {4'd6, 4'd6, 4'd2, 20'd4});
  control_write(REG_CONTROL, 32'hFF);
  core_cycles(16);
  control_traffic_on = 1'b1;
  core_cycles(40);
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  core_cycles(8);
  control_check(reg_gear_status(1), 32'h3, 32'h3, "GEAR_STATUS before core reset");
  control_read(reg_stat(0, 1, 0), data);
  if (data == 0)
    fail("no stat events before the core reset");

  table_setup(4, 2, 58, 1'b1, table_pattern(4, 2, 58, 10));
  @(negedge core_clk);
  core_rst_n = 1'b0;
  core_cycles(5);
  previous = control_update_total();
  control_check(REG_STATUS, 32'h1, 32'h1, "STATUS in core reset");
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL in core reset");
  control_write(REG_CONTROL, 32'hFF);
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL set in core reset");
  core_cycles(20);
  if (control_update_total() != previous)
    fail($sformatf("%0d update events while the lanes are in reset", control_update_total() - previous));

  // Release in traffic, with CONTROL clear
  previous = control_update_total();
  @(negedge core_clk);
  core_rst_n = 1'b1;
  control_write_after_reset(REG_TABLE_COMMAND, 32'h1, "first table access after core reset");
  core_cycles(40);
  control_traffic_on = 1'b0;
  if (control_update_total() - previous != 1)
    fail($sformatf("after core reset with CONTROL clear: %0d update events, expected only the table write",
                   control_update_total() - previous));
  table_expect(4, 2, 58, table_pattern(4, 2, 58, 10), "first table access after core reset");
  table_expect(4, 2, 57, kept, "macro contents across core reset");

  for (int level = 0; level < 4; level++)
    control_check(reg_stat(0, level, 1), 32'h0, '1, "STAT after core reset");
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  core_cycles(8);
  control_check(reg_stat(0, 1, 0), 32'h0, '1, "STAT snapshot after core reset");
  for (int lane = 0; lane < 8; lane++)
    control_check(reg_gear_status(lane), 32'h0, 32'h3, "GEAR_STATUS after core reset");
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL after core reset");
  for (int gear = 0; gear < 3; gear++)
    control_write(reg_gear(1, gear), GEAR_RESET[gear]);
endtask

// A core reset of one cycle in full traffic. Every operation in the lane
// pipelines must be dropped, including those between S2 and S5 when the reset
// arrives, so no update may follow once the reset has reached the lanes. The
// port is low over exactly one core edge F, the samples stop after the cycle
// that ends at F + 2, and the lanes are reset at F + 4 by the synchronizer and
// the lane's own register. Updates are counted from the values that the
// update port takes at F + 6.
task automatic resets_core_pulse();
  int previous;

  control_write(REG_CONTROL, 32'hFF);
  core_cycles(16);
  control_traffic_full = 1'b1;
  control_traffic_on = 1'b1;
  core_cycles(24);

  @(negedge core_clk);
  core_rst_n = 1'b0;
  @(negedge core_clk);
  core_rst_n = 1'b1;
  repeat (2) @(negedge core_clk);
  control_traffic_on = 1'b0;
  control_traffic_full = 1'b0;
  repeat (3) @(negedge core_clk);
  #3ps;
  previous = control_update_total();
  if (previous == 0)
    fail("core reset pulse in traffic: no update events before it");
  core_cycles(40);
  if (control_update_total() != previous)
    fail($sformatf("core reset pulse in traffic: %0d update events after the lanes were reset",
                   control_update_total() - previous));
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL after a core reset pulse");
  for (int lane = 0; lane < 8; lane++)
    control_check(reg_gear_status(lane), 32'h0, 32'h3, "GEAR_STATUS after a core reset pulse");
endtask

// A table access waiting for the core when core_rst_n falls completes,
// aborted or done, and never writes another group.
task automatic resets_core_table(input int offset);
  logic [63:0] old_taps;
  logic [63:0] new_taps;
  logic [63:0] taps;
  logic [31:0] status;
  logic [1:0] response;
  longint launch;
  bit placed;
  string what;

  what = $sformatf("table write with core_rst_n %0d core cycles from its command", offset);
  old_taps = table_pattern(6, 5, 50, 400 + offset);
  new_taps = table_pattern(6, 5, 50, 500 + offset);
  table_write(6, 5, 50, old_taps);
  table_write(6, 5, 51, table_pattern(6, 5, 51, 400 + offset));
  table_write(6, 4, 50, table_pattern(6, 4, 50, 400 + offset));

  table_setup(6, 5, 50, 1'b1, new_taps);
  fork
    axi_write(REG_TABLE_COMMAND, 32'h1, response);
    begin
      control_find_launch(1'b0, launch);
      control_drop_before(launch + offset, 1'b1, placed);
    end
  join
  control_raise(1'b1, 10);
  core_cycles(8);
  table_wait(status, what);
  table_read(6, 5, 50, taps);
  if (response === RESP_SLVERR) begin
    if (taps !== old_taps)
      fail($sformatf("%s: refused command, but the group holds 0x%016h", what, taps));
  end else if (status[2] === 1'b1) begin
    if (taps !== old_taps && taps !== new_taps)
      fail($sformatf("%s: aborted, and the group holds 0x%016h, neither old nor new", what, taps));
  end else if (status[1] === 1'b1) begin
    if (taps !== new_taps)
      fail($sformatf("%s: done, but the group holds 0x%016h", what, taps));
  end else begin
    fail($sformatf("%s: TABLE_STATUS 0x%08h, neither done nor aborted", what, status));
  end
  table_expect(6, 5, 51, table_pattern(6, 5, 51, 400 + offset), what);
  table_expect(6, 4, 50, table_pattern(6, 4, 50, 400 + offset), what);
  $display("resets: %s: %s, status 0x%0h", what, response_name(response), status[2:0]);
endtask

// A BIST cut by the core reset clears its status and is not started again.
task automatic resets_core_bist();
  logic [63:0] taps;
  longint start;

  bist_plant_fault("u_lane2", 3, 9, 1'b1);
  control_write(REG_BIST_CONTROL, 32'h1);
  bist_wait_running("BIST before core reset", start);
  core_cycles(300);
  @(negedge core_clk);
  core_rst_n = 1'b0;
  bist_clear_fault();
  control_raise(1'b1, 16);
  control_write_after_reset(REG_TABLE_ADDRESS, table_address(2, 6, 61, 1'b1), "table access after a BIST reset");
  control_write(REG_TABLE_WDATA0, 32'h1357_9BDF);
  control_write(REG_TABLE_WDATA1, 32'h2468_ACE0);
  control_write(REG_TABLE_COMMAND, 32'h1);
  core_cycles(16);
  control_check(REG_BIST_FAIL0, 32'h0, '1, "BIST_FAIL0 after core reset");
  bist_expect_idle(200, 32'h0, "BIST cut by core reset");
  table_expect(2, 6, 61, 64'h2468_ACE0_1357_9BDF, "table written after a BIST cut by core reset");
endtask

// A BIST start written while core_rst_n falls, from before the core side
// enters reset to after: either refused, or run before the reset, and never
// run again afterwards.
task automatic resets_core_bist_request(input int delay);
  logic [1:0] response;
  logic [31:0] marker;
  string what;

  what = $sformatf("BIST start %0d core cycles after core_rst_n fell", delay);
  marker = 32'h100 + 32'(delay);
  cfg_sample_phase();
  #(control_half_period * 0.35);
  core_rst_n = 1'b0;
  core_cycles(delay);
  axi_write(REG_BIST_CONTROL, 32'h1, response);
  control_raise(1'b1, 12);
  control_write_after_reset(REG_TABLE_ADDRESS, table_address(1, 7, 62, 1'b1), what);
  control_write(REG_TABLE_WDATA0, marker);
  control_write(REG_TABLE_WDATA1, 32'h0);
  control_write(REG_TABLE_COMMAND, 32'h1);
  bist_expect_idle(120, 32'h0, what);
  table_expect(1, 7, 62, {32'h0, marker}, what);
  $display("resets: %s: %s", what, response_name(response));
endtask

// A BIST requested over the TAP, TCK stopped with the request high, the core
// reset during the run: after the reset the still-high request is aborted
// and nothing runs again.
task automatic resets_core_tap_bist();
  logic [127:0] data_out;
  logic [63:0] taps;
  logic [65:0] captured;
  logic [31:0] status;
  longint start;
  logic ignored;

  tap_instruction(TAP_BIST_START);
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 2);
  tap_step(1'b1, 1'b1, ignored);
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 1);
  tap_clock_stop();

  bist_wait_running("TAP BIST before core reset", start);
  core_cycles(100);
  @(negedge core_clk);
  core_rst_n = 1'b0;
  control_raise(1'b1, 16);
  control_write_after_reset(REG_TABLE_ADDRESS, table_address(0, 4, 55, 1'b1), "table access after a TAP BIST reset");
  control_write(REG_TABLE_WDATA0, 32'hCAFE_F00D);
  control_write(REG_TABLE_WDATA1, 32'h0BAD_C0DE);
  control_write(REG_TABLE_COMMAND, 32'h1);
  bist_expect_idle(BIST_CYCLES + 2 * BIST_SLACK, 32'h0, "TAP BIST request across core reset");
  table_expect(0, 4, 55, 64'h0BAD_C0DE_CAFE_F00D, "table written after a TAP BIST cut by core reset");

  // The handshake completes once TCK runs, and the next request works
  tap_clock_start();
  tap_steps(1'b0, 8);
  tap_bist_status(captured);
  if (captured !== '0)
    fail($sformatf("TAP BIST_STATUS after core reset: 0x%017h, expected idle", captured));
  tap_bist_start();
  bist_wait_running("TAP BIST after core reset", start);
  bist_wait_done(start, "TAP BIST after core reset", status);
endtask

// trst_n during a BIST started from the TAP: the run completes, its result
// is readable on both ports, and nothing runs again.
task automatic resets_trst_bist();
  logic [31:0] status;
  logic [31:0] idcode;
  logic [127:0] data_out;
  logic [65:0] captured;
  longint start;
  logic bit_out;

  tap_bist_start();
  bist_wait_running("TAP BIST before trst_n", start);
  @(negedge tck);
  trst_n = 1'b0;
  repeat (3) @(negedge tck);
  tms = 1'b0;
  trst_n = 1'b1;

  // IDCODE from the first TCK edge after the release
  @(posedge tck);
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 2);
  for (int i = 0; i < 32; i++) begin
    tap_step(i == 31, 1'b0, bit_out);
    idcode[i] = bit_out;
  end
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 1);
  if (idcode !== TAP_IDCODE_VALUE)
    fail($sformatf("IDCODE from the first TCK edge after trst_n: 0x%08h", idcode));

  bist_wait_done(start, "TAP BIST across trst_n", status);
  bist_check_fails('0, "TAP BIST across trst_n");
  table_write(7, 0, 52, table_pattern(7, 0, 52, 11));
  bist_expect_idle(BIST_CYCLES / 2, 32'h2, "after a BIST across trst_n");
  table_expect(7, 0, 52, table_pattern(7, 0, 52, 11), "table written after a BIST across trst_n");
endtask

// trst_n with TCK stopped: the TAP must be reset, and must leave
// Test-Logic-Reset on the first edge after TCK starts.
task automatic resets_trst_stopped();
  logic [127:0] data_out;
  logic [31:0] idcode;
  logic bit_out;

  tap_instruction(TAP_BYPASS);
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 2);
  tap_clock_stop();
  trst_n = 1'b0;
  core_cycles(40);
  trst_n = 1'b1;
  core_cycles(40);
  tms = 1'b0;
  tdi = 1'b0;
  tap_clock_start();

  @(posedge tck);
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 2);
  for (int i = 0; i < 32; i++) begin
    tap_step(i == 31, 1'b0, bit_out);
    idcode[i] = bit_out;
  end
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 1);
  if (idcode !== TAP_IDCODE_VALUE)
    fail($sformatf("IDCODE after trst_n with TCK stopped: 0x%08h", idcode));

  // TMS is ignored while trst_n is low
  trst_n = 1'b0;
  tap_steps(1'b1, 2);
  tap_steps(1'b0, 2);
  for (int i = 0; i < 4; i++)
    tap_step(i == 3, 1'b1, bit_out);
  tap_steps(1'b1, 1);
  tap_steps(1'b0, 1);
  @(negedge tck);
  trst_n = 1'b1;
  tap_steps(1'b0, 1);
  tap_shift_dr(32, '0, data_out);
  if (data_out[31:0] !== TAP_IDCODE_VALUE)
    fail($sformatf("IDCODE after an instruction shifted during trst_n: 0x%08h", data_out[31:0]));
endtask

// After every reset, samples with CONTROL clear change nothing.
task automatic resets_enable_clear(input string what);
  int previous;
  logic [31:0] data;

  control_check(REG_CONTROL, 32'h0, 32'hFF, what);
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  previous = control_update_total();
  control_traffic_on = 1'b1;
  core_cycles(50);
  control_traffic_on = 1'b0;
  core_cycles(12);
  if (control_update_total() != previous)
    fail($sformatf("%s: %0d update events with CONTROL clear", what, control_update_total() - previous));
  control_write(REG_STAT_SNAPSHOT, 32'h1);
  core_cycles(8);
  control_check(reg_stat(2, 1, 0), 32'h0, '1, {what, ": stat events with CONTROL clear"});
  control_check(reg_stat(7, 2, 1), 32'h0, '1, {what, ": stat events with CONTROL clear"});
endtask

task automatic run_test_resets();
  control_measure_clock();
  tap_reset_trst();

  // cfg_rst_n alone
  resets_cfg_handshake(1'b0, 0);
  resets_cfg_handshake(1'b1, 0);
  resets_cfg_handshake(1'b1, -1);
  for (int offset = -1; offset <= 6; offset++)
    resets_cfg_table(offset);
  resets_cfg_traffic();
  resets_enable_clear("after cfg reset");

  // core_rst_n alone
  resets_core_traffic();
  resets_core_pulse();
  resets_enable_clear("after core reset");
  for (int offset = 0; offset <= 6; offset += 2)
    resets_core_table(offset);
  resets_core_bist();
  for (int delay = 0; delay <= 4; delay++)
    resets_core_bist_request(delay);
  resets_core_tap_bist();

  // trst_n alone
  resets_trst_bist();
  resets_trst_stopped();
endtask

// ---------------------------------------------------------------------------
// +test=bist

task automatic bist_from_axi();
  logic [31:0] status;
  logic [63:0] taps;
  logic [1:0] response;
  longint start;
  int previous;

  table_write(3, 5, 40, table_pattern(3, 5, 40, 12));
  control_write(REG_CONTROL, 32'hFF);
  core_cycles(16);
  control_traffic_on = 1'b1;

  control_write(REG_BIST_CONTROL, 32'h1);
  start = axi_write_edge;
  core_cycles(8);
  previous = control_update_total();
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL after BIST start");
  control_check(REG_BIST_STATUS, 32'h1, 32'h7, "BIST_STATUS while running");
  control_check(REG_STATUS, 32'h4, 32'h7, "STATUS while BIST runs");
  axi_write(REG_BIST_CONTROL, 32'h1, response);
  if (response !== RESP_SLVERR)
    fail($sformatf("BIST start while running: %s, expected SLVERR", response_name(response)));
  core_cycles(100);
  if (control_update_total() != previous)
    fail("update events during BIST");
  control_traffic_on = 1'b0;
  bist_wait_done(start, "BIST from AXI", status);
  bist_check_fails('0, "BIST from AXI");
  control_check(REG_STATUS, 32'h0, 32'h7, "STATUS after BIST");

  // The macros hold zeros afterwards
  table_expect(3, 5, 40, '0, "after BIST");
  table_expect(0, 0, 0, '0, "after BIST");
  table_expect(7, 7, 63, '0, "after BIST");
endtask

task automatic bist_planted_faults();
  logic [31:0] status;
  logic [63:0] expected;
  longint start;

  // Stuck at 1 in one bank, from AXI
  bist_plant_fault("u_lane5*g_bank[3].u_bank", 17, 42, 1'b1);
  control_write(REG_BIST_CONTROL, 32'h1);
  start = axi_write_edge;
  bist_wait_done(start, "BIST with a fault in lane 5 bank 3", status);
  expected = '0;
  expected[8 * 5 + 3] = 1'b1;
  bist_check_fails(expected, "BIST with a fault in lane 5 bank 3");

  // Stuck at 0 in every bank of another lane, from the TAP; the start
  // clears the fail bit of lane 5
  bist_plant_fault("u_lane1", 63, 0, 1'b0);
  tap_bist_start();
  bist_wait_running("TAP BIST with a fault in lane 1", start);
  bist_wait_done(start, "TAP BIST with a fault in lane 1", status);
  bist_check_fails(bist_lane_fails(1), "TAP BIST with a fault in lane 1");
  bist_clear_fault();
endtask

task automatic bist_from_tap();
  logic [65:0] captured;
  logic [31:0] status;
  logic [127:0] data_out;
  longint start;

  control_write(REG_CONTROL, 32'hA5);
  tap_bist_start();
  bist_wait_running("BIST from the TAP", start);
  control_check(REG_CONTROL, 32'h0, 32'hFF, "CONTROL after a TAP BIST start");
  tap_bist_status(captured);
  if (captured !== 66'b01)
    fail($sformatf("TAP BIST_STATUS while running: 0x%017h", captured));
  bist_wait_done(start, "BIST from the TAP", status);
  bist_check_fails('0, "BIST from the TAP");

  // A BIST_START update with 0 requests nothing
  tap_instruction(TAP_BIST_START);
  tap_shift_dr(1, '0, data_out);
  bist_expect_idle(64, 32'h2, "BIST_START with 0");

  // A TAP request during an AXI run has no effect
  control_write(REG_BIST_CONTROL, 32'h1);
  start = axi_write_edge;
  tap_bist_start();
  bist_wait_done(start, "TAP request during an AXI BIST", status);
  bist_expect_idle(128, 32'h2, "TAP request during an AXI BIST");
endtask

// A table read must leave the macro as it was. Read through a planted fault,
// the word comes back with the stuck bit, and once the fault is taken away
// the macro must still hold the word as written. With a healthy macro a
// write-back of the read word would change nothing, so only a fault shows it.
task automatic bist_read_keeps_word();
  logic [63:0] written;
  logic [63:0] faulty;
  logic [63:0] taps;
  string what;

  what = "table read through a fault in lane 2 bank 5";
  written = table_pattern(2, 5, 9, 13);
  written[21] = 1'b0;
  faulty = written;
  faulty[21] = 1'b1;
  table_write(2, 5, 9, written);
  bist_plant_fault("u_lane2*g_bank[5].u_bank", 9, 21, 1'b1);
  table_read(2, 5, 9, taps);
  if (taps !== faulty)
    fail($sformatf("%s: returns 0x%016h, expected 0x%016h", what, taps, faulty));
  bist_clear_fault();
  table_expect(2, 5, 9, written, {what, ", after the fault is gone"});
endtask

task automatic run_test_bist();
  control_measure_clock();
  tap_reset_trst();
  bist_clear_fault();
  bist_from_axi();
  bist_planted_faults();
  bist_read_keeps_word();
  bist_from_tap();
endtask

// ---------------------------------------------------------------------------
// +test=tap

task automatic tap_check_bypass(input logic [3:0] instruction);
  logic [127:0] data_in;
  logic [127:0] data_out;

  data_in = {$urandom, $urandom, $urandom, $urandom};
  tap_instruction(instruction);
  tap_shift_dr(17, data_in, data_out);
  if (data_out[0] !== 1'b0 || data_out[16:1] !== data_in[15:0])
    fail($sformatf("instruction %b: data register is not a 1-bit bypass (in 0x%05h, out 0x%05h)",
                   instruction, data_in[16:0], data_out[16:0]));
endtask

task automatic run_test_tap();
  logic [127:0] data_in;
  logic [127:0] data_out;
  logic [65:0] captured;
  logic [31:0] idcode;
  logic [31:0] status;
  longint start;

  control_measure_clock();
  tap_reset_trst();

  // IDCODE selected by the reset, 32 bits long
  data_in = {$urandom, $urandom, $urandom, $urandom};
  tap_shift_dr(40, data_in, data_out);
  if (data_out[31:0] !== TAP_IDCODE_VALUE || data_out[39:32] !== data_in[7:0])
    fail($sformatf("IDCODE after trst_n: 0x%010h", data_out[39:0]));
  tap_read_idcode(idcode);
  if (idcode !== TAP_IDCODE_VALUE)
    fail($sformatf("IDCODE instruction: 0x%08h", idcode));

  // BYPASS and every unused code
  for (int code = 0; code < 16; code++)
    if (code != TAP_IDCODE && code != TAP_BIST_START && code != TAP_BIST_STATUS)
      tap_check_bypass(4'(code));

  // Reset by TMS selects IDCODE again
  tap_instruction(TAP_BYPASS);
  tap_reset_tms();
  tap_shift_dr(32, '0, data_out);
  if (data_out[31:0] !== TAP_IDCODE_VALUE)
    fail($sformatf("IDCODE after a reset by TMS: 0x%08h", data_out[31:0]));

  // BIST_STATUS: 66 bits, running and done captured
  data_in = {$urandom, $urandom, $urandom, $urandom};
  tap_instruction(TAP_BIST_STATUS);
  tap_shift_dr(74, data_in, data_out);
  if (data_out[65:0] !== '0 || data_out[73:66] !== data_in[7:0])
    fail($sformatf("BIST_STATUS before any BIST: 0x%019h", data_out[73:0]));
  control_write(REG_BIST_CONTROL, 32'h1);
  start = axi_write_edge;
  tap_bist_status(captured);
  if (captured !== 66'b01)
    fail($sformatf("TAP BIST_STATUS while running: 0x%017h", captured));
  bist_wait_done(start, "BIST for the TAP status", status);
  tap_bist_status(captured);
  if (captured !== 66'b10)
    fail($sformatf("TAP BIST_STATUS after a run: 0x%017h", captured));
endtask
