// ============================================================================
// sre_sack_collector.sv : row and east merges of the bank SACK words
// ============================================================================

module sre_sack_collector
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int ROWS     = (NUM_BANKS + 1) / 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_mode,

  // Banks
  input  logic [NUM_BANKS-1:0]           bank_sack_valid,
  output logic [NUM_BANKS-1:0]           bank_sack_ready,
  input  logic [NUM_BANKS-1:0][SACK_W-1:0] bank_sack_word,

  // Port
  output logic                           sack_valid,
  input  logic                           sack_ready,
  output logic [SACK_W-1:0]              sack_data,

  output logic                           sack_sent_pulse
);

  logic [ROWS-1:0]              row_valid;
  logic [ROWS-1:0][SACK_W-1:0]  row_word;
  logic [ROWS-1:0]              row_take;
  logic [ROWS-1:0]              east_grant;
  logic                         east_valid;
  logic                         east_ready;
  logic [SACK_W-1:0]            east_word;

  // ---------------------------------------------------------------------------
  // Row merge
  // ---------------------------------------------------------------------------
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int FIRST = 2 * r;
    localparam int COUNT = (2 * r + 1 < NUM_BANKS) ? 2 : 1;

    logic [COUNT-1:0]  grant;
    logic              row_free;
    logic              row_load;
    logic              row_clk;
    logic [SACK_W-1:0] pick;
    logic              valid_q;
    logic [SACK_W-1:0] word_q;

    assign row_free = ~row_valid[r] | row_take[r];
    assign row_load = row_free & (bank_sack_valid[FIRST +: COUNT] != '0);
    assign bank_sack_ready[FIRST +: COUNT] = row_free ? grant : '0;

    sre_round_robin #(
      .N (COUNT)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (bank_sack_valid[FIRST +: COUNT]),
      .advance (row_load),
      .grant   (grant)
    );

    if (COUNT == 2) begin : g_pair
      assign pick = grant[1] ? bank_sack_word[FIRST+1] : bank_sack_word[FIRST];
    end else begin : g_single
      assign pick = bank_sack_word[FIRST];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (row_free) begin
        valid_q <= row_load;
      end
    end

    sre_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word_q <= pick;
    end

    assign row_valid[r] = valid_q;
    assign row_word[r]  = word_q;
  end

  // ---------------------------------------------------------------------------
  // East merge
  // ---------------------------------------------------------------------------
  sre_round_robin #(
    .N (ROWS)
  ) u_east_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (row_valid),
    .advance (east_valid & east_ready),
    .grant   (east_grant)
  );

  assign east_valid = (row_valid != '0);
  assign row_take   = east_ready ? east_grant : '0;

  always_comb begin
    east_word = '0;
    for (int r = 0; r < ROWS; r++) begin
      east_word = east_word | (east_grant[r] ? row_word[r] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  sre_output_skid #(
    .WIDTH (SACK_W)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (east_valid),
    .in_ready  (east_ready),
    .in_data   (east_word),
    .out_valid (sack_valid),
    .out_ready (sack_ready),
    .out_data  (sack_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sack_sent_pulse <= 1'b0;
    end else begin
      sack_sent_pulse <= sack_valid & sack_ready;
    end
  end

endmodule
