// Read-modify-write of one bank (S4 and S5).
// An operation sees every older write to its macro address, from the
// write-back register at distance one, the copy register at distance two and
// the macro from distance three on. The source is chosen in S3 and registered,
// so the loop from the write-back register through the forward mux, adder and
// saturation holds nothing else. Table writes enter through the same mux and
// table operations carry a zero gradient, so a read leaves the word unchanged.
module lane_update_stage
  import adapt_pkg::*;
#(
  parameter int DELTA_WIDTH = 14
) (
  input  logic                               core_clk,
  input  logic                               lane_rst_n,
  input  logic                               bist_mode,
  input  logic                               s3_valid,
  input  logic                               s3_table,
  input  logic                               s3_write,
  input  address_t                           s3_address,
  input  logic [TAPS-1:0][DELTA_WIDTH-1:0]   s3_delta,
  input  word_t                              table_wdata,
  input  word_t                              read_word,
  output logic                               writeback_valid,
  output logic                               writeback_write,
  output address_t                           writeback_address,
  output word_t                              writeback_word
);

  logic                               s4_valid;
  logic                               s4_write;
  address_t                           s4_address;
  logic [TAPS-1:0][DELTA_WIDTH-1:0]   s4_delta;
  logic                               select_macro;
  logic                               select_writeback;
  logic                               select_copy;
  logic                               select_table;
  word_t                              copy_word;
  logic                               match_s4;
  logic                               match_writeback;
  word_t                              old_word;
  word_t                              new_word;

  // forwarding compares on the whole macro address
  assign match_s4 = s4_valid && s4_address == s3_address;
  assign match_writeback = writeback_valid && writeback_address == s3_address;

  // S4 register
  // While the macros are in BIST mode, operations are dropped from S4 and from
  // the write-back register, because their macro read or write goes to the
  // BIST. The valid bits are qualified at their inputs so that the compares
  // and the loop gain no gate.
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !bist_mode;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_write <= s3_write;
    s4_address <= s3_address;
    s4_delta <= s3_table ? '0 : s3_delta;
    select_table <= s3_table && s3_write;
    select_writeback <= !(s3_table && s3_write) && match_s4;
    select_copy <= !(s3_table && s3_write) && !match_s4 && match_writeback;
    select_macro <= !(s3_table && s3_write) && !match_s4 && !match_writeback;
  end

  // forward, add and saturate
  assign old_word = ({WORD_WIDTH{select_macro}} & read_word)
                  | ({WORD_WIDTH{select_writeback}} & writeback_word)
                  | ({WORD_WIDTH{select_copy}} & copy_word)
                  | ({WORD_WIDTH{select_table}} & table_wdata);

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      new_word[k] = saturate({old_word[k][TAP_WIDTH-1], old_word[k]} + (TAP_WIDTH + 1)'($signed(s4_delta[k])));
    end
  end

  // write-back register, written to the macro in S5
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= s4_valid && !bist_mode;
    end
  end

  always_ff @(posedge core_clk) begin
    writeback_write <= s4_write;
    writeback_address <= s4_address;
    writeback_word <= new_word;
  end

  // copy of the word the macro takes at the end of S5, chosen in S3 by the
  // write-back compare, so it needs no address of its own
  always_ff @(posedge core_clk) begin
    copy_word <= writeback_word;
  end

endmodule
