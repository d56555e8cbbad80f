// ============================================================================
// sre_round_robin.sv : round-robin arbiter with one-hot grant
// ============================================================================

module sre_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] last;
  logic [N-1:0] above_last;
  logic [N-1:0] masked;

  // Requests after the last winner first
  assign above_last[0] = 1'b0;

  for (genvar i = 1; i < N; i++) begin : g_mask
    assign above_last[i] = above_last[i-1] | last[i-1];
  end

  assign masked = request & above_last;

  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  // Last winner
  always_ff @(posedge clk) begin
    if (rst) begin
      last <= N'(1) << (N - 1);
    end else if (advance) begin
      last <= grant;
    end
  end

endmodule
