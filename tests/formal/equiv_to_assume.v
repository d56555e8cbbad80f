// ============================================================================
// equiv_to_assume.v : matched signal as an assumption, original value onward
// ============================================================================

(* techmap_celltype = "$equiv" *)
module equiv_to_assume (
  input  A,
  input  B,
  output Y
);

  assign Y = A;

  always @* begin
    assume (A == B);
  end

endmodule
