// ============================================================================
// sre_sack_builder.sv : bank SACK word and its two-entry queue
// ============================================================================

module sre_sack_builder
  import sre_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_mode,

  input  logic               push,
  input  logic [WIN-1:0]     word,
  input  logic [PSN_W-1:0]   commit,
  input  logic [SLOT_W-1:0]  slot,
  input  logic [PSN_W-1:0]   psn,
  input  logic               duplicate,
  input  logic               late,
  output logic [1:0]         count,

  output logic               sack_valid,
  input  logic               sack_ready,
  output logic [SACK_W-1:0]  sack_word
);

  localparam int ENTRY_W = WIN + PSN_W + SLOT_W + PSN_W + 2;

  logic [WIN-1:0]     map;
  logic [ENTRY_W-1:0] entry;
  logic               spare_valid;
  logic [ENTRY_W-1:0] spare_entry;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_pop;
  logic               head_load;
  logic               spare_load;
  logic               head_clk;
  logic               spare_clk;

  // ---------------------------------------------------------------------------
  // Lap decode
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      map[i] = word[i] ~^ (commit[8] ^ (8'(i) < commit[7:0]));
    end
  end

  assign entry = {late, duplicate, psn, slot, commit, map};

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------
  assign head_pop   = sack_valid & sack_ready;
  assign head_load  = (~sack_valid | head_pop) & (spare_valid | push);
  assign spare_load = push & ~(head_load & ~spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      sack_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      sack_valid  <= head_load | (sack_valid & ~head_pop);
      spare_valid <= spare_load | (spare_valid & ~(head_load & spare_valid));
    end
  end

  assign count = {1'b0, sack_valid} + {1'b0, spare_valid};

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  sre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_mode),
    .gated_clk   (head_clk)
  );

  sre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= spare_valid ? spare_entry : entry;
  end

  always_ff @(posedge spare_clk) begin
    spare_entry <= entry;
  end

  // ---------------------------------------------------------------------------
  // SACK word
  // ---------------------------------------------------------------------------
  assign sack_word = {4'b0000, head_entry[ENTRY_W-1 -: 2 + PSN_W], 4'(BANK),
                      head_entry[WIN + PSN_W +: SLOT_W], head_entry[WIN + PSN_W - 1:0]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Checks start once the synchronized reset has been seen, since the
  // registers hold any value before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(spare_load && spare_valid && !(head_load && spare_valid)))
        else $error("SACK queue overflow");
    end
  end
`endif

endmodule
