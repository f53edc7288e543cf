`timescale 1ns / 1ps
// Top-level testbench of the adaptation engine

module adapt_tb;

  // Clocks, resets and phase
  logic core_clk;
  logic cfg_clk_en;
  logic core_rst_n;
  logic cfg_rst_n;

  // Sample and update ports
  logic [31:0]   smp_valid;
  logic [4255:0] smp_window;
  logic [319:0]  smp_soft;
  logic [191:0]  smp_decision;
  wire  [63:0]   upd_valid;
  wire  [383:0]  upd_context;
  wire  [2559:0] upd_taps;

  // AXI4-Lite
  logic        axi_awvalid;
  logic [15:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  wire         axi_awready;
  logic        axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_wready;
  wire         axi_bvalid;
  wire  [1:0]  axi_bresp;
  logic        axi_bready;
  logic        axi_arvalid;
  logic [15:0] axi_araddr;
  logic [2:0]  axi_arprot;
  wire         axi_arready;
  wire         axi_rvalid;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        axi_rready;

  // Test access port and scan
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;
  logic        scan_en;
  logic        test_mode;
  logic [37:0] scan_in;
  wire  [37:0] scan_out;

  adapt_top dut (.*);

  localparam int LANES = 8;

  // Cycle count
  // cycle changes on the rising edge. Read at a rising edge, it is the number
  // of the core cycle that ends there, and read at a falling edge the number
  // of the cycle in progress.
  longint cycle = 0;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_TABLE_ADDRESS = 16'h0010;
  localparam logic [15:0] REG_TABLE_WDATA0 = 16'h0014;
  localparam logic [15:0] REG_TABLE_WDATA1 = 16'h0018;
  localparam logic [15:0] REG_TABLE_COMMAND = 16'h001C;
  localparam logic [15:0] REG_TABLE_STATUS = 16'h0020;
  localparam logic [15:0] REG_TABLE_RDATA0 = 16'h0024;
  localparam logic [15:0] REG_TABLE_RDATA1 = 16'h0028;
  localparam logic [15:0] REG_STAT_SNAPSHOT = 16'h0030;
  localparam logic [15:0] REG_BIST_CONTROL = 16'h0040;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0044;
  localparam logic [15:0] REG_BIST_FAIL0 = 16'h0048;
  localparam logic [15:0] REG_BIST_FAIL1 = 16'h004C;

  function automatic logic [15:0] reg_span(input int lane);
    return 16'h0100 + 16'(lane * 'h40);
  endfunction

  function automatic logic [15:0] reg_gear(input int lane, input int gear);
    return 16'h0110 + 16'(lane * 'h40) + 16'(gear * 4);
  endfunction

  function automatic logic [15:0] reg_gear_status(input int lane);
    return 16'h0120 + 16'(lane * 'h40);
  endfunction

  function automatic logic [15:0] reg_stat(input int lane, input int level, input int negative);
    return 16'h1000 + 16'(lane * 'h20) + 16'(level * 8) + 16'(negative * 4);
  endfunction

  // Errors and the verdict
  int error_count = 0;
  localparam int ERRORS_SHOWN = 40;
  localparam int ERRORS_FATAL = 400;

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR at %.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (error_count == ERRORS_SHOWN)
      $display("further errors are counted, not shown");
    if (error_count >= ERRORS_FATAL)
      finish_bench();
  endtask

  // Core clock
  // The half periods are whole picoseconds and add up to the period exactly.
  real period_ns = 0.941;
  realtime clock_high;
  realtime clock_low;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low = period_ns - clock_high;
    core_clk = 1'b0;
    forever begin
      #(clock_low) core_clk = 1'b1;
      #(clock_high) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Configuration phase
  // cfg_clk_en is high in odd cycles, so the cfg edges are the rising edges
  // that end an odd cycle.
  initial cfg_clk_en = 1'b0;

  always @(negedge core_clk)
    cfg_clk_en <= cycle[0];

  // Test clock, 20 ns and unrelated to the core clock
  initial begin
    tck = 1'b0;
    #3.3;
    forever #10 tck = ~tck;
  end

  // Sample ports, invalid unless a test drives them
  // Tests change design inputs on falling edges. The simulator that builds
  // the bench for sign-off lets a process woken by a rising edge change an
  // input before the design samples it on that same edge.
  initial begin
    smp_valid = '0;
    smp_window = '0;
    smp_soft = '0;
    smp_decision = '0;
  end

  // Update port events per lane
  int update_count[LANES];

  initial
    foreach (update_count[lane])
      update_count[lane] = 0;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < 8; group++)
        if (upd_valid[8 * lane + group] === 1'b1)
          update_count[lane]++;
  end

  // Watchdog
  longint watchdog_cycles = 200000;

  always @(posedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run is still going after %0d core cycles", watchdog_cycles));
      finish_bench();
    end
  end

  `include "axi_tasks.svh"
  `include "tap_tasks.svh"
  `include "control_tests.svh"
  `include "datapath_tests.svh"
  `include "zero_error_tests.svh"
  `include "bist_tests.svh"
  `include "reset_tests.svh"

  // Reset and run selection
  // Each run is started from a process of its own, so the simulator builds
  // one function per run rather than a single one holding every run. Sign-off
  // takes at most 12 runs, so the resets, bist and tap runs also run the
  // reset-pulse, BIST-under-traffic and TAP-after-core-reset tests, which
  // can be selected alone as well.
  typedef enum int {RUN_NONE, RUN_VIRUS, RUN_FORWARDING, RUN_FORWARDING4, RUN_RANDOM, RUN_SPANS, RUN_TABLE,
                    RUN_RESETS, RUN_BIST, RUN_TAP, RUN_REGISTERS, RUN_ZERO_ERROR,
                    RUN_BIST_WORDS, RUN_BIST_TRAFFIC, RUN_RESET_PULSES, RUN_BIST_TAP_RESET} run_t;

  string test_name;
  run_t  run_selected = RUN_NONE;
  bit    run_done = 1'b0;

  initial begin : main
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    core_cycles(12);

    // Release 1.3 reads the vectors that the patched model writes into the
    // copy of the sources; +cases= still overrides it. The default is set
    // here rather than in datapath_tests.svh, so that it also holds where the
    // frozen tb/ comes first on the include path (simulate_bench passes -Itb).
    cases_folder = "build/eco/src/tests/cases";

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("run %s, core clock %.3f ns", test_name, period_ns);
    case (test_name)
      "virus": run_selected = RUN_VIRUS;
      "forwarding": run_selected = RUN_FORWARDING;
      "forwarding4": run_selected = RUN_FORWARDING4;
      "random": run_selected = RUN_RANDOM;
      "spans": run_selected = RUN_SPANS;
      "table": run_selected = RUN_TABLE;
      "resets": run_selected = RUN_RESETS;
      "bist": run_selected = RUN_BIST;
      "tap": run_selected = RUN_TAP;
      "registers": run_selected = RUN_REGISTERS;
      "zero_error": run_selected = RUN_ZERO_ERROR;
      "bist_words": run_selected = RUN_BIST_WORDS;
      "bist_traffic": run_selected = RUN_BIST_TRAFFIC;
      "reset_pulses": run_selected = RUN_RESET_PULSES;
      "bist_tap_reset": run_selected = RUN_BIST_TAP_RESET;
      default: begin
        fail($sformatf("unknown run '%s', give +test=NAME", test_name));
        run_done = 1'b1;
      end
    endcase

    wait (run_done);
    core_cycles(4);
    finish_bench();
  end

  initial begin
    wait (run_selected == RUN_VIRUS);
    run_test_virus();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_FORWARDING);
    run_test_forwarding();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_FORWARDING4);
    run_test_forwarding4();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RANDOM);
    run_test_random();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_SPANS);
    run_test_spans();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_TABLE);
    run_test_table();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RESETS);
    run_test_resets();
    run_test_reset_pulses();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_BIST);
    run_test_bist();
    run_test_bist_traffic();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_TAP);
    run_test_tap();
    run_test_bist_tap_reset();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_REGISTERS);
    run_test_registers();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_ZERO_ERROR);
    run_test_zero_error();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_BIST_WORDS);
    run_test_bist_words();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_BIST_TRAFFIC);
    run_test_bist_traffic();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_RESET_PULSES);
    run_test_reset_pulses();
    run_done = 1'b1;
  end

  initial begin
    wait (run_selected == RUN_BIST_TAP_RESET);
    run_test_bist_tap_reset();
    run_done = 1'b1;
  end

endmodule
