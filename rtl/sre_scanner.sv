// ============================================================================
// sre_scanner.sv : commit search and pending responses of a bank
// ============================================================================

module sre_scanner
  import sre_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Update leaving stage M
  input  logic               m_valid,
  input  logic               m_command,
  input  logic               m_close,
  input  logic [SLOT_W-1:0]  m_slot,
  input  logic [PSN_W-1:0]   m_psn,
  input  logic [PSN_W-1:0]   m_commit,
  input  logic [21:0]        m_pending,
  input  logic               m_request,
  input  logic               m_kind,
  input  logic               m_write_context,
  input  logic               m_write_word,
  input  logic [WIN-1:0]     word,

  // Stage state
  output logic               s1_valid,
  output logic               s1_write_word,
  output logic               s1_write_context,
  output logic [SLOT_W-1:0]  s1_slot,
  output logic               s2_valid,
  output logic               s2_write_word,
  output logic [SLOT_W-1:0]  s2_slot,
  output logic [PSN_W-1:0]   s2_commit,
  output logic               s3_valid,
  output logic               command_done,

  // Context write
  output logic               context_write,
  output logic [SLOT_W-1:0]  context_slot,
  output logic [CTX_W-1:0]   context_data,
  output logic [CTX_W-1:0]   written_context,

  // Release request
  output logic               release_valid,
  output logic [SLOT_W-1:0]  release_slot,
  output logic [PSN_W-1:0]   release_psn,
  output logic               release_kind,
  output logic [PSN_W-1:0]   release_commit
);

  // Pending fields of the context word, from bit 25
  localparam int PENDING_W = 22;
  localparam int E_VALID   = CTX_E_VALID - CTX_E_VALID;
  localparam int E_KIND    = CTX_E_KIND - CTX_E_VALID;
  localparam int E_OFFSET  = CTX_E_OFF_LO - CTX_E_VALID;
  localparam int L_VALID   = CTX_L_VALID - CTX_E_VALID;
  localparam int L_KIND    = CTX_L_KIND - CTX_E_VALID;
  localparam int L_OFFSET  = CTX_L_OFF_LO - CTX_E_VALID;

  // First set bit of a 256-bit word, as {found, index}
  function automatic logic [8:0] first_set(input logic [WIN-1:0] bits);
    logic [WIN-1:0] found;
    logic [7:0]     index [WIN];
    found = bits;
    for (int node = 0; node < WIN; node++) begin
      index[node] = '0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (WIN >> (level + 1)); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | 8'(1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    first_set = {found[0], index[0]};
  endfunction

  // ===========================================================================
  // Stage S1: lap decode and first gap
  // ===========================================================================
  logic                 s1_command;
  logic                 s1_close;
  logic [PSN_W-1:0]     s1_psn;
  logic [PSN_W-1:0]     s1_commit;
  logic [PENDING_W-1:0] s1_pending;
  logic                 s1_request;
  logic                 s1_kind;

  logic [WIN-1:0]       below_commit;
  logic [WIN-1:0]       other_lap;
  logic [WIN-1:0]       gap_ahead;
  logic [WIN-1:0]       gap_wrapped;
  logic [8:0]           first_ahead;
  logic [8:0]           first_wrapped;
  logic [8:0]           commit_offset;
  logic [15:0]          base_next;
  logic [PSN_W-1:0]     request_distance;

  logic                 s2_command;
  logic                 s2_close;
  logic [PSN_W-1:0]     s2_psn;
  logic [15:0]          s2_base;
  logic [8:0]           s2_commit_offset;
  logic [PENDING_W-1:0] s2_pending;
  logic                 s2_request;
  logic                 s2_kind;
  logic                 s2_write_context;
  logic                 s2_forward_context;
  logic [8:0]           s2_request_offset;
  logic                 s2_request_behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_command       <= m_command;
    s1_close         <= m_close;
    s1_slot          <= m_slot;
    s1_psn           <= m_psn;
    s1_commit        <= m_commit;
    s1_pending       <= m_pending;
    s1_request       <= m_request;
    s1_kind          <= m_kind;
    s1_write_context <= m_write_context;
    s1_write_word    <= m_write_word;
  end

  // Slots below the commit slot hold the next lap
  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      below_commit[i] = (8'(i) < s1_commit[7:0]);
    end
  end

  // A slot is clear when its bit differs from the lap expected there
  assign other_lap   = word ^ {WIN{s1_commit[8]}};
  assign gap_ahead   = other_lap & ~below_commit;
  assign gap_wrapped = ~other_lap & below_commit;

  assign first_ahead   = first_set(gap_ahead);
  assign first_wrapped = first_set(gap_wrapped);

  // New commit as an offset from the old base, 256 up when the slot wraps
  always_comb begin
    if (first_ahead[8]) begin
      commit_offset = {1'b0, first_ahead[7:0]};
    end else if (first_wrapped[8]) begin
      commit_offset = {1'b1, first_wrapped[7:0]};
    end else begin
      commit_offset = {1'b1, s1_commit[7:0]};
    end
  end

  assign base_next        = s1_commit[PSN_W-1:8] + 16'd1;
  assign request_distance = s1_psn - s1_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_command         <= s1_command;
    s2_close           <= s1_close;
    s2_slot            <= s1_slot;
    s2_psn             <= s1_psn;
    s2_base            <= s1_commit[PSN_W-1:8];
    s2_commit_offset   <= commit_offset;
    s2_commit          <= {commit_offset[8] ? base_next : s1_commit[PSN_W-1:8], commit_offset[7:0]};
    s2_pending         <= s1_pending;
    s2_request         <= s1_request;
    s2_kind            <= s1_kind;
    s2_write_context   <= s1_write_context;
    s2_write_word      <= s1_write_word;
    s2_forward_context <= context_write & (context_slot == s1_slot);
    s2_request_offset  <= {s1_psn[8] ^ s1_commit[8], s1_psn[7:0]};
    s2_request_behind  <= (request_distance >= PSN_W'(-WIN));
  end

  // ===========================================================================
  // Stage S2: pending entries and their order
  // ===========================================================================
  logic [PENDING_W-1:0] pending;
  logic                 s3_command;
  logic [SLOT_W-1:0]    s3_slot;
  logic                 s3_close;
  logic [PSN_W-1:0]     s3_psn;
  logic [15:0]          s3_base;
  logic                 s3_rebase;
  logic [PSN_W-1:0]     s3_commit;
  logic [PENDING_W-1:0] s3_pending;
  logic                 s3_request;
  logic                 s3_kind;
  logic                 s3_write_context;
  logic [8:0]           s3_request_offset;
  logic                 s3_request_behind;
  logic                 s3_e_covered;
  logic                 s3_l_covered;
  logic                 s3_n_covered;
  logic                 s3_n_after_e;
  logic                 s3_n_before_e;
  logic                 s3_n_after_l;
  logic                 s3_n_before_l;

  // Pending entries as written by the update two ahead
  assign pending = s2_forward_context ? written_context[CTX_E_VALID +: PENDING_W] : s2_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_command        <= s2_command;
    s3_close          <= s2_close;
    s3_slot           <= s2_slot;
    s3_psn            <= s2_psn;
    s3_base           <= s2_base;
    s3_rebase         <= s2_commit_offset[8];
    s3_commit         <= s2_commit;
    s3_pending        <= pending;
    s3_request        <= s2_request;
    s3_kind           <= s2_kind;
    s3_write_context  <= s2_write_context;
    s3_request_offset <= s2_request_offset;
    s3_request_behind <= s2_request_behind;
    s3_e_covered      <= pending[E_VALID] & s2_write_context & (pending[E_OFFSET +: 9] < s2_commit_offset);
    s3_l_covered      <= pending[L_VALID] & s2_write_context & (pending[L_OFFSET +: 9] < s2_commit_offset);
    s3_n_covered      <= s2_request & (s2_request_behind | (s2_request_offset < s2_commit_offset));
    s3_n_after_e      <= (s2_request_offset > pending[E_OFFSET +: 9]);
    s3_n_before_e     <= (s2_request_offset < pending[E_OFFSET +: 9]);
    s3_n_after_l      <= (s2_request_offset > pending[L_OFFSET +: 9]);
    s3_n_before_l     <= (s2_request_offset < pending[L_OFFSET +: 9]);
  end

  // ===========================================================================
  // Stage S3: pending update and context write
  // ===========================================================================
  logic                 e_valid;
  logic                 l_valid;
  logic                 e_kept;
  logic                 l_kept;
  logic                 n_pending;
  logic                 n_released;
  logic                 n_after_first;
  logic                 n_before_first;
  logic                 first_valid;
  logic                 first_kind;
  logic [8:0]           first_offset;
  logic                 next_e_valid;
  logic                 next_e_kind;
  logic [8:0]           next_e_offset;
  logic                 next_l_valid;
  logic                 next_l_kind;
  logic [8:0]           next_l_offset;

  assign e_valid   = s3_pending[E_VALID] & s3_write_context;
  assign l_valid   = s3_pending[L_VALID] & s3_write_context;
  assign e_kept    = e_valid & ~s3_e_covered;
  assign l_kept    = l_valid & ~s3_l_covered;
  assign n_pending = s3_request & ~s3_n_covered;

  // Latest covered entry, a held entry winning a tie
  always_comb begin
    if (s3_l_covered) begin
      n_released = s3_n_covered & ~s3_request_behind & s3_n_after_l;
    end else if (s3_e_covered) begin
      n_released = s3_n_covered & ~s3_request_behind & s3_n_after_e;
    end else begin
      n_released = s3_n_covered;
    end
  end

  // Earliest entry left after the covered ones are cleared
  assign first_valid    = e_kept | l_kept;
  assign first_kind     = e_kept ? s3_pending[E_KIND] : s3_pending[L_KIND];
  assign first_offset   = e_kept ? s3_pending[E_OFFSET +: 9] : s3_pending[L_OFFSET +: 9];
  assign n_after_first  = e_kept ? s3_n_after_e : s3_n_after_l;
  assign n_before_first = e_kept ? s3_n_before_e : s3_n_before_l;

  // Insertion of the update's own request
  always_comb begin
    next_e_valid  = first_valid;
    next_e_kind   = first_kind;
    next_e_offset = first_offset;
    next_l_valid  = e_kept & l_kept;
    next_l_kind   = s3_pending[L_KIND];
    next_l_offset = s3_pending[L_OFFSET +: 9];
    if (n_pending) begin
      if (!first_valid) begin
        next_e_valid  = 1'b1;
        next_e_kind   = s3_kind;
        next_e_offset = s3_request_offset;
      end else if (!(e_kept & l_kept)) begin
        if (n_after_first) begin
          next_l_valid  = 1'b1;
          next_l_kind   = s3_kind;
          next_l_offset = s3_request_offset;
        end else if (n_before_first) begin
          next_e_kind   = s3_kind;
          next_e_offset = s3_request_offset;
          next_l_valid  = 1'b1;
          next_l_kind   = first_kind;
          next_l_offset = first_offset;
        end
      end else begin
        if (s3_n_after_l) begin
          next_l_kind   = s3_kind;
          next_l_offset = s3_request_offset;
        end else if (s3_n_before_e) begin
          next_e_kind   = s3_kind;
          next_e_offset = s3_request_offset;
        end
      end
    end
  end

  // Offsets drop by 256 when the base advances
  always_comb begin
    context_data = '0;
    if (!s3_close) begin
      context_data[CTX_BASE_LO +: 16]  = s3_commit[PSN_W-1:8];
      context_data[CTX_COMMIT_LO +: 8] = s3_commit[7:0];
      context_data[CTX_OPEN]           = 1'b1;
      context_data[CTX_E_VALID]        = next_e_valid;
      context_data[CTX_L_VALID]        = next_l_valid;
      if (next_e_valid) begin
        context_data[CTX_E_KIND]        = next_e_kind;
        context_data[CTX_E_OFF_LO +: 9] = {next_e_offset[8] & ~s3_rebase, next_e_offset[7:0]};
      end
      if (next_l_valid) begin
        context_data[CTX_L_KIND]        = next_l_kind;
        context_data[CTX_L_OFF_LO +: 9] = {next_l_offset[8] & ~s3_rebase, next_l_offset[7:0]};
      end
    end
  end

  assign context_write = s3_valid & s3_write_context;
  assign context_slot  = s3_slot;
  assign command_done  = s3_valid & s3_command;

  // Read only in the cycle after a write, through the forward selects
  always_ff @(posedge clk) begin
    written_context <= context_data;
  end

  // ---------------------------------------------------------------------------
  // Release request
  // ---------------------------------------------------------------------------
  logic [8:0]           covered_offset;

  assign covered_offset = s3_l_covered ? s3_pending[L_OFFSET +: 9] : s3_pending[E_OFFSET +: 9];
  assign release_valid  = s3_valid & ~s3_command & (s3_e_covered | s3_l_covered | s3_n_covered);
  assign release_slot   = s3_slot;
  assign release_kind   = n_released ? s3_kind : (s3_l_covered ? s3_pending[L_KIND] : s3_pending[E_KIND]);
  assign release_commit = s3_commit;

  // An entry covered from the next lap means that the base has advanced
  always_comb begin
    if (n_released) begin
      release_psn = s3_psn;
    end else begin
      release_psn = {covered_offset[8] ? s3_commit[PSN_W-1:8] : s3_base, covered_offset[7:0]};
    end
  end

endmodule
