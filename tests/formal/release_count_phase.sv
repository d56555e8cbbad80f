// ============================================================================
// release_count_phase.sv : release count as the original bank holds it
// ============================================================================

// With bit 1 of the count inverted, the count reads 2 high on even cycles
// after reset and right on odd ones. Undone here, both banks give the same
// value, which the proof then compares like any other signal.
module release_count_phase #(
  parameter bit INVERTED = 1'b0
) (
  input  logic       parity,
  input  logic [1:0] count,
  output logic [1:0] phase_count
);

  assign phase_count = INVERTED ? count ^ {~parity, 1'b0} : count;

endmodule

bind sre_bank release_count_phase #(
  .INVERTED (`COUNT_INVERTED)
) u_release_phase (
  .parity      (parity),
  .count       (release_count),
  .phase_count ()
);
