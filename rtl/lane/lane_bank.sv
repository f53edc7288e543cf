// One bank: grant, gradient, read-modify-write and macro
module lane_bank
  import adapt_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                             core_clk,
  input  logic                             lane_rst_n,
  input  logic [SYMBOLS-1:0]               s1_valid,
  input  logic [SYMBOLS-1:0]               s1_neg,
  input  context_t [SYMBOLS-1:0]           s1_context,
  input  window_t [SYMBOLS-1:0]            s1_window,
  input  span_t [SYMBOLS-1:0]              s1_span,
  input  logic [LINEAR_START_WIDTH-1:0]    s1_linear_start,
  input  shift_t                           s1_linear_shift,
  input  shift_t                           s1_product_shift,
  input  logic                             table_request,
  input  logic                             table_write,
  input  address_t                         table_address,
  input  word_t                            table_wdata,
  input  logic                             bist_mode,
  input  logic                             bist_read,
  input  logic                             bist_write,
  input  logic [ADDRESS_WIDTH-1:0]         bist_address,
  input  logic                             bist_data,
  output logic                             writeback_valid,
  output logic                             writeback_write,
  output address_t                         writeback_address,
  output word_t                            writeback_word,
  output word_t                            read_word
);

  localparam bit HAS_PRODUCT = BANK >= LINEAR_GROUPS || BANK + NUM_BANKS < GROUPS;
  localparam int DELTA_WIDTH = HAS_PRODUCT ? 2 * SAMPLE_WIDTH : SAMPLE_WIDTH + 1;

  logic                               s3_valid;
  logic                               s3_table;
  logic                               s3_write;
  address_t                           s3_address;
  logic                               s3_neg;
  shift_t                             s3_shift;
  sample_t [TAPS-1:0]                 s3_linear;
  span_t                              s3_span;
  logic [TAPS-1:0][DELTA_WIDTH-1:0]   s3_delta;

  lane_bank_arbiter #(
    .BANK (BANK)
  ) u_arbiter (
    .core_clk         (core_clk),
    .lane_rst_n       (lane_rst_n),
    .s1_valid         (s1_valid),
    .s1_neg           (s1_neg),
    .s1_context       (s1_context),
    .s1_window        (s1_window),
    .s1_span          (s1_span),
    .s1_linear_start  (s1_linear_start),
    .s1_linear_shift  (s1_linear_shift),
    .s1_product_shift (s1_product_shift),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .s3_valid         (s3_valid),
    .s3_table         (s3_table),
    .s3_write         (s3_write),
    .s3_address       (s3_address),
    .s3_neg           (s3_neg),
    .s3_shift         (s3_shift),
    .s3_linear        (s3_linear),
    .s3_span          (s3_span)
  );

  lane_gradient #(
    .BANK        (BANK),
    .DELTA_WIDTH (DELTA_WIDTH)
  ) u_gradient (
    .s3_address (s3_address),
    .s3_neg     (s3_neg),
    .s3_shift   (s3_shift),
    .s3_linear  (s3_linear),
    .s3_span    (s3_span),
    .s3_delta   (s3_delta)
  );

  lane_update_stage #(
    .DELTA_WIDTH (DELTA_WIDTH)
  ) u_update (
    .core_clk          (core_clk),
    .lane_rst_n        (lane_rst_n),
    .bist_mode         (bist_mode),
    .s3_valid          (s3_valid),
    .s3_table          (s3_table),
    .s3_write          (s3_write),
    .s3_address        (s3_address),
    .s3_delta          (s3_delta),
    .table_wdata       (table_wdata),
    .read_word         (read_word),
    .writeback_valid   (writeback_valid),
    .writeback_write   (writeback_write),
    .writeback_address (writeback_address),
    .writeback_word    (writeback_word)
  );

  bank_memory u_memory (
    .core_clk      (core_clk),
    .bist_mode     (bist_mode),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .read_enable   (s3_valid),
    .read_address  (s3_address),
    .write_enable  (writeback_valid && writeback_write),
    .write_address (writeback_address),
    .write_word    (writeback_word),
    .read_word     (read_word)
  );

endmodule
