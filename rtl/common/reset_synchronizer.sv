// Reset synchronizer with a synchronous and an immediate output
//
// The port clears a flop pair asynchronously, so a pulse of any length is
// caught. That pair gives the immediate output, which is meant only for
// forcing handshake outputs low, and two plain flops behind it give the
// synchronous output, which asserts and releases on a clock edge.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  output logic sync_reset_n,
  output logic immediate_reset_n
);

  logic stage1;
  logic stage2;
  logic immediate_stage1;
  logic immediate_stage2;

  // immediate pair
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      immediate_stage1 <= 1'b0;
      immediate_stage2 <= 1'b0;
    end else begin
      immediate_stage1 <= 1'b1;
      immediate_stage2 <= immediate_stage1;
    end
  end

  // The pair falls between clock edges, so stage1 can go metastable when the
  // port falls, and stage2 resolves it. The pair rises on an edge, so its
  // release is an ordinary timed path into stage1.
  always_ff @(posedge clock) begin
    stage1 <= immediate_stage2;
    stage2 <= stage1;
  end

  assign sync_reset_n = stage2;
  assign immediate_reset_n = immediate_stage2;

endmodule
