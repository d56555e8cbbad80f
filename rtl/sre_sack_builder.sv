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
  input  logic [WORD_PARTS-1:0][8:0] part_commit,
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
  logic [WORD_PARTS-1:0] spare_part_valid;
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
  // Each part of the map is decoded from its own copy of the commit PSN's
  // low bits, which the bank loads with the commit PSN.
  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      map[i] = word[i] ~^ (part_commit[i / PART_W][8] ^ (8'(i) < part_commit[i / PART_W][7:0]));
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

  // Copies of the spare's valid bit select the head's map parts, so that
  // the queue control keeps a lightly loaded register of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_part_valid <= '0;
    end else begin
      spare_part_valid <= {WORD_PARTS{spare_load | (spare_valid & ~(head_load & spare_valid))}};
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
    head_entry[ENTRY_W-1:WIN] <= spare_valid ? spare_entry[ENTRY_W-1:WIN] : entry[ENTRY_W-1:WIN];
    for (int q = 0; q < WORD_PARTS; q++) begin
      head_entry[q * PART_W +: PART_W] <= spare_part_valid[q] ? spare_entry[q * PART_W +: PART_W]
                                                              : entry[q * PART_W +: PART_W];
    end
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
      assert (spare_part_valid === {WORD_PARTS{spare_valid}})
        else $error("spare valid copies differ");
    end
  end
`endif

endmodule
