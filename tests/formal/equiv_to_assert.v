// ============================================================================
// equiv_to_assert.v : matched signal as an assertion, original value onward
// ============================================================================

(* techmap_celltype = "$equiv" *)
module equiv_to_assert (
  input  A,
  input  B,
  output Y
);

  assign Y = A;

  always @* begin
    assert (A == B);
  end

endmodule
