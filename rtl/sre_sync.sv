// ============================================================================
// sre_sync.sv : multi-stage level synchronizer
// ============================================================================

module sre_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset on purpose: the chain must also carry the reset level itself,
  // and every stage settles to the input within STAGES clocks.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
