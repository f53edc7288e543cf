// Datapath runs, checked against the lane model's vectors

typedef struct packed {
  logic [7:0]   valid;
  logic [47:0]  contexts;
  logic [319:0] taps;
} lane_update_t;

typedef struct {
  int          cycle;
  int          lane;
  bit          write;
  int          group;
  int          context_index;
  logic [63:0] data;
} table_entry_t;

typedef struct {
  int cycle;
  int lane;
  int linear_start;
  int product_start;
} span_entry_t;

// Case contents
int            case_banks;
logic [7:0]    case_lanes;
int            case_linear_start;
int            case_product_start;
int            case_linear_shift;
int            case_product_shift;
int            case_level_shift;
int            case_period;
bit            lane_geared[LANES];
int            lane_gear[LANES];
logic [31:0]   lane_span[LANES];
logic [11:0]   lane_shifts[LANES];
int            case_length;
int            case_end;
table_entry_t  case_loads[$];
table_entry_t  case_tables[$];
table_entry_t  case_finals[$];
span_entry_t   case_spans[$];
logic [31:0]   stimulus_valid[int];
logic [4255:0] stimulus_window[int];
logic [319:0]  stimulus_soft[int];
logic [191:0]  stimulus_decision[int];
int            stimulus_first[LANES];
lane_update_t  expected_update[int];
logic [31:0]   expected_signature[int];
bit            use_signature;
logic [31:0]   expected_lane_signature[int];
bit            use_lane_signature;
longint        expected_stat[int];

