// ============================================================================
// change_logic.sv : logic added to release 1.2 by the CTRL change
// ============================================================================
// Synthesized on its own and joined to the routed database of release 1.2
// by the change stage. Its hierarchy follows the engine's, so that every
// register takes the name that synthesis of the whole engine gives it. The
// inputs are the inverted outputs of the release 1.2 registers, which hold
// their values inverted.

module casement_sre_change
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                 clk,
  input  logic                 rst,

  // Bank stage H
  input  logic [NUM_BANKS-1:0] duplicate_n,
  input  logic [NUM_BANKS-1:0] late_n,
  input  logic [NUM_BANKS-1:0] push_n,
  output logic [NUM_BANKS-1:0] push_suppressed_n,

  // Register access
  input  logic                 access_valid_n,
  input  logic                 access_write_n,
  input  logic [13:0]          access_addr_n,
  input  logic [1:0]           access_wdata_n,
  input  logic [31:0]          rdata_next,
  output logic [31:0]          rdata_next_changed
);

  logic                 suppress_dup;
  logic                 suppress_late;
  logic [NUM_BANKS-1:0] sack_suppressed;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    casement_sre_change_bank u_bank (
      .clk               (clk),
      .rst               (rst),
      .suppress_dup      (suppress_dup),
      .suppress_late     (suppress_late),
      .duplicate_n       (duplicate_n[b]),
      .late_n            (late_n[b]),
      .push_n            (push_n[b]),
      .push_suppressed_n (push_suppressed_n[b]),
      .sack_suppressed   (sack_suppressed[b])
    );
  end

  casement_sre_change_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk                (clk),
    .rst                (rst),
    .access_valid       (~access_valid_n),
    .access_write       (~access_write_n),
    .access_addr        (~access_addr_n),
    .access_wdata       (~access_wdata_n),
    .rdata_next         (rdata_next),
    .rdata_next_changed (rdata_next_changed),
    .sack_suppressed    (sack_suppressed),
    .suppress_dup       (suppress_dup),
    .suppress_late      (suppress_late)
  );

endmodule
