// Memory BIST controller
//
// Runs March C- on every macro of every lane at once, one address and
// operation per core cycle over every word of the macros. A run is started
// from a BIST_CONTROL write or from the TAP, each through a four-phase
// handshake that executes only a request that rose while the core was out of
// reset and idle. The lanes' fail bits are copied when the run ends and are
// held until the end of the next run, through a core reset too.
module bist_controller
  import adapt_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_reset,
  input  logic        cfg_reset,
  input  logic        cfg_edge_next,
  input  logic        cfg_edge_last,

  input  logic        start_write,
  input  logic        tap_request,
  output logic        tap_acknowledge,

  output logic        busy,
  output logic        running,
  output logic        running_registered,
  output logic        done,
  output logic [63:0] fail_result,
  output logic        enable_clear,

  output logic        bist_mode,
  output logic        bist_write,
  output logic        bist_read,
  output logic [6:0]  bist_address,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [63:0] bist_fail
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_CLEAR = 2'd1;
  localparam logic [1:0] STATE_RUN   = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  localparam address_t LAST_ADDRESS = '1;

  logic        axi_request;
  logic        axi_acknowledge;
  logic        axi_armed;
  logic        axi_take;
  logic        tap_request_sync;
  logic        tap_armed;
  logic        tap_take;
  logic        start;
  logic [1:0]  state;
  logic [2:0]  element;
  address_t    address;
  address_t    march_address;
  logic        operation;
  logic [1:0]  drain_count;
  logic [63:0] fail_copy;
  logic        clear_held;
  logic        paired;
  logic        descending;

  // cfg request
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      axi_request <= 1'b0;
    end else if (start_write) begin
      axi_request <= 1'b1;
    end else if (axi_acknowledge) begin
      axi_request <= 1'b0;
    end
  end

  assign busy = axi_request | running;

  // TAP request
  synchronizer u_tap_request_synchronizer (
    .clock    (core_clk),
    .data_in  (tap_request),
    .data_out (tap_request_sync)
  );

  // start handshakes
  assign axi_take = axi_request && cfg_edge_last && !axi_acknowledge;
  assign tap_take = tap_request_sync && !tap_acknowledge;
  assign start = ((axi_take && axi_armed) || (tap_take && tap_armed)) && state == STATE_IDLE;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_acknowledge <= 1'b0;
      axi_armed <= 1'b0;
      tap_acknowledge <= 1'b0;
      tap_armed <= 1'b0;
    end else begin
      if (axi_take) begin
        axi_acknowledge <= 1'b1;
      end else if (!axi_request) begin
        axi_acknowledge <= 1'b0;
      end
      if (!axi_request) begin
        axi_armed <= 1'b1;
      end else if (axi_take) begin
        axi_armed <= 1'b0;
      end

      if (tap_take) begin
        tap_acknowledge <= 1'b1;
      end else if (!tap_request_sync) begin
        tap_acknowledge <= 1'b0;
      end
      if (!tap_request_sync) begin
        tap_armed <= 1'b1;
      end else if (tap_take) begin
        tap_armed <= 1'b0;
      end
    end
  end

  // March C- sequence
  assign paired = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CLEAR;
            done <= 1'b0;
          end
        end
        STATE_CLEAR: begin
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (address == LAST_ADDRESS && element == 3'd5) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (drain_count == 2'd2) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // A core reset leaves the copy alone, because the TAP's synchronized done
  // stays high for up to two tck edges after the reset clears done. Both AXI
  // and the TAP read the copy only behind done.
  always_ff @(posedge core_clk) begin
    if (!core_reset && state == STATE_DRAIN && drain_count == 2'd2) begin
      fail_copy <= bist_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == STATE_CLEAR) begin
      element <= 3'd0;
      address <= '0;
      operation <= 1'b0;
      drain_count <= 2'd0;
    end else if (state == STATE_RUN) begin
      if (paired && !operation) begin
        operation <= 1'b1;
      end else begin
        operation <= 1'b0;
        address <= address + address_t'(1);
        if (address == LAST_ADDRESS) begin
          element <= element + 3'd1;
        end
      end
    end else if (state == STATE_DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end
  end

  // lane BIST inputs
  assign bist_mode = state != STATE_IDLE;
  assign bist_clear = state == STATE_CLEAR;
  assign bist_read = state == STATE_RUN && (paired ? !operation : element == 3'd5);
  assign bist_write = state == STATE_RUN && (paired ? operation : element == 3'd0);
  assign march_address = descending ? ~address : address;
  assign bist_address = 7'(march_address);
  assign bist_data = (element == 3'd1 || element == 3'd3) ? operation
                   : (element == 3'd2 || element == 3'd4) ? !operation
                   : 1'b0;

  // status
  assign running = state != STATE_IDLE;

  // The TAP's synchronizer takes a flop, never the state decode, which could
  // glitch into it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      running_registered <= 1'b0;
    end else begin
      running_registered <= running;
    end
  end
  assign fail_result = fail_copy;

  // The start must clear CONTROL on the cfg side, so the clear is held until
  // a cfg edge has sampled it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_held <= 1'b0;
    end else begin
      clear_held <= (bist_clear | clear_held) & ~cfg_edge_next;
    end
  end

  assign enable_clear = bist_clear | clear_held;

endmodule
