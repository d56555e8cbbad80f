// ============================================================================
// change_bank.sv : bank part of the logic added by the CTRL change
// ============================================================================

module casement_sre_change_bank (
  input  logic clk,
  input  logic rst,
  input  logic suppress_dup,
  input  logic suppress_late,
  input  logic duplicate_n,
  input  logic late_n,
  input  logic push_n,
  output logic push_suppressed_n,
  output logic sack_suppressed
);

  logic ctrl_dup_q;
  logic ctrl_late_q;
  logic placed_h_suppress;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_dup_q  <= 1'b0;
      ctrl_late_q <= 1'b0;
    end else begin
      ctrl_dup_q  <= suppress_dup;
      ctrl_late_q <= suppress_late;
    end
  end

  assign placed_h_suppress = (ctrl_dup_q & ~duplicate_n) | (ctrl_late_q & ~late_n);
  assign push_suppressed_n = push_n | placed_h_suppress;

  always_ff @(posedge clk) begin
    if (rst) begin
      sack_suppressed <= 1'b0;
    end else begin
      sack_suppressed <= ~push_n & placed_h_suppress;
    end
  end

endmodule