task automatic read_case(input string path);
  int file;
  bit parsed;
  string line;
  int cycle_number;
  int lane;
  int symbol;
  int level;
  int negative;
  longint number;
  logic [132:0] window;
  logic [9:0] soft_output;
  logic [5:0] decision;
  logic [31:0] valid_row;
  logic [4255:0] window_row;
  logic [319:0] soft_row;
  logic [191:0] decision_row;
  logic [7:0] valid_bits;
  logic [7:0] lanes_written;
  logic [47:0] context_bits;
  logic [319:0] tap_bits;
  int group;
  int context_number;
  int write;
  int gear;
  int linear_start;
  int product_start;
  int linear_shift;
  int product_shift;
  int level_shift;
  logic [63:0] data;
  logic [31:0] value;
  table_entry_t entry;

  case_banks = 0;
  case_lanes = '0;
  case_period = 0;
  case_length = 0;
  case_end = -1;
  use_signature = 1'b0;
  use_lane_signature = 1'b0;
  foreach (stimulus_first[i])
    stimulus_first[i] = -1;
  foreach (lane_geared[i])
    lane_geared[i] = 1'b0;

  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open the vector file %s (run from the project root)", path));
    return;
  end

  while (!$feof(file)) begin
    line = "";
    void'($fgets(line, file));
    if (line.len() < 2 || line[0] == "#")
      continue;
    parsed = 1'b0;
    case (line[0])
      "C": begin
        parsed = $sscanf(line, "C %d %h %d %d %d %d %d", case_banks, case_lanes, case_linear_start,
                         case_product_start, case_linear_shift, case_product_shift, case_level_shift) == 7;
      end
      "G": begin
        parsed = $sscanf(line, "G %d %d %d %d %d %d %d", lane, gear, linear_start, product_start, linear_shift,
                         product_shift, level_shift) == 7;
        if (parsed && lane >= 0 && lane < LANES) begin
          lane_geared[lane] = 1'b1;
          lane_gear[lane] = gear;
          lane_span[lane] = {20'b0, 4'(product_start), 6'b0, 2'(linear_start)};
          lane_shifts[lane] = {4'(level_shift), 4'(product_shift), 4'(linear_shift)};
        end
      end
      "P": parsed = $sscanf(line, "P %d %d", case_period, case_length) == 2;
      "E": parsed = $sscanf(line, "E %d", case_end) == 1;
      "L", "B": begin
        parsed = $sscanf(line.substr(2, line.len() - 1), "%d %d %d %h", lane, group, context_number,
                        data) == 4;
        entry = '{cycle: 0, lane: lane, write: line[0] == "L", group: group, context_index: context_number,
                  data: data};
        if (line[0] == "L")
          case_loads.push_back(entry);
        else
          case_finals.push_back(entry);
      end
      "S", "A": begin
        if (line[0] == "S") begin
          parsed = $sscanf(line, "S %d %d %d %h %h %h", cycle_number, lane, symbol, window, soft_output,
                           decision) == 6;
          lanes_written = 8'(1 << lane);
        end else begin
          parsed = $sscanf(line, "A %d %d %h %h %h", cycle_number, symbol, window, soft_output, decision) == 5;
          lanes_written = case_lanes;
        end
        // whole entries are copied out and back, because the simulator
        // rejects a part select written into a wide associative element
        if (stimulus_valid.exists(cycle_number)) begin
          valid_row = stimulus_valid[cycle_number];
          window_row = stimulus_window[cycle_number];
          soft_row = stimulus_soft[cycle_number];
          decision_row = stimulus_decision[cycle_number];
        end else begin
          valid_row = '0;
          window_row = '0;
          soft_row = '0;
          decision_row = '0;
        end
        for (int target = 0; target < LANES; target++) begin
          if (!lanes_written[target])
            continue;
          valid_row[4 * target + symbol] = 1'b1;
          window_row[532 * target + 133 * symbol +: 133] = window;
          soft_row[40 * target + 10 * symbol +: 10] = soft_output;
          decision_row[24 * target + 6 * symbol +: 6] = decision;
          if (stimulus_first[target] < 0 || cycle_number < stimulus_first[target])
            stimulus_first[target] = cycle_number;
        end
        stimulus_valid[cycle_number] = valid_row;
        stimulus_window[cycle_number] = window_row;
        stimulus_soft[cycle_number] = soft_row;
        stimulus_decision[cycle_number] = decision_row;
      end
      "R": begin
        parsed = $sscanf(line, "R %d %d %d %d", cycle_number, lane, linear_start, product_start) == 4;
        case_spans.push_back('{cycle: cycle_number, lane: lane, linear_start: linear_start,
                               product_start: product_start});
      end
      "T": begin
        parsed = $sscanf(line, "T %d %d %d %d %d %h", cycle_number, lane, write, group, context_number,
                        data) == 6;
        entry = '{cycle: cycle_number, lane: lane, write: write[0], group: group,
                  context_index: context_number, data: data};
        case_tables.push_back(entry);
      end
      "U": begin
        parsed = $sscanf(line, "U %d %d %h %h %h", cycle_number, lane, valid_bits, context_bits,
                        tap_bits) == 5;
        expected_update[8 * cycle_number + lane] = {valid_bits, context_bits, tap_bits};
      end
      "V": begin
        parsed = $sscanf(line, "V %d %h", cycle_number, value) == 2;
        expected_signature[cycle_number] = value;
        use_signature = 1'b1;
      end
      "W": begin
        parsed = $sscanf(line, "W %d %d %h", cycle_number, lane, value) == 3;
        expected_lane_signature[8 * cycle_number + lane] = value;
        use_lane_signature = 1'b1;
      end
      "N": begin
        parsed = $sscanf(line, "N %d %d %d %d", lane, level, negative, number) == 4;
        expected_stat[8 * lane + 2 * level + negative] = number;
      end
      default: parsed = 1'b0;
    endcase
    if (!parsed)
      fail($sformatf("%s: cannot read the line '%s'", path, line));
  end
  $fclose(file);

  if (case_end < 0 || case_banks == 0)
    fail($sformatf("%s: no C or E line", path));
  $display("%s: %0d banks, lanes %02h, %0d loads, %0d table accesses, %0d cycles", path, case_banks,
           case_lanes, case_loads.size(), case_tables.size(), case_end + 1);
endtask

// Update port check
// Every core edge compares the update port of every lane with what the
// current phase of the run allows: nothing, the table write in flight while
// the groups are loaded, or the model's updates cycle by cycle.
typedef enum int {CHECK_OFF, CHECK_QUIET, CHECK_LOAD, CHECK_VECTORS} check_mode_t;

