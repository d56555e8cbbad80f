// ============================================================================
// sre_router.sv : input registers and event steering to the bank rows
// ============================================================================

module sre_router
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int ROWS     = (NUM_BANKS + 1) / 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           enable,

  // Ports
  input  logic                           arr_valid,
  output logic                           arr_ready,
  input  logic [ARR_OP_LO+3:0]           arr_data,
  input  logic                           plc_valid,
  output logic                           plc_ready,
  input  logic [EV_PSN_LO+PSN_W-1:0]     plc_data,
  input  logic                           fls_valid,
  output logic                           fls_ready,
  input  logic [EV_PSN_LO+PSN_W-1:0]     fls_data,

  // Placement bus
  output logic [NUM_BANKS-1:0]           bank_plc_valid,
  output logic [ROWS-1:0][SLOT_W-1:0]    row_plc_slot,
  output logic [ROWS-1:0][PSN_W-1:0]     row_plc_psn,
  input  logic [NUM_BANKS-1:0]           bank_plc_credit,

  // Flush completion bus
  output logic [NUM_BANKS-1:0]           bank_fls_valid,
  output logic [ROWS-1:0][SLOT_W-1:0]    row_fls_slot,
  output logic [ROWS-1:0][PSN_W-1:0]     row_fls_psn,
  input  logic [NUM_BANKS-1:0]           bank_fls_credit,

  // Request bus
  output logic [NUM_BANKS-1:0]           bank_req_valid,
  output logic [ROWS-1:0][SLOT_W-1:0]    row_req_slot,
  output logic [ROWS-1:0][PSN_W-1:0]     row_req_psn,
  output logic [ROWS-1:0]                row_req_kind,
  input  logic [NUM_BANKS-1:0]           bank_req_credit,

  // Counter pulses
  output logic                           arr_forwarded_pulse,
  output logic                           arr_ignored_pulse,
  output logic                           plc_accepted_pulse,
  output logic                           fls_accepted_pulse,
  output logic [2:0]                     bad_id_pulse
);

  localparam int EVENT_W   = EV_PSN_LO + PSN_W;
  localparam int ARRIVAL_W = ARR_OP_LO + 4;

  logic [ARRIVAL_W-1:0]         arr_head;
  logic [3:0]                   arr_opcode;
  logic                         arr_request;
  logic [3:0]                   arr_in_opcode;
  logic                         arr_in_request;
  logic [EVENT_W-1:0]           plc_head;
  logic [EVENT_W-1:0]           fls_head;
  logic [ROWS-1:0][PSN_W:0]     row_req_payload;

  // ---------------------------------------------------------------------------
  // Arrivals
  // ---------------------------------------------------------------------------
  assign arr_opcode     = arr_head[ARR_OP_LO +: 4];
  assign arr_request    = (arr_opcode == OP_FLUSH) | (arr_opcode == OP_ATOMIC_WRITE);
  assign arr_in_opcode  = arr_data[ARR_OP_LO +: 4];
  assign arr_in_request = (arr_in_opcode == OP_FLUSH) | (arr_in_opcode == OP_ATOMIC_WRITE);

  // The request kind is bit 0 of the opcode (FLUSH 4'h8, ATOMIC_WRITE 4'h9).
  sre_event_lane #(
    .NUM_BANKS (NUM_BANKS),
    .IN_W      (ARRIVAL_W),
    .PAYLOAD_W (PSN_W + 1)
  ) u_arr_lane (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .in_valid        (arr_valid),
    .in_ready        (arr_ready),
    .in_data         (arr_data),
    .in_forward      (arr_in_request),
    .head_data       (arr_head),
    .head_forward    (arr_request),
    .head_payload    ({arr_opcode[0], arr_head[EV_PSN_LO +: PSN_W]}),
    .bank_valid      (bank_req_valid),
    .row_slot        (row_req_slot),
    .row_payload     (row_req_payload),
    .bank_credit     (bank_req_credit),
    .accepted_pulse  (),
    .forwarded_pulse (arr_forwarded_pulse),
    .bad_id_pulse    (bad_id_pulse[0]),
    .ignored_pulse   (arr_ignored_pulse)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_req_row
    assign row_req_psn[r]  = row_req_payload[r][PSN_W-1:0];
    assign row_req_kind[r] = row_req_payload[r][PSN_W];
  end

  // ---------------------------------------------------------------------------
  // Placements
  // ---------------------------------------------------------------------------
  sre_event_lane #(
    .NUM_BANKS (NUM_BANKS),
    .IN_W      (EVENT_W),
    .PAYLOAD_W (PSN_W)
  ) u_plc_lane (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .in_valid        (plc_valid),
    .in_ready        (plc_ready),
    .in_data         (plc_data),
    .in_forward      (1'b1),
    .head_data       (plc_head),
    .head_forward    (1'b1),
    .head_payload    (plc_head[EV_PSN_LO +: PSN_W]),
    .bank_valid      (bank_plc_valid),
    .row_slot        (row_plc_slot),
    .row_payload     (row_plc_psn),
    .bank_credit     (bank_plc_credit),
    .accepted_pulse  (plc_accepted_pulse),
    .forwarded_pulse (),
    .bad_id_pulse    (bad_id_pulse[1]),
    .ignored_pulse   ()
  );

  // ---------------------------------------------------------------------------
  // Flush completions
  // ---------------------------------------------------------------------------
  sre_event_lane #(
    .NUM_BANKS (NUM_BANKS),
    .IN_W      (EVENT_W),
    .PAYLOAD_W (PSN_W)
  ) u_fls_lane (
    .clk             (clk),
    .rst             (rst),
    .enable          (enable),
    .in_valid        (fls_valid),
    .in_ready        (fls_ready),
    .in_data         (fls_data),
    .in_forward      (1'b1),
    .head_data       (fls_head),
    .head_forward    (1'b1),
    .head_payload    (fls_head[EV_PSN_LO +: PSN_W]),
    .bank_valid      (bank_fls_valid),
    .row_slot        (row_fls_slot),
    .row_payload     (row_fls_psn),
    .bank_credit     (bank_fls_credit),
    .accepted_pulse  (fls_accepted_pulse),
    .forwarded_pulse (),
    .bad_id_pulse    (bad_id_pulse[2]),
    .ignored_pulse   ()
  );

endmodule
