// ============================================================================
// casement_sre.sv : selective retransmission engine top level
// ============================================================================

module casement_sre
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  // Clocks and resets
  input  logic          clk_core,
  input  logic          clk_cfg,
  input  logic          rst_core_n,
  input  logic          rst_cfg_n,

  // Arrivals
  input  logic          arr_valid,
  output logic          arr_ready,
  input  logic [127:0]  arr_data,

  // Placements
  input  logic          plc_valid,
  output logic          plc_ready,
  input  logic [63:0]   plc_data,

  // Flush completions
  input  logic          fls_valid,
  output logic          fls_ready,
  input  logic [63:0]   fls_data,

  // SACKs
  output logic          sack_valid,
  input  logic          sack_ready,
  output logic [319:0]  sack_data,

  // Responses
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [63:0]   rsp_data,

  // Register port
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [15:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,

  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int ROWS = (NUM_BANKS + 1) / 2;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic rst_core;
  logic rst_cfg;

  sre_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  sre_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst       (rst_cfg)
  );

  // ---------------------------------------------------------------------------
  // Bank status
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] bank_ready;
  logic                 banks_ready;

  // Ports and register accesses wait until every bank has swept its contexts.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= (bank_ready == '1);
    end
  end

  // ---------------------------------------------------------------------------
  // Router
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]          bank_plc_valid;
  logic [ROWS-1:0][SLOT_W-1:0]   row_plc_slot;
  logic [ROWS-1:0][PSN_W-1:0]    row_plc_psn;
  logic [NUM_BANKS-1:0]          bank_plc_credit;
  logic [NUM_BANKS-1:0]          bank_fls_valid;
  logic [ROWS-1:0][SLOT_W-1:0]   row_fls_slot;
  logic [ROWS-1:0][PSN_W-1:0]    row_fls_psn;
  logic [NUM_BANKS-1:0]          bank_fls_credit;
  logic [NUM_BANKS-1:0]          bank_req_valid;
  logic [ROWS-1:0][SLOT_W-1:0]   row_req_slot;
  logic [ROWS-1:0][PSN_W-1:0]    row_req_psn;
  logic [ROWS-1:0]               row_req_kind;
  logic [NUM_BANKS-1:0]          bank_req_credit;
  logic                          arr_forwarded_pulse;
  logic                          arr_ignored_pulse;
  logic                          plc_accepted_pulse;
  logic                          fls_accepted_pulse;
  logic [2:0]                    bad_id_pulse;

  sre_router #(
    .NUM_BANKS (NUM_BANKS)
  ) u_router (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .enable              (banks_ready),
    .arr_valid           (arr_valid),
    .arr_ready           (arr_ready),
    .arr_data            (arr_data[ARR_OP_LO+3:0]),
    .plc_valid           (plc_valid),
    .plc_ready           (plc_ready),
    .plc_data            (plc_data[EV_PSN_LO+PSN_W-1:0]),
    .fls_valid           (fls_valid),
    .fls_ready           (fls_ready),
    .fls_data            (fls_data[EV_PSN_LO+PSN_W-1:0]),
    .bank_plc_valid      (bank_plc_valid),
    .row_plc_slot        (row_plc_slot),
    .row_plc_psn         (row_plc_psn),
    .bank_plc_credit     (bank_plc_credit),
    .bank_fls_valid      (bank_fls_valid),
    .row_fls_slot        (row_fls_slot),
    .row_fls_psn         (row_fls_psn),
    .bank_fls_credit     (bank_fls_credit),
    .bank_req_valid      (bank_req_valid),
    .row_req_slot        (row_req_slot),
    .row_req_psn         (row_req_psn),
    .row_req_kind        (row_req_kind),
    .bank_req_credit     (bank_req_credit),
    .arr_forwarded_pulse (arr_forwarded_pulse),
    .arr_ignored_pulse   (arr_ignored_pulse),
    .plc_accepted_pulse  (plc_accepted_pulse),
    .fls_accepted_pulse  (fls_accepted_pulse),
    .bad_id_pulse        (bad_id_pulse)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]              cmd_valid;
  logic                              cmd_open;
  logic [SLOT_W-1:0]                 cmd_slot;
  logic [PSN_W-1:0]                  cmd_psn;
  logic [NUM_BANKS-1:0]              cmd_done;
  logic [NUM_BANKS-1:0]              plc_drop_window;
  logic [NUM_BANKS-1:0]              plc_drop_closed;
  logic [NUM_BANKS-1:0]              plc_late;
  logic [NUM_BANKS-1:0]              fl_drop_window;
  logic [NUM_BANKS-1:0]              fl_drop_closed;
  logic [NUM_BANKS-1:0]              fl_late;
  logic [NUM_BANKS-1:0]              sack_suppressed;
  logic                              suppress_dup;
  logic                              suppress_late;
  logic [NUM_BANKS-1:0]              bank_sack_valid;
  logic [NUM_BANKS-1:0]              bank_sack_ready;
  logic [NUM_BANKS-1:0][SACK_W-1:0]  bank_sack_word;
  logic [NUM_BANKS-1:0]              bank_rel_valid;
  logic [NUM_BANKS-1:0]              bank_rel_ready;
  logic [NUM_BANKS-1:0][RSP_W-1:0]   bank_rel_word;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sre_bank #(
      .BANK (b)
    ) u_bank (
      .clk             (clk_core),
      .rst             (rst_core),
      .scan_mode       (scan_mode),
      .plc_valid       (bank_plc_valid[b]),
      .plc_slot        (row_plc_slot[b/2]),
      .plc_psn         (row_plc_psn[b/2]),
      .plc_credit      (bank_plc_credit[b]),
      .fls_valid       (bank_fls_valid[b]),
      .fls_slot        (row_fls_slot[b/2]),
      .fls_psn         (row_fls_psn[b/2]),
      .fls_credit      (bank_fls_credit[b]),
      .req_valid       (bank_req_valid[b]),
      .req_slot        (row_req_slot[b/2]),
      .req_psn         (row_req_psn[b/2]),
      .req_kind        (row_req_kind[b/2]),
      .req_credit      (bank_req_credit[b]),
      .cmd_valid       (cmd_valid[b]),
      .cmd_open        (cmd_open),
      .cmd_slot        (cmd_slot),
      .cmd_psn         (cmd_psn),
      .cmd_done        (cmd_done[b]),
      .ready           (bank_ready[b]),
      .plc_drop_window (plc_drop_window[b]),
      .plc_drop_closed (plc_drop_closed[b]),
      .plc_late        (plc_late[b]),
      .fl_drop_window  (fl_drop_window[b]),
      .fl_drop_closed  (fl_drop_closed[b]),
      .fl_late         (fl_late[b]),
      .suppress_dup    (suppress_dup),
      .suppress_late   (suppress_late),
      .sack_suppressed (sack_suppressed[b]),
      .sack_valid      (bank_sack_valid[b]),
      .sack_ready      (bank_sack_ready[b]),
      .sack_word       (bank_sack_word[b]),
      .rel_valid       (bank_rel_valid[b]),
      .rel_ready       (bank_rel_ready[b]),
      .rel_word        (bank_rel_word[b])
    );
  end

  // ---------------------------------------------------------------------------
  // SACK collector
  // ---------------------------------------------------------------------------
  logic sack_sent_pulse;

  sre_sack_collector #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sack_collector (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_mode       (scan_mode),
    .bank_sack_valid (bank_sack_valid),
    .bank_sack_ready (bank_sack_ready),
    .bank_sack_word  (bank_sack_word),
    .sack_valid      (sack_valid),
    .sack_ready      (sack_ready),
    .sack_data       (sack_data),
    .sack_sent_pulse (sack_sent_pulse)
  );

  // ---------------------------------------------------------------------------
  // Release unit
  // ---------------------------------------------------------------------------
  logic rsp_sent_pulse;

  sre_release #(
    .NUM_BANKS (NUM_BANKS)
  ) u_release (
    .clk            (clk_core),
    .rst            (rst_core),
    .bank_rel_valid (bank_rel_valid),
    .bank_rel_ready (bank_rel_ready),
    .bank_rel_word  (bank_rel_word),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_sent_pulse (rsp_sent_pulse)
  );

  // ---------------------------------------------------------------------------
  // Register crossing and register block
  // ---------------------------------------------------------------------------
  logic        access_valid;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  sre_cfg_cdc u_cfg_cdc (
    .clk_cfg      (clk_cfg),
    .rst_cfg      (rst_cfg),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .core_enable  (banks_ready),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  sre_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .cmd_valid           (cmd_valid),
    .cmd_open            (cmd_open),
    .cmd_slot            (cmd_slot),
    .cmd_psn             (cmd_psn),
    .cmd_done            (cmd_done),
    .arr_forwarded_pulse (arr_forwarded_pulse),
    .arr_ignored_pulse   (arr_ignored_pulse),
    .plc_accepted_pulse  (plc_accepted_pulse),
    .fls_accepted_pulse  (fls_accepted_pulse),
    .bad_id_pulse        (bad_id_pulse),
    .plc_drop_window     (plc_drop_window),
    .plc_drop_closed     (plc_drop_closed),
    .plc_late            (plc_late),
    .fl_drop_window      (fl_drop_window),
    .fl_drop_closed      (fl_drop_closed),
    .fl_late             (fl_late),
    .sack_suppressed     (sack_suppressed),
    .suppress_dup        (suppress_dup),
    .suppress_late       (suppress_late),
    .sack_sent_pulse     (sack_sent_pulse),
    .rsp_sent_pulse      (rsp_sent_pulse)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
