// ============================================================================
// sre_regs.sv : registers, statistics counters and message commands
// ============================================================================

module sre_regs
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // Register access from the crossing
  input  logic                   access_valid,
  input  logic                   access_write,
  input  logic [13:0]            access_addr,
  input  logic [31:0]            access_wdata,
  output logic                   access_done,
  output logic [31:0]            access_rdata,

  // Message commands
  output logic [NUM_BANKS-1:0]   cmd_valid,
  output logic                   cmd_open,
  output logic [SLOT_W-1:0]      cmd_slot,
  output logic [PSN_W-1:0]       cmd_psn,
  input  logic [NUM_BANKS-1:0]   cmd_done,

  // Router events
  input  logic                   arr_forwarded_pulse,
  input  logic                   arr_ignored_pulse,
  input  logic                   plc_accepted_pulse,
  input  logic                   fls_accepted_pulse,
  input  logic [2:0]             bad_id_pulse,

  // Bank events
  input  logic [NUM_BANKS-1:0]   plc_drop_window,
  input  logic [NUM_BANKS-1:0]   plc_drop_closed,
  input  logic [NUM_BANKS-1:0]   plc_late,
  input  logic [NUM_BANKS-1:0]   fl_drop_window,
  input  logic [NUM_BANKS-1:0]   fl_drop_closed,
  input  logic [NUM_BANKS-1:0]   fl_late,
  input  logic [NUM_BANKS-1:0]   sack_suppressed,

  // Control register
  output logic                   suppress_dup,
  output logic                   suppress_late,

  // Output events
  input  logic                   sack_sent_pulse,
  input  logic                   rsp_sent_pulse
);

  localparam logic [31:0] PARAMS_VALUE = {16'h0000, 8'd64, 4'h0, 4'(NUM_BANKS)};

  logic                 write;
  logic                 read;
  logic [BANK_W-1:0]    command_bank;
  logic                 command_write;
  logic                 command_rejected;
  logic                 command_busy;
  logic [NUM_BANKS-1:0] cmd_done_q;
  logic                 command_pulse_bad;
  logic [PSN_W-1:0]     cmd_psn_value;
  logic [MSG_W-1:0]     last_msg;
  logic                 last_open;
  logic                 last_rejected;
  logic [31:0]          read_value;

  logic [31:0]          arr_forwarded_count;
  logic [31:0]          arr_ignored_count;
  logic [31:0]          bad_id_count;
  logic [31:0]          plc_accepted_count;
  logic [31:0]          fls_accepted_count;
  logic [31:0]          drop_window_count;
  logic [31:0]          drop_closed_count;
  logic [31:0]          late_count;
  logic [31:0]          sack_sent_count;
  logic [31:0]          rsp_sent_count;
  logic [31:0]          sack_suppressed_count;
  logic [2:0]           ctrl_value;
  logic                 saturate;

  assign write = access_valid & access_write;
  assign read  = access_valid & ~access_write;

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_psn_value <= '0;
    end else if (write & (access_addr == REG_CMD_PSN)) begin
      cmd_psn_value <= access_wdata[PSN_W-1:0];
    end
  end

  // CTRL: [0] suppresses the SACK of a duplicate placement, [1] that of a
  // late one, and [2] stops each counter once its bit 31 is set. Each bank
  // takes bits 0 and 1 through a register of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_value <= '0;
    end else if (write & (access_addr == REG_CTRL)) begin
      ctrl_value <= access_wdata[2:0];
    end
  end

  assign suppress_dup  = ctrl_value[0];
  assign suppress_late = ctrl_value[1];
  assign saturate      = ctrl_value[2];

  // ---------------------------------------------------------------------------
  // Message commands
  // ---------------------------------------------------------------------------
  assign command_bank     = access_wdata[SLOT_W +: BANK_W];
  assign command_write    = write & (access_addr == REG_CMD);
  assign command_rejected = (command_bank >= BANK_W'(NUM_BANKS));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_msg      <= '0;
      last_open     <= 1'b0;
      last_rejected <= 1'b0;
    end else if (command_write) begin
      last_msg      <= access_wdata[MSG_W-1:0];
      last_open     <= access_wdata[16];
      last_rejected <= command_rejected;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_cmd
    always_ff @(posedge clk) begin
      if (rst) begin
        cmd_valid[b] <= 1'b0;
      end else begin
        cmd_valid[b] <= command_write & (command_bank == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_write) begin
      cmd_open <= access_wdata[16];
      cmd_slot <= access_wdata[SLOT_W-1:0];
      cmd_psn  <= cmd_psn_value;
    end
  end

  // Only one command is outstanding, so any bank's done completes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done_q   <= '0;
      command_busy <= 1'b0;
    end else begin
      cmd_done_q <= cmd_done;
      if (command_write & ~command_rejected) begin
        command_busy <= 1'b1;
      end else if (cmd_done_q != '0) begin
        command_busy <= 1'b0;
      end
    end
  end

  assign command_pulse_bad = command_write & command_rejected;

  // ---------------------------------------------------------------------------
  // Statistics counters
  // ---------------------------------------------------------------------------
  sre_event_counter #(.N(1)) u_arr_forwarded (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (arr_forwarded_pulse),
    .clear       (write & (access_addr == REG_ARR_FORWARDED)),
    .saturate    (saturate),
    .value       (arr_forwarded_count)
  );

  sre_event_counter #(.N(1)) u_arr_ignored (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (arr_ignored_pulse),
    .clear       (write & (access_addr == REG_ARR_IGNORED)),
    .saturate    (saturate),
    .value       (arr_ignored_count)
  );

  sre_event_counter #(.N(4)) u_bad_id (
    .clk         (clk),
    .rst         (rst),
    .event_pulse ({command_pulse_bad, bad_id_pulse}),
    .clear       (write & (access_addr == REG_BAD_ID)),
    .saturate    (saturate),
    .value       (bad_id_count)
  );

  sre_event_counter #(.N(1)) u_plc_accepted (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (plc_accepted_pulse),
    .clear       (write & (access_addr == REG_PLC_ACCEPTED)),
    .saturate    (saturate),
    .value       (plc_accepted_count)
  );

  sre_event_counter #(.N(1)) u_fls_accepted (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (fls_accepted_pulse),
    .clear       (write & (access_addr == REG_FLS_ACCEPTED)),
    .saturate    (saturate),
    .value       (fls_accepted_count)
  );

  sre_event_counter #(.N(2*NUM_BANKS)) u_drop_window (
    .clk         (clk),
    .rst         (rst),
    .event_pulse ({fl_drop_window, plc_drop_window}),
    .clear       (write & (access_addr == REG_DROP_WINDOW)),
    .saturate    (saturate),
    .value       (drop_window_count)
  );

  sre_event_counter #(.N(2*NUM_BANKS)) u_drop_closed (
    .clk         (clk),
    .rst         (rst),
    .event_pulse ({fl_drop_closed, plc_drop_closed}),
    .clear       (write & (access_addr == REG_DROP_CLOSED)),
    .saturate    (saturate),
    .value       (drop_closed_count)
  );

  sre_event_counter #(.N(2*NUM_BANKS)) u_late (
    .clk         (clk),
    .rst         (rst),
    .event_pulse ({fl_late, plc_late}),
    .clear       (write & (access_addr == REG_LATE)),
    .saturate    (saturate),
    .value       (late_count)
  );

  sre_event_counter #(.N(1)) u_sack_sent (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (sack_sent_pulse),
    .clear       (write & (access_addr == REG_SACK_SENT)),
    .saturate    (saturate),
    .value       (sack_sent_count)
  );

  sre_event_counter #(.N(1)) u_rsp_sent (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (rsp_sent_pulse),
    .clear       (write & (access_addr == REG_RSP_SENT)),
    .saturate    (saturate),
    .value       (rsp_sent_count)
  );

  sre_event_counter #(.N(NUM_BANKS)) u_sack_suppressed (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (sack_suppressed),
    .clear       (write & (access_addr == REG_SACK_SUPPRESSED)),
    .saturate    (saturate),
    .value       (sack_suppressed_count)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (access_addr)
      REG_ID:              read_value = ID_VALUE;
      REG_PARAMS:          read_value = PARAMS_VALUE;
      REG_CTRL:            read_value = 32'(ctrl_value);
      REG_CMD_PSN:         read_value = 32'(cmd_psn_value);
      REG_CMD:             read_value = {last_rejected, 14'h0000, last_open, 6'h00, last_msg};
      REG_ARR_FORWARDED:   read_value = arr_forwarded_count;
      REG_ARR_IGNORED:     read_value = arr_ignored_count;
      REG_BAD_ID:          read_value = bad_id_count;
      REG_PLC_ACCEPTED:    read_value = plc_accepted_count;
      REG_FLS_ACCEPTED:    read_value = fls_accepted_count;
      REG_DROP_WINDOW:     read_value = drop_window_count;
      REG_DROP_CLOSED:     read_value = drop_closed_count;
      REG_LATE:            read_value = late_count;
      REG_SACK_SENT:       read_value = sack_sent_count;
      REG_RSP_SENT:        read_value = rsp_sent_count;
      REG_SACK_SUPPRESSED: read_value = sack_suppressed_count;
      default:             read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  // An accepted command completes when its bank has written the context,
  // every other access in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid & ~(command_write & ~command_rejected))
                   | (command_busy & (cmd_done_q != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      access_rdata <= read_value;
    end else if (access_valid) begin
      access_rdata <= '0;
    end
  end

endmodule