check_mode_t  check_mode = CHECK_OFF;
longint       traffic_start;
table_entry_t load_pending[$];
longint       load_seen_cycle;
int           port_mismatches;
int           window_updates[LANES];
int           first_update[LANES];

function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
  return (value << amount) | (value >> (32 - amount));
endfunction

// Must match signature() in the lane model.
function automatic logic [31:0] port_signature(input lane_update_t update);
  logic [31:0] value;
  logic [46:0] slot;
  value = 32'h811C_9DC5;
  for (int group = 0; group < 8; group++) begin
    slot = '0;
    if (update.valid[group])
      slot = {1'b1, update.contexts[6 * group +: 6], update.taps[40 * group +: 40]};
    value = rotate_left((value ^ slot[31:0]) * 32'h9E37_79B1, 7);
    value = rotate_left((value ^ {17'b0, slot[46:32]}) * 32'h9E37_79B1, 7);
  end
  return value;
endfunction

function automatic logic [39:0] port_taps(input logic [63:0] data);
  logic [39:0] taps;
  for (int k = 0; k < 4; k++)
    taps[10 * k +: 10] = data[16 * k + 6 +: 10];
  return taps;
endfunction

function automatic lane_update_t lane_port(input int lane);
  lane_update_t update;
  update.valid = upd_valid[8 * lane +: 8];
  update.contexts = upd_context[48 * lane +: 48];
  update.taps = upd_taps[320 * lane +: 320];
  return update;
endfunction

task automatic port_error(input string message);
  port_mismatches++;
  fail(message);
endtask

task automatic compare_update(input int lane, input string where, input lane_update_t actual,
                              input lane_update_t expected);
  if (actual.valid !== expected.valid)
    port_error($sformatf("lane %0d, %s: upd_valid %08b, expected %08b", lane, where, actual.valid, expected.valid));
  for (int group = 0; group < 8; group++) begin
    if (!(actual.valid[group] && expected.valid[group]))
      continue;
    if (actual.contexts[6 * group +: 6] !== expected.contexts[6 * group +: 6]
        || actual.taps[40 * group +: 40] !== expected.taps[40 * group +: 40])
      port_error($sformatf("lane %0d, %s, group %0d: context %0d taps %010h, expected context %0d taps %010h",
                           lane, where, group, actual.contexts[6 * group +: 6], actual.taps[40 * group +: 40],
                           expected.contexts[6 * group +: 6], expected.taps[40 * group +: 40]));
  end
endtask

task automatic check_update_port();
  lane_update_t actual;
  lane_update_t expected;
  longint relative;
  table_entry_t entry;

  relative = cycle - traffic_start;
  for (int lane = 0; lane < LANES; lane++) begin
    actual = lane_port(lane);
    if ($isunknown(actual.valid)) begin
      port_error($sformatf("lane %0d: upd_valid is unknown (%b)", lane, actual.valid));
      continue;
    end

    case (check_mode)
      CHECK_QUIET: begin
        if (actual.valid != 0)
          port_error($sformatf("lane %0d: update of groups %08b, context bus %012h, while nothing was sent",
                               lane, actual.valid, actual.contexts));
      end

      CHECK_LOAD: begin
        if (actual.valid == 0)
          continue;
        if (load_pending.size() == 0 || load_pending[0].lane != lane) begin
          port_error($sformatf("lane %0d: update of groups %08b while no table write to it is outstanding",
                               lane, actual.valid));
          continue;
        end
        entry = load_pending.pop_front();
        expected = '0;
        expected.valid[entry.group] = 1'b1;
        expected.contexts[6 * entry.group +: 6] = 6'(entry.context_index);
        expected.taps[40 * entry.group +: 40] = port_taps(entry.data);
        compare_update(lane, "table write while loading", actual, expected);
        load_seen_cycle = cycle;
      end

      CHECK_VECTORS: begin
        if (!case_lanes[lane] || relative < 0 || relative > case_end) begin
          if (actual.valid != 0)
            port_error($sformatf("lane %0d, case cycle %0d: update of groups %08b, the model gives none",
                                 lane, relative, actual.valid));
          continue;
        end
        if (use_signature) begin
          if (port_signature(actual) !== expected_signature[int'(relative)])
            port_error($sformatf("lane %0d, case cycle %0d: update port signature %08h, the model gives %08h (valid %08b); python3 model/make_cases.py --show shows the expected port",
                                 lane, relative, port_signature(actual), expected_signature[int'(relative)],
                                 actual.valid));
        end else if (use_lane_signature) begin
          if (!expected_lane_signature.exists(int'(8 * relative + lane))) begin
            if (actual.valid != 0)
              port_error($sformatf("lane %0d, case cycle %0d: update of groups %08b, the model gives none",
                                   lane, relative, actual.valid));
          end else if (port_signature(actual) !== expected_lane_signature[int'(8 * relative + lane)]) begin
            port_error($sformatf("lane %0d, case cycle %0d: update port signature %08h, the model gives %08h (valid %08b); python3 model/make_cases.py --show shows the expected port",
                                 lane, relative, port_signature(actual),
                                 expected_lane_signature[int'(8 * relative + lane)], actual.valid));
          end
        end else begin
          expected = '0;
          if (expected_update.exists(int'(8 * relative + lane)))
            expected = expected_update[int'(8 * relative + lane)];
          compare_update(lane, $sformatf("case cycle %0d", relative), actual, expected);
        end

        if (actual.valid != 0 && first_update[lane] < 0)
          first_update[lane] = int'(relative);
        if (relative >= stimulus_first[lane] + 6 && relative < stimulus_first[lane] + 6 + case_length)
          window_updates[lane] += $countones(actual.valid);
      end

      default: ;
    endcase
  end
endtask

always @(posedge core_clk)
  if (check_mode != CHECK_OFF)
    check_update_port();

// Register access
task automatic datapath_write(input logic [15:0] address, input logic [31:0] data);
  logic [1:0] response;
  axi_write(address, data, response);
  if (response !== 2'b00)
    fail($sformatf("write of %08h to %04h answered %b, not OKAY", data, address, response));
endtask

task automatic datapath_read(input logic [15:0] address, output logic [31:0] data);
  logic [1:0] response;
  axi_read(address, data, response);
  if (response !== 2'b00)
    fail($sformatf("read of %04h answered %b, not OKAY", address, response));
endtask

task automatic datapath_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  datapath_read(address, data);
  if (data !== expected)
    fail($sformatf("%s (%04h) reads %08h, expected %08h", what, address, data, expected));
endtask

// Indirect table access
// The command is written on a fixed phase of the cfg clock, so the delay from
// that write to the lane's table port is the same for every access. The
// loads measure it from the update port and the accesses during traffic
// are issued that much ahead of their case cycle.
longint      table_delay;
bit          table_wdata_known = 1'b0;
logic [63:0] table_wdata_written;

task automatic table_prepare(input table_entry_t entry);
  datapath_write(REG_TABLE_ADDRESS, {15'b0, entry.write, 4'b0, 3'(entry.lane), 3'(entry.group), 6'(entry.context_index)});
  if (!entry.write)
    return;
  if (!table_wdata_known || entry.data[31:0] != table_wdata_written[31:0])
    datapath_write(REG_TABLE_WDATA0, entry.data[31:0]);
  if (!table_wdata_known || entry.data[63:32] != table_wdata_written[63:32])
    datapath_write(REG_TABLE_WDATA1, entry.data[63:32]);
  table_wdata_written = entry.data;
  table_wdata_known = 1'b1;
endtask

task automatic table_finish(input table_entry_t entry, output logic [63:0] rdata);
  logic [31:0] status;
  int polls;
  rdata = 'x;
  polls = 0;
  do begin
    datapath_read(REG_TABLE_STATUS, status);
    polls++;
  end while (status[0] !== 1'b0 && polls < 50);
  if (status[2:0] !== 3'b010) begin
    fail($sformatf("table %s of lane %0d group %0d context %0d: TABLE_STATUS %03b after %0d polls, expected done",
                   entry.write ? "write" : "read", entry.lane, entry.group, entry.context_index, status[2:0], polls));
    return;
  end
  if (!entry.write) begin
    datapath_read(REG_TABLE_RDATA0, rdata[31:0]);
    datapath_read(REG_TABLE_RDATA1, rdata[63:32]);
  end
endtask

task automatic table_command();
  datapath_write(REG_TABLE_COMMAND, 32'h1);
endtask

task automatic load_groups();
  longint issued;
  longint delay;
  longint delay_least;
  longint delay_most;
  logic [63:0] rdata;

  delay_least = -1;
  delay_most = -1;
  check_mode = CHECK_LOAD;
  foreach (case_loads[i]) begin
    table_prepare(case_loads[i]);
    do @(posedge core_clk); while (cycle[0] != 1'b0);
    issued = cycle;
    load_seen_cycle = -1;
    load_pending.push_back(case_loads[i]);
    table_command();
    table_finish(case_loads[i], rdata);
    if (load_seen_cycle < 0) begin
      fail($sformatf("table write of lane %0d group %0d context %0d never reached the update port",
                     case_loads[i].lane, case_loads[i].group, case_loads[i].context_index));
      load_pending.delete();
      continue;
    end
    delay = load_seen_cycle - 5 - issued;
    if (delay_least < 0 || delay < delay_least)
      delay_least = delay;
    if (delay > delay_most)
      delay_most = delay;
  end
  core_cycles(4);
  check_mode = CHECK_QUIET;

  table_delay = delay_most;
  if (delay_least != delay_most)
    fail($sformatf("table writes on one cfg phase reached the lane %0d to %0d cycles after the command, not a fixed delay",
                   delay_least, delay_most));
  $display("%0d groups loaded, table command to lane port %0d core cycles", case_loads.size(), table_delay);
endtask

task automatic table_traffic();
  longint issue;
  logic [63:0] rdata;
  foreach (case_tables[i]) begin
    table_prepare(case_tables[i]);
    issue = traffic_start + case_tables[i].cycle - table_delay;
    if (cycle >= issue) begin
      fail($sformatf("table access of case cycle %0d: the bench is %0d cycles late to issue it",
                     case_tables[i].cycle, cycle - issue + 1));
      continue;
    end
    do @(posedge core_clk); while (cycle < issue);
    table_command();
    table_finish(case_tables[i], rdata);
    if (!case_tables[i].write && rdata !== case_tables[i].data)
      fail($sformatf("table read of lane %0d group %0d context %0d at case cycle %0d returns %016h, the model gives %016h",
                     case_tables[i].lane, case_tables[i].group, case_tables[i].context_index, case_tables[i].cycle,
                     rdata, case_tables[i].data));
  end
endtask

// SPAN changes between bursts
// The model takes a new SPAN from the gap's first cycle on, and the lane
// from the write, which must be done before the next symbol reaches it.
task automatic span_traffic();
  int next;
  foreach (case_spans[i]) begin
    do @(posedge core_clk); while (cycle < traffic_start + case_spans[i].cycle);
    datapath_write(reg_span(case_spans[i].lane), {20'b0, 4'(case_spans[i].product_start), 6'b0,
                                                  2'(case_spans[i].linear_start)});
    next = case_spans[i].cycle;
    if (stimulus_valid.next(next) && cycle - traffic_start >= next)
      fail($sformatf("SPAN of lane %0d for case cycle %0d was written %0d cycles too late", case_spans[i].lane,
                     case_spans[i].cycle, cycle - traffic_start - next + 1));
  end
endtask

// Sample drive, on falling edges
realtime traffic_start_time;
realtime traffic_end_time;

task automatic drive_traffic();
  int last;
  int key;
  last = case_period > 0 ? case_length - 1 : case_end;
  do @(negedge core_clk); while (cycle < traffic_start);
  traffic_start_time = $realtime;
  for (int relative = 0; relative <= last; relative++) begin
    key = case_period > 0 ? relative % case_period : relative;
    if (stimulus_valid.exists(key)) begin
      smp_valid = stimulus_valid[key];
      smp_window = stimulus_window[key];
      smp_soft = stimulus_soft[key];
      smp_decision = stimulus_decision[key];
    end else begin
      smp_valid = '0;
    end
    @(negedge core_clk);
  end
  smp_valid = '0;
  traffic_end_time = $realtime;
endtask

// Statistics
longint stat_totals[int];
int     stat_snapshots;
bit     traffic_drained;

task automatic stat_snapshot_add();
  logic [31:0] data;
  datapath_write(REG_STAT_SNAPSHOT, 32'h1);
  stat_snapshots++;
  core_cycles(10);
  for (int lane = 0; lane < LANES; lane++)
    for (int level = 0; level < 4; level++)
      for (int negative = 0; negative < 2; negative++) begin
        datapath_read(reg_stat(lane, level, negative), data);
        if (!stat_totals.exists(8 * lane + 2 * level + negative))
          stat_totals[8 * lane + 2 * level + negative] = 0;
        stat_totals[8 * lane + 2 * level + negative] += data;
      end
endtask

task automatic stat_reads_during_traffic();
  while (!traffic_drained)
    stat_snapshot_add();
endtask

task automatic check_statistics();
  longint expected;
  stat_snapshot_add();
  $display("error signs checked over %0d snapshot intervals", stat_snapshots);
  for (int lane = 0; lane < LANES; lane++)
    for (int level = 0; level < 4; level++)
      for (int negative = 0; negative < 2; negative++) begin
        expected = 0;
        if (expected_stat.exists(8 * lane + 2 * level + negative))
          expected = expected_stat[8 * lane + 2 * level + negative];
        if (stat_totals[8 * lane + 2 * level + negative] != expected)
          fail($sformatf("lane %0d level %0d: %0d error signs with neg = %0d counted, the model gives %0d",
                         lane, level, stat_totals[8 * lane + 2 * level + negative], negative, expected));
      end
endtask

// Settings held in one gear
// A lane with its own settings gets them in exactly one gear, held for the
// whole run, and other shifts in the other three. The gears ahead of it last
// one cycle each, so the lane is in that gear long before traffic, and a
// lane that ran the wrong gear shows wrong updates.
task automatic lane_settings_write(input int lane);
  logic [11:0] shifts;
  logic [19:0] duration;
  for (int gear = 0; gear < 4; gear++) begin
    shifts = lane_shifts[lane];
    duration = 20'd1;
    if (gear == lane_gear[lane])
      duration = 20'hF_FFFF;
    else
      shifts = shifts ^ 12'h536;
    datapath_write(reg_gear(lane, gear), {shifts, duration});
  end
  datapath_write(reg_span(lane), lane_span[lane]);
  datapath_expect(reg_span(lane), lane_span[lane], $sformatf("SPAN of lane %0d", lane));
endtask

task automatic gear_status_check();
  for (int lane = 0; lane < LANES; lane++)
    if (case_lanes[lane] && lane_geared[lane])
      datapath_expect(reg_gear_status(lane), 32'(lane_gear[lane]), $sformatf("GEAR_STATUS of lane %0d", lane));
endtask

// Whole case
task automatic run_case(input string path, input bit continuous_stat_reads, input int start_spread);
  logic [31:0] data;
  logic [63:0] rdata;

  read_case(path);
  if (error_count != 0)
    return;
  check_mode = CHECK_QUIET;

  // Build and settings
  datapath_read(REG_ID, data);
  if (data[7:0] != 8'(case_banks))
    fail($sformatf("%s is for %0d banks, ID reports %0d (ID %08h)", path, case_banks, data[7:0], data));
  if (data[31:8] !== 24'h0001_08)
    fail($sformatf("ID reads %08h, expected version 1 and 8 lanes", data));
  for (int lane = 0; lane < LANES; lane++) begin
    if (!case_lanes[lane] || !lane_geared[lane])
      continue;
    lane_settings_write(lane);
  end
  for (int lane = 0; lane < LANES; lane++) begin
    if (!case_lanes[lane] || lane_geared[lane])
      continue;
    datapath_write(reg_span(lane), {20'b0, 4'(case_product_start), 6'b0, 2'(case_linear_start)});
    for (int gear = 0; gear < 4; gear++)
      datapath_write(reg_gear(lane, gear), {4'(case_level_shift), 4'(case_product_shift),
                                            4'(case_linear_shift), 20'(16 * (gear + 1))});
    datapath_expect(reg_span(lane), {20'b0, 4'(case_product_start), 6'b0, 2'(case_linear_start)},
                    $sformatf("SPAN of lane %0d", lane));
  end

  load_groups();

  datapath_write(REG_CONTROL, {24'b0, case_lanes});
  datapath_expect(REG_CONTROL, {24'b0, case_lanes}, "CONTROL");
  core_cycles(16);

  // Traffic, on a cycle whose parity lets every table access land exactly
  traffic_start = cycle + 40 + 2 * start_spread;
  if ((traffic_start - table_delay) % 2 != 0)
    traffic_start++;
  foreach (first_update[i]) begin
    first_update[i] = -1;
    window_updates[i] = 0;
  end
  port_mismatches = 0;
  stat_snapshots = 0;
  stat_totals.delete();
  traffic_drained = 1'b0;
  check_mode = CHECK_VECTORS;

  fork
    drive_traffic();
    table_traffic();
    span_traffic();
    if (continuous_stat_reads)
      stat_reads_during_traffic();
    begin
      do @(posedge core_clk); while (cycle <= traffic_start + case_end + 2);
      check_mode = CHECK_QUIET;
      traffic_drained = 1'b1;
    end
  join
  $display("case cycles %0d to %0d from core cycle %0d, %0d update port mismatches", 0, case_end,
           traffic_start, port_mismatches);

  // Closing checks
  gear_status_check();
  check_statistics();
  foreach (case_finals[i]) begin
    table_prepare(case_finals[i]);
    table_command();
    table_finish(case_finals[i], rdata);
    if (rdata !== case_finals[i].data)
      fail($sformatf("final read of lane %0d group %0d context %0d returns %016h, the model gives %016h",
                     case_finals[i].lane, case_finals[i].group, case_finals[i].context_index, rdata, case_finals[i].data));
  end
  datapath_write(REG_CONTROL, 32'h0);
  core_cycles(8);
endtask

string cases_folder = "tests/cases";

task automatic run_test_forwarding();
  void'($value$plusargs("cases=%s", cases_folder));
  run_case({cases_folder, "/forwarding.vec"}, 1'b0, 0);
endtask

task automatic run_test_forwarding4();
  void'($value$plusargs("cases=%s", cases_folder));
  run_case({cases_folder, "/forwarding4.vec"}, 1'b0, 0);
endtask

task automatic run_test_random();
  int seed;
  void'($value$plusargs("cases=%s", cases_folder));
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  void'($urandom(seed));
  run_case($sformatf("%s/random_seed%0d.vec", cases_folder, seed), 1'b0, int'($urandom_range(0, 15)));
endtask

task automatic run_test_spans();
  void'($value$plusargs("cases=%s", cases_folder));
  run_case({cases_folder, "/spans.vec"}, 1'b0, 0);
endtask

task automatic run_test_virus();
  int least;
  int most;
  void'($value$plusargs("cases=%s", cases_folder));
  run_case({cases_folder, "/virus.vec"}, 1'b1, 0);

  // Figures over the lanes
  least = -1;
  most = -1;
  for (int lane = 0; lane < LANES; lane++) begin
    if (least < 0 || window_updates[lane] < least)
      least = window_updates[lane];
    if (first_update[lane] < 0)
      fail($sformatf("lane %0d made no update", lane));
    else if (first_update[lane] - stimulus_first[lane] > most)
      most = first_update[lane] - stimulus_first[lane];
  end
  if ((4 * least) % case_length == 0)
    $display("FIGURE tap_updates_per_cycle %0d", 4 * least / case_length);
  else
    $display("FIGURE tap_updates_per_cycle %.3f", 4.0 * least / case_length);
  $display("FIGURE sample_to_update_cycles %0d", most);
  $display("FIGURE virus_start_ns %.1f", traffic_start_time);
  $display("FIGURE virus_end_ns %.1f", traffic_end_time);
endtask
