// ============================================================================
// sre_bank.sv : message bank with placed and flushed pipelines
// ============================================================================

module sre_bank
  import sre_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_mode,

  // Events from the router
  input  logic               plc_valid,
  input  logic [SLOT_W-1:0]  plc_slot,
  input  logic [PSN_W-1:0]   plc_psn,
  output logic               plc_credit,
  input  logic               fls_valid,
  input  logic [SLOT_W-1:0]  fls_slot,
  input  logic [PSN_W-1:0]   fls_psn,
  output logic               fls_credit,
  input  logic               req_valid,
  input  logic [SLOT_W-1:0]  req_slot,
  input  logic [PSN_W-1:0]   req_psn,
  input  logic               req_kind,
  output logic               req_credit,

  // Commands and status
  input  logic               cmd_valid,
  input  logic               cmd_open,
  input  logic [SLOT_W-1:0]  cmd_slot,
  input  logic [PSN_W-1:0]   cmd_psn,
  output logic               cmd_done,
  output logic               ready,
  output logic               plc_drop_window,
  output logic               plc_drop_closed,
  output logic               plc_late,
  output logic               fl_drop_window,
  output logic               fl_drop_closed,
  output logic               fl_late,

  // SACK suppression (register CTRL) and its count
  input  logic               suppress_dup,
  input  logic               suppress_late,
  output logic               sack_suppressed,

  // SACKs and responses
  output logic               sack_valid,
  input  logic               sack_ready,
  output logic [SACK_W-1:0]  sack_word,
  output logic               rel_valid,
  input  logic               rel_ready,
  output logic [RSP_W-1:0]   rel_word
);

  localparam int REL_DEPTH   = 3;
  localparam int REL_COUNT_W = $clog2(REL_DEPTH + 1);
  localparam int REL_DATA_W  = SLOT_W + PSN_W + 1 + PSN_W;

  // Window class of a PSN against a commit PSN, as {in window, behind}.
  // The upper bits are compared for equality rather than subtracted, because
  // the commit arrives late from the context read.
  function automatic logic [1:0] window_class(input logic [PSN_W-1:0] psn, input logic [PSN_W-1:0] commit);
    logic [15:0] upper;
    logic        borrow;
    upper  = psn[PSN_W-1:8];
    borrow = (psn[7:0] < commit[7:0]);
    window_class[1] = borrow ? ((upper - 16'd1) == commit[PSN_W-1:8]) : (upper == commit[PSN_W-1:8]);
    window_class[0] = borrow ? (upper == commit[PSN_W-1:8]) : ((upper + 16'd1) == commit[PSN_W-1:8]);
  endfunction

  // ===========================================================================
  // Parity and sweep
  // ===========================================================================
  logic                   parity;
  logic                   placed_turn;
  logic                   flushed_turn;
  logic [SLOT_W-1:0]      sweep_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  assign placed_turn  = ready & ~parity;
  assign flushed_turn = ready & parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_slot <= '0;
      ready      <= 1'b0;
    end else if (!ready) begin
      sweep_slot <= sweep_slot + 1'b1;
      ready      <= (sweep_slot == '1);
    end
  end

  // ===========================================================================
  // Event queues
  // ===========================================================================
  logic                   placement_valid;
  logic [SLOT_W-1:0]      placement_slot;
  logic [PSN_W-1:0]       placement_psn;
  logic                   flush_valid;
  logic [SLOT_W-1:0]      flush_slot;
  logic [PSN_W-1:0]       flush_psn;
  logic                   request_valid;
  logic [SLOT_W-1:0]      request_slot;
  logic [PSN_W-1:0]       request_psn;
  logic                   request_kind;
  logic                   take_placement;
  logic                   take_flush;
  logic                   take_request;

  sre_bank_event_queue #(
    .WIDTH (SLOT_W + PSN_W)
  ) u_placement_queue (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (plc_valid),
    .in_data    ({plc_slot, plc_psn}),
    .take       (take_placement),
    .head_valid (placement_valid),
    .head_data  ({placement_slot, placement_psn}),
    .credit     (plc_credit)
  );

  sre_bank_event_queue #(
    .WIDTH (SLOT_W + PSN_W)
  ) u_flush_queue (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fls_valid),
    .in_data    ({fls_slot, fls_psn}),
    .take       (take_flush),
    .head_valid (flush_valid),
    .head_data  ({flush_slot, flush_psn}),
    .credit     (fls_credit)
  );

  sre_bank_event_queue #(
    .WIDTH (SLOT_W + PSN_W + 1)
  ) u_request_queue (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (req_valid),
    .in_data    ({req_slot, req_psn, req_kind}),
    .take       (take_request),
    .head_valid (request_valid),
    .head_data  ({request_slot, request_psn, request_kind}),
    .credit     (req_credit)
  );

  // ===========================================================================
  // Commands
  // ===========================================================================
  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_PLACED,
    CMD_FLUSHED,
    CMD_FINISH
  } command_state_t;

  command_state_t         command_state;
  logic                   command_open;
  logic [SLOT_W-1:0]      command_slot;
  logic [PSN_W-1:0]       command_psn;
  logic                   take_open;
  logic                   take_command;
  logic                   command_done;

  logic [WIN-1:0]         empty_word;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_open <= cmd_open;
      command_slot <= cmd_slot;
      command_psn  <= cmd_psn;
    end
  end

  // Both words of an opened message start as the complement of their lap
  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      empty_word[i] = ~(command_psn[8] ^ (8'(i) < command_psn[7:0]));
    end
  end

  // Events wait while a command is in the bank, so that no update of the
  // command's slot can pass its context write with a stale copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_state <= CMD_IDLE;
    end else begin
      case (command_state)
        CMD_IDLE: begin
          if (cmd_valid) begin
            command_state <= cmd_open ? CMD_PLACED : CMD_FLUSHED;
          end
        end
        CMD_PLACED: begin
          if (take_open) begin
            command_state <= CMD_FLUSHED;
          end
        end
        CMD_FLUSHED: begin
          if (take_command) begin
            command_state <= CMD_FINISH;
          end
        end
        default: begin
          if (command_done) begin
            command_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= command_done;
    end
  end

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
      assert (!(cmd_valid && command_state != CMD_IDLE))
        else $error("command while another is in the bank");
    end
  end
`endif

  // ===========================================================================
  // Context register file
  // ===========================================================================
  logic                   placed_read_context;
  logic                   flushed_read_context;
  logic [SLOT_W-1:0]      placed_r_slot;
  logic [SLOT_W-1:0]      flushed_r_slot;
  logic [CTX_W-1:0]       context_read_data;
  logic                   scanner_write;
  logic [SLOT_W-1:0]      scanner_slot;
  logic [CTX_W-1:0]       scanner_data;
  logic [CTX_W-1:0]       written_context;

  sre_rf_64x64 u_context (
    .clk           (clk),
    .read_enable   (placed_read_context | flushed_read_context),
    .read_address  (parity ? flushed_r_slot : placed_r_slot),
    .read_data     (context_read_data),
    .write_enable  (~ready | scanner_write),
    .write_address (ready ? scanner_slot : sweep_slot),
    .write_data    (ready ? scanner_data : '0)
  );

  // ===========================================================================
  // Placed pipeline, stage R
  // ===========================================================================
  logic                   mark_valid;
  logic [SLOT_W-1:0]      mark_slot;
  logic [PSN_W-1:0]       mark_psn;
  logic                   take_mark;
  logic                   placed_issue;
  logic [PSN_W-1:0]       placed_r_psn;
  logic                   sack_room;
  logic [1:0]             sack_count;
  logic                   flushed_m_valid;

  logic                   placed_m_valid;
  logic                   placed_m_mark;
  logic                   placed_m_open;
  logic                   placed_m_bypass;
  logic [SLOT_W-1:0]      placed_m_slot;
  logic [PSN_W-1:0]       placed_m_psn;

  logic                   placed_h_valid;
  logic                   placed_h_write;
  logic                   placed_h_sack;
  logic                   placed_h_duplicate;
  logic                   placed_h_late;
  logic [SLOT_W-1:0]      placed_h_slot;
  logic [PSN_W-1:0]       placed_h_psn;
  logic [PSN_W-1:0]       placed_h_commit;
  logic [WORD_PARTS-1:0][8:0] placed_h_part_commit;

  logic                   placed_w_write;
  logic [SLOT_W-1:0]      placed_w_slot;
  logic [WIN-1:0]         placed_word;

  // Marks first, then the placed phase of an open, then placements
  assign sack_room      = (sack_count == 2'd0) | ((sack_count == 2'd1) & ~(placed_h_valid & placed_h_sack));
  assign take_mark      = placed_turn & mark_valid;
  assign take_open      = placed_turn & ~mark_valid & (command_state == CMD_PLACED) & ~flushed_m_valid;
  assign take_placement = placed_turn & ~mark_valid & (command_state == CMD_IDLE) & placement_valid & sack_room;
  assign placed_issue   = take_mark | take_open | take_placement;

  assign placed_read_context = take_mark | take_placement;

  always_comb begin
    if (take_mark) begin
      placed_r_slot = mark_slot;
      placed_r_psn  = mark_psn;
    end else if (take_open) begin
      placed_r_slot = command_slot;
      placed_r_psn  = command_psn;
    end else begin
      placed_r_slot = placement_slot;
      placed_r_psn  = placement_psn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_m_valid <= 1'b0;
    end else begin
      placed_m_valid <= placed_issue;
    end
  end

  always_ff @(posedge clk) begin
    placed_m_mark   <= take_mark;
    placed_m_open   <= take_open;
    placed_m_slot   <= placed_r_slot;
    placed_m_psn    <= placed_r_psn;
    placed_m_bypass <= placed_h_valid & placed_h_write & (placed_h_slot == placed_r_slot);
  end

  // ===========================================================================
  // Placed pipeline, stage M
  // ===========================================================================
  logic [WIN-1:0]         placed_read_data;
  logic [WIN-1:0]         placed_word_in;
  logic [WIN-1:0]         placed_merged;
  logic [PSN_W-1:0]       placed_commit;
  logic                   placed_open_message;
  logic                   placed_in_window;
  logic                   placed_behind;
  logic                   placed_placement;
  logic                   placed_write;
  logic                   placed_word_clk;

  assign placed_commit       = {context_read_data[CTX_BASE_LO +: 16], context_read_data[CTX_COMMIT_LO +: 8]};
  assign placed_open_message = context_read_data[CTX_OPEN];
  assign {placed_in_window, placed_behind} = window_class(placed_m_psn, placed_commit);
  assign placed_placement    = ~placed_m_mark & ~placed_m_open;

  // A mark also writes behind the commit, a placement only in the window
  assign placed_write = placed_m_open |
                        (placed_open_message & placed_in_window) |
                        (placed_open_message & placed_behind & placed_m_mark);

  assign placed_word_in = placed_m_bypass ? placed_word : placed_read_data;

  always_comb begin
    if (placed_m_open) begin
      placed_merged = empty_word;
    end else begin
      placed_merged = placed_word_in;
      if (placed_write) begin
        placed_merged[placed_m_psn[7:0]] = placed_m_psn[8];
      end
    end
  end

  sre_clock_gate u_placed_gate (
    .clk         (clk),
    .enable      (placed_m_valid),
    .test_enable (scan_mode),
    .gated_clk   (placed_word_clk)
  );

  always_ff @(posedge placed_word_clk) begin
    placed_word <= placed_merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_h_valid  <= 1'b0;
      plc_drop_closed <= 1'b0;
      plc_drop_window <= 1'b0;
      plc_late        <= 1'b0;
    end else begin
      placed_h_valid  <= placed_m_valid;
      plc_drop_closed <= placed_m_valid & placed_placement & ~placed_open_message;
      plc_drop_window <= placed_m_valid & placed_placement & placed_open_message &
                         ~placed_in_window & ~placed_behind;
      plc_late        <= placed_m_valid & placed_placement & placed_open_message & placed_behind;
    end
  end

  always_ff @(posedge clk) begin
    placed_h_write     <= placed_write;
    placed_h_sack      <= placed_placement & placed_open_message & (placed_in_window | placed_behind);
    placed_h_duplicate <= placed_placement & placed_in_window &
                          (placed_word_in[placed_m_psn[7:0]] == placed_m_psn[8]);
    placed_h_late      <= placed_behind;
    placed_h_slot      <= placed_m_slot;
    placed_h_psn       <= placed_m_psn;
    placed_h_commit    <= placed_commit;
  end

  // The SACK builder decodes each part of its map from its own copy of the
  // commit PSN's low bits.
  always_ff @(posedge clk) begin
    placed_h_part_commit <= {WORD_PARTS{placed_commit[8:0]}};
  end

`ifndef SYNTHESIS
  // The commit PSN's copies equal it once the reset has been seen.
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (placed_h_part_commit === {WORD_PARTS{placed_h_commit[8:0]}})
        else $error("commit PSN copies differ");
    end
  end
`endif

  // ===========================================================================
  // Placed pipeline, stages H and W
  // ===========================================================================
  // SACK suppression. The CTRL bits reach the bank through a register stage
  // of its own, and a placement whose SACK is due at stage H is suppressed
  // when it is a duplicate or late and the matching bit is set. Its map
  // write is unchanged, and the queue keeps the room that the placement
  // reserved at stage R.
  logic                   ctrl_dup_q;
  logic                   ctrl_late_q;
  logic                   placed_h_suppress;
  logic                   sack_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_dup_q  <= 1'b0;
      ctrl_late_q <= 1'b0;
    end else begin
      ctrl_dup_q  <= suppress_dup;
      ctrl_late_q <= suppress_late;
    end
  end

  assign placed_h_suppress = (ctrl_dup_q & placed_h_duplicate) | (ctrl_late_q & placed_h_late);
  assign sack_push         = placed_h_valid & placed_h_sack & ~placed_h_suppress;

  always_ff @(posedge clk) begin
    if (rst) begin
      sack_suppressed <= 1'b0;
    end else begin
      sack_suppressed <= placed_h_valid & placed_h_sack & placed_h_suppress;
    end
  end

  sre_sack_builder #(
    .BANK (BANK)
  ) u_sack_builder (
    .clk        (clk),
    .rst        (rst),
    .scan_mode  (scan_mode),
    .push       (sack_push),
    .word       (placed_word),
    .commit     (placed_h_commit),
    .part_commit (placed_h_part_commit),
    .slot       (placed_h_slot),
    .psn        (placed_h_psn),
    .duplicate  (placed_h_duplicate),
    .late       (placed_h_late),
    .count      (sack_count),
    .sack_valid (sack_valid),
    .sack_ready (sack_ready),
    .sack_word  (sack_word)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      placed_w_write <= 1'b0;
    end else begin
      placed_w_write <= placed_h_valid & placed_h_write;
    end
  end

  always_ff @(posedge clk) begin
    placed_w_slot <= placed_h_slot;
  end

  // Reads fall on even cycles and writes on odd ones, so they never meet.
  sre_sram_64x256 u_placed_sram (
    .clk        (clk),
    .enable     (take_mark | take_placement | placed_w_write),
    .write      (placed_w_write),
    .address    (placed_w_write ? placed_w_slot : placed_r_slot),
    .write_data (placed_word),
    .read_data  (placed_read_data)
  );

  // ===========================================================================
  // Flushed pipeline, stage R
  // ===========================================================================
  logic [REL_COUNT_W-1:0] release_count;
  logic [2:0]             in_flight;
  logic                   flushed_room;
  logic                   event_turn;
  logic                   prefer_request;
  logic [PSN_W-1:0]       flushed_r_psn;
  logic                   flushed_issue;
  logic                   s1_valid;
  logic                   s1_write_word;
  logic                   s1_write_context;
  logic [SLOT_W-1:0]      s1_slot;
  logic                   s2_valid;
  logic                   s2_write_word;
  logic [SLOT_W-1:0]      s2_slot;
  logic [PSN_W-1:0]       s2_commit;
  logic                   s3_valid;

  logic                   flushed_m_request;
  logic                   flushed_m_kind;
  logic                   flushed_m_command;
  logic                   flushed_m_close;
  logic                   flushed_m_bypass;
  logic                   flushed_m_forward;
  logic                   flushed_m_advance;
  logic [SLOT_W-1:0]      flushed_m_slot;
  logic [PSN_W-1:0]       flushed_m_psn;

  // Room in the release queue for every update in flight
  assign in_flight    = 3'(flushed_m_valid) + 3'(s1_valid) + 3'(s2_valid) + 3'(s3_valid);
  assign flushed_room = (4'(release_count) + 4'(in_flight)) < 4'(REL_DEPTH);

  assign take_command = flushed_turn & (command_state == CMD_FLUSHED);
  assign event_turn   = flushed_turn & (command_state == CMD_IDLE) & flushed_room;
  assign take_flush   = event_turn & flush_valid & (~request_valid | ~prefer_request);
  assign take_request = event_turn & request_valid & (~flush_valid | prefer_request);
  assign flushed_issue = take_command | take_flush | take_request;

  assign flushed_read_context = take_flush | take_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_request <= 1'b0;
    end else if (take_flush | take_request) begin
      prefer_request <= take_flush;
    end
  end

  always_comb begin
    if (take_command) begin
      flushed_r_slot = command_slot;
      flushed_r_psn  = command_psn;
    end else if (take_request) begin
      flushed_r_slot = request_slot;
      flushed_r_psn  = request_psn;
    end else begin
      flushed_r_slot = flush_slot;
      flushed_r_psn  = flush_psn;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flushed_m_valid <= 1'b0;
    end else begin
      flushed_m_valid <= flushed_issue;
    end
  end

  always_ff @(posedge clk) begin
    flushed_m_request <= take_request;
    flushed_m_kind    <= request_kind & take_request;
    flushed_m_command <= take_command;
    flushed_m_close   <= take_command & ~command_open;
    flushed_m_slot    <= flushed_r_slot;
    flushed_m_psn     <= flushed_r_psn;
    flushed_m_bypass  <= s1_valid & s1_write_word & (s1_slot == flushed_r_slot);
    flushed_m_forward <= scanner_write & (scanner_slot == flushed_r_slot);
    flushed_m_advance <= s1_valid & s1_write_context & (s1_slot == flushed_r_slot);
  end

  // ===========================================================================
  // Flushed pipeline, stage M
  // ===========================================================================
  logic [WIN-1:0]         flushed_read_data;
  logic [WIN-1:0]         flushed_word_in;
  logic [WIN-1:0]         flushed_merged;
  logic [WIN-1:0]         flushed_word;
  logic [CTX_W-1:0]       flushed_context;
  logic [PSN_W-1:0]       flushed_m_commit;
  logic [21:0]            flushed_m_pending;
  logic [PSN_W-1:0]       flushed_commit;
  logic                   flushed_open_message;
  logic                   flushed_in_window;
  logic                   flushed_behind;
  logic                   flushed_flush;
  logic                   flushed_set;
  logic                   flushed_word_clk;

  // Context written in the cycle of this update's read
  assign flushed_context      = flushed_m_forward ? written_context : context_read_data;

  // The update two ahead writes its context only after this class is made,
  // so its new commit PSN is taken from stage S2. Without it, an event that
  // the advance brings into the window would be dropped as beyond it.
  assign flushed_commit       = flushed_m_advance ? s2_commit :
                                {flushed_context[CTX_BASE_LO +: 16], flushed_context[CTX_COMMIT_LO +: 8]};
  assign flushed_open_message = flushed_context[CTX_OPEN];
  assign {flushed_in_window, flushed_behind} = window_class(flushed_m_psn, flushed_commit);
  assign flushed_flush        = ~flushed_m_request & ~flushed_m_command;

  // Flush completions and FLUSH requests set their slot
  assign flushed_set = flushed_open_message & flushed_in_window & ~flushed_m_command &
                       (flushed_flush | (flushed_m_kind == KIND_FLUSH));

  assign flushed_word_in   = flushed_m_bypass ? flushed_word : flushed_read_data;

  // A command starts from the opening PSN with nothing pending
  assign flushed_m_commit  = flushed_m_command ? flushed_m_psn : flushed_commit;
  assign flushed_m_pending = flushed_m_command ? '0 : flushed_context[CTX_E_VALID +: 22];

  always_comb begin
    if (flushed_m_command) begin
      flushed_merged = empty_word;
    end else begin
      flushed_merged = flushed_word_in;
      if (flushed_set) begin
        flushed_merged[flushed_m_psn[7:0]] = flushed_m_psn[8];
      end
    end
  end

  sre_clock_gate u_flushed_gate (
    .clk         (clk),
    .enable      (flushed_m_valid),
    .test_enable (scan_mode),
    .gated_clk   (flushed_word_clk)
  );

  always_ff @(posedge flushed_word_clk) begin
    flushed_word <= flushed_merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fl_drop_closed <= 1'b0;
      fl_drop_window <= 1'b0;
      fl_late        <= 1'b0;
    end else begin
      fl_drop_closed <= flushed_m_valid & ~flushed_m_command & ~flushed_open_message;
      fl_drop_window <= flushed_m_valid & ~flushed_m_command & flushed_open_message &
                        ~flushed_in_window & ~flushed_behind;
      fl_late        <= flushed_m_valid & flushed_flush & flushed_open_message & flushed_behind;
    end
  end

  // ---------------------------------------------------------------------------
  // Mark register
  // ---------------------------------------------------------------------------
  // One entry is enough: a mark is loaded at the end of an even cycle and
  // the placed pipeline takes it, ahead of all else, in the next even cycle.
  logic                   mark_push;

  assign mark_push = flushed_m_valid & flushed_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= 1'b0;
    end else if (mark_push) begin
      mark_valid <= 1'b1;
    end else if (take_mark) begin
      mark_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_push) begin
      mark_slot <= flushed_m_slot;
      mark_psn  <= flushed_m_psn;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(mark_push && mark_valid && !take_mark))
        else $error("mark overwritten");
    end
  end
`endif

  // ===========================================================================
  // Flushed pipeline, stages S1 to S3
  // ===========================================================================
  logic                   release_push;
  logic [SLOT_W-1:0]      release_slot;
  logic [PSN_W-1:0]       release_psn;
  logic                   release_kind;
  logic [PSN_W-1:0]       release_commit;

  sre_scanner u_scanner (
    .clk             (clk),
    .rst             (rst),
    .m_valid         (flushed_m_valid),
    .m_command       (flushed_m_command),
    .m_close         (flushed_m_close),
    .m_slot          (flushed_m_slot),
    .m_psn           (flushed_m_psn),
    .m_commit        (flushed_m_commit),
    .m_pending       (flushed_m_pending),
    .m_request       (flushed_m_request & flushed_open_message & (flushed_in_window | flushed_behind)),
    .m_kind          (flushed_m_kind),
    .m_write_context (flushed_m_command | (flushed_open_message & flushed_in_window)),
    .m_write_word    ((flushed_m_command & ~flushed_m_close) | flushed_set),
    .word            (flushed_word),
    .s1_valid        (s1_valid),
    .s1_write_word   (s1_write_word),
    .s1_write_context (s1_write_context),
    .s1_slot         (s1_slot),
    .s2_valid        (s2_valid),
    .s2_write_word   (s2_write_word),
    .s2_slot         (s2_slot),
    .s2_commit       (s2_commit),
    .s3_valid        (s3_valid),
    .command_done    (command_done),
    .context_write   (scanner_write),
    .context_slot    (scanner_slot),
    .context_data    (scanner_data),
    .written_context (written_context),
    .release_valid   (release_push),
    .release_slot    (release_slot),
    .release_psn     (release_psn),
    .release_kind    (release_kind),
    .release_commit  (release_commit)
  );

  // Stage W of the flushed word falls in S2, on the even cycle.
  sre_sram_64x256 u_flushed_sram (
    .clk        (clk),
    .enable     (take_flush | take_request | (s2_valid & s2_write_word)),
    .write      (s2_valid & s2_write_word),
    .address    ((s2_valid & s2_write_word) ? s2_slot : flushed_r_slot),
    .write_data (flushed_word),
    .read_data  (flushed_read_data)
  );

  // ===========================================================================
  // Release queue
  // ===========================================================================
  logic [REL_DATA_W-1:0]  release_head;

  sre_bank_out_queue #(
    .WIDTH (REL_DATA_W),
    .DEPTH (REL_DEPTH)
  ) u_release_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (release_push),
    .push_data ({release_commit, release_kind, release_psn, release_slot}),
    .out_valid (rel_valid),
    .out_ready (rel_ready),
    .out_data  (release_head),
    .count     (release_count)
  );

  assign rel_word = {5'b00000, release_head[REL_DATA_W-1:SLOT_W], 4'(BANK), release_head[SLOT_W-1:0]};

endmodule
