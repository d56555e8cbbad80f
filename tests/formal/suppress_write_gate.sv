// ============================================================================
// suppress_write_gate.sv : map write dropped with a suppressed SACK
// ============================================================================

module suppress_write_gate (
  input  logic clk,
  input  logic rst,
  input  logic placed_h_valid,
  input  logic placed_h_write,
  input  logic placed_h_suppress,
  output logic placed_w_write
);

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_w_write <= 1'b0;
    end else begin
      placed_w_write <= placed_h_valid & placed_h_write & ~placed_h_suppress;
    end
  end

endmodule

bind sre_bank suppress_write_gate u_write_gate (
  .clk               (clk),
  .rst               (rst),
  .placed_h_valid    (placed_h_valid),
  .placed_h_write    (placed_h_write),
  .placed_h_suppress (placed_h_suppress),
  .placed_w_write    ()
);
