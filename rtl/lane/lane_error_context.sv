// Error sign, context and level adaptation (S1).
// Each symbol's soft output, scaled by 64, is compared with the level of its
// own decision as the levels stand at the start of the cycle. At the end of
// the cycle every level moves by the count of positive minus negative errors
// among the symbols that chose it, times 64 >> S_level, saturated to 16 bits.
// A symbol whose error is exactly zero counts as neither, so it does not move
// its level; its error sign for the taps and the statistics stays 0.
module lane_error_context
  import adapt_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    lane_rst_n,
  input  logic [SYMBOLS-1:0]                      s0_valid,
  input  logic [SYMBOLS-1:0][SOFT_WIDTH-1:0]      s0_soft,
  input  logic [SYMBOLS-1:0][DECISION_WIDTH-1:0]  s0_decision,
  input  shift_t                                  s0_level_shift,
  output logic [SYMBOLS-1:0]                      s1_valid,
  output logic [SYMBOLS-1:0]                      s1_neg,
  output context_t [SYMBOLS-1:0]                  s1_context,
  output logic [SYMBOLS-1:0]                      stat_valid,
  output logic [SYMBOLS-1:0][1:0]                 stat_level,
  output logic [SYMBOLS-1:0]                      stat_sign
);

  level_t [LEVELS-1:0]                 level;
  level_t [LEVELS-1:0]                 level_next;
  logic [SYMBOLS-1:0][LEVELS-1:0]      below;
  logic [SYMBOLS-1:0][LEVELS-1:0]      equal;
  logic [SYMBOLS-1:0]                  neg;
  context_t [SYMBOLS-1:0]              symbol_context;

  // Every symbol is compared with all four levels, and the decision picks
  // the result afterwards. This keeps the decision mux out of the level loop.
  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      for (int k = 0; k < LEVELS; k++) begin
        below[s][k] = $signed({s0_soft[s], 6'b0}) < $signed(level[k]);
        equal[s][k] = {s0_soft[s], 6'b0} == level[k];
      end
      neg[s] = below[s][s0_decision[s][3:2]];
      symbol_context[s] = {s0_decision[s][1:0], s0_decision[s][3:2], s0_decision[s][5:4]};
    end
  end

  // level moves
  always_comb begin
    logic signed [3:0] count;
    logic signed [9:0] change;
    for (int k = 0; k < LEVELS; k++) begin
      count = '0;
      for (int s = 0; s < SYMBOLS; s++) begin
        if (s0_valid[s] && s0_decision[s][3:2] == 2'(k) && !equal[s][k]) begin
          count = below[s][k] ? count - 4'sd1 : count + 4'sd1;
        end
      end
      if (s0_level_shift <= 4'd6) begin
        change = 10'(count) <<< (3'd6 - s0_level_shift[2:0]);
      end else begin
        change = '0;
      end
      level_next[k] = saturate({level[k][LEVEL_WIDTH-1], level[k]} + {{(LEVEL_WIDTH-9){change[9]}}, change});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      for (int k = 0; k < LEVELS; k++) begin
        level[k] <= level_reset(k);
      end
    end else begin
      level <= level_next;
    end
  end

  // S1 register
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      s1_valid <= '0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_neg <= neg;
    s1_context <= symbol_context;
  end

  // error events
  always_comb begin
    stat_valid = s1_valid;
    stat_sign = s1_neg;
    for (int s = 0; s < SYMBOLS; s++) begin
      stat_level[s] = s1_context[s][3:2];
    end
  end

endmodule
