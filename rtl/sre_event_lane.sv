// ============================================================================
// sre_event_lane.sv : one event stream's input, bank check and credits
// ============================================================================

module sre_event_lane
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int IN_W      = 34,
  parameter int PAYLOAD_W = 24,
  localparam int ROWS     = (NUM_BANKS + 1) / 2
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             enable,

  // Port
  input  logic                             in_valid,
  output logic                             in_ready,
  input  logic [IN_W-1:0]                  in_data,
  input  logic                             in_forward,

  // Head of the input register
  output logic [IN_W-1:0]                  head_data,
  input  logic                             head_forward,
  input  logic [PAYLOAD_W-1:0]             head_payload,

  // Row buses
  output logic [NUM_BANKS-1:0]             bank_valid,
  output logic [ROWS-1:0][SLOT_W-1:0]      row_slot,
  output logic [ROWS-1:0][PAYLOAD_W-1:0]   row_payload,
  input  logic [NUM_BANKS-1:0]             bank_credit,

  // Counter pulses
  output logic                             accepted_pulse,
  output logic                             forwarded_pulse,
  output logic                             bad_id_pulse,
  output logic                             ignored_pulse
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic                       head_valid;
  logic                       head_pop;
  logic [BANK_W-1:0]          head_bank;
  logic                       head_bad;
  logic                       push;
  logic                       push_bad;
  logic [NUM_BANKS-1:0]       target;
  logic [NUM_BANKS-1:0]       steer;
  logic [NUM_BANKS-1:0]       credit_return;
  logic [NUM_BANKS-1:0]       has_credit;
  logic [CREDIT_W-1:0]        credit [NUM_BANKS];

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  sre_input_skid #(
    .WIDTH (IN_W)
  ) u_skid (
    .clk        (clk),
    .rst        (rst),
    .enable     (enable),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  // ---------------------------------------------------------------------------
  // Bank check and steering
  // ---------------------------------------------------------------------------
  assign head_bank = head_data[EV_MSG_LO+SLOT_W +: BANK_W];
  assign head_bad  = (head_bank >= BANK_W'(NUM_BANKS));

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_target
    assign target[b] = (head_bank == BANK_W'(b));
    assign steer[b]  = head_valid & head_forward & target[b] & has_credit[b];
  end

  // An event for a bank without credit stays at the head, while a rejected
  // or filtered one leaves at once.
  assign head_pop = head_valid & (~head_forward | head_bad | (steer != '0));

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_credit;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit[b] <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credit[b] <= credit[b] - CREDIT_W'(steer[b]) + CREDIT_W'(credit_return[b]);
      end
    end

    assign has_credit[b] = (credit[b] != '0);
  end

  // ---------------------------------------------------------------------------
  // Row buses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= steer;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                 row_load;
    logic [SLOT_W-1:0]    slot_q;
    logic [PAYLOAD_W-1:0] payload_q;

    if (2 * r + 1 < NUM_BANKS) begin : g_pair
      assign row_load = steer[2*r] | steer[2*r+1];
    end else begin : g_single
      assign row_load = steer[2*r];
    end

    always_ff @(posedge clk) begin
      if (row_load) begin
        slot_q    <= head_data[EV_MSG_LO +: SLOT_W];
        payload_q <= head_payload;
      end
    end

    assign row_slot[r]    = slot_q;
    assign row_payload[r] = payload_q;
  end

  // ---------------------------------------------------------------------------
  // Counter pulses
  // ---------------------------------------------------------------------------
  // Events are counted as the port takes them, since an event can wait in
  // the input register for as long as its bank has no credit.
  assign push     = in_valid & in_ready;
  assign push_bad = (in_data[EV_MSG_LO+SLOT_W +: BANK_W] >= BANK_W'(NUM_BANKS));

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_pulse  <= 1'b0;
      forwarded_pulse <= 1'b0;
      bad_id_pulse    <= 1'b0;
      ignored_pulse   <= 1'b0;
    end else begin
      accepted_pulse  <= push;
      forwarded_pulse <= push & in_forward;
      bad_id_pulse    <= push & in_forward & push_bad;
      ignored_pulse   <= push & ~in_forward;
    end
  end

endmodule
