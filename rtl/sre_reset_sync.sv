// ============================================================================
// sre_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module sre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_sync;

  // The chain has no asynchronous clear, so the assertion is also aligned to
  // the clock and takes three edges like the release.
  sre_sync #(
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = scan_mode ? ~rst_n : ~rst_n_sync;

endmodule
