// ============================================================================
// sre_release.sv : response arbitration, queue and output register
// ============================================================================

module sre_release
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                             clk,
  input  logic                             rst,

  // Banks
  input  logic [NUM_BANKS-1:0]             bank_rel_valid,
  output logic [NUM_BANKS-1:0]             bank_rel_ready,
  input  logic [NUM_BANKS-1:0][RSP_W-1:0]  bank_rel_word,

  // Port
  output logic                             rsp_valid,
  input  logic                             rsp_ready,
  output logic [RSP_W-1:0]                 rsp_data,

  output logic                             rsp_sent_pulse
);

  logic [NUM_BANKS-1:0] grant;
  logic                 push;
  logic [RSP_W-1:0]     push_word;
  logic                 queue_full;
  logic                 queue_valid;
  logic [RSP_W-1:0]     queue_head;
  logic                 output_ready;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  sre_round_robin #(
    .N (NUM_BANKS)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (bank_rel_valid),
    .advance (push),
    .grant   (grant)
  );

  assign push           = (bank_rel_valid != '0) & ~queue_full;
  assign bank_rel_ready = queue_full ? '0 : grant;

  always_comb begin
    push_word = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      push_word = push_word | (grant[b] ? bank_rel_word[b] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------------------
  sre_queue #(
    .WIDTH (RSP_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_word),
    .pop       (queue_valid & output_ready),
    .head      (queue_head),
    .not_empty (queue_valid),
    .full      (queue_full)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  sre_output_skid #(
    .WIDTH (RSP_W)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (queue_valid),
    .in_ready  (output_ready),
    .in_data   (queue_head),
    .out_valid (rsp_valid),
    .out_ready (rsp_ready),
    .out_data  (rsp_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_sent_pulse <= 1'b0;
    end else begin
      rsp_sent_pulse <= rsp_valid & rsp_ready;
    end
  end

endmodule
