// ============================================================================
// saturate_top_tb.sv : counters stopping at the top, seen at the ports
// ============================================================================

module saturate_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sre_pkg::*;

  localparam real         CORE_PERIOD = 0.952;
  localparam real         CFG_PERIOD  = 5.0;
  localparam int          COUNTERS    = 11;
  localparam int          ARR_IGNORED = 1;
  localparam int          BAD_ID      = 2;
  localparam logic [31:0] TOP         = 32'h8000_0000;
  localparam logic [31:0] SATURATE    = 32'h0000_0004;
  localparam logic [31:0] BAD_COMMAND = 32'h0000_03C0;
  localparam logic [9:0]  BAD_MSG     = 10'h3C0;
  localparam logic [3:0]  OP_OTHER    = 4'h0;

  string NAME [COUNTERS] = '{"ARR_FORWARDED", "ARR_IGNORED", "BAD_ID", "PLC_ACCEPTED",
                             "FLS_ACCEPTED", "DROP_WINDOW", "DROP_CLOSED", "LATE", "SACK_SENT",
                             "RSP_SENT", "SACK_SUPPRESSED"};

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         clk_core   = 1'b0;
  logic         clk_cfg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         arr_valid  = 1'b0;
  wire          arr_ready;
  logic [127:0] arr_data   = '0;
  logic         plc_valid  = 1'b0;
  wire          plc_ready;
  logic [63:0]  plc_data   = '0;
  logic         fls_valid  = 1'b0;
  wire          fls_ready;
  logic [63:0]  fls_data   = '0;
  wire          sack_valid;
  wire  [319:0] sack_data;
  wire          rsp_valid;
  wire  [63:0]  rsp_data;
  logic         cfg_req    = 1'b0;
  logic         cfg_we     = 1'b0;
  logic [15:0]  cfg_addr   = '0;
  logic [31:0]  cfg_wdata  = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [15:0]  scan_out;

  casement_sre dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .arr_valid  (arr_valid),
    .arr_ready  (arr_ready),
    .arr_data   (arr_data),
    .plc_valid  (plc_valid),
    .plc_ready  (plc_ready),
    .plc_data   (plc_data),
    .fls_valid  (fls_valid),
    .fls_ready  (fls_ready),
    .fls_data   (fls_data),
    .sack_valid (sack_valid),
    .sack_ready (1'b1),
    .sack_data  (sack_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (1'b1),
    .rsp_data   (rsp_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and watchdog
  // ---------------------------------------------------------------------------
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  initial begin
    #200us;
    $fatal(1, "BENCH FAIL watchdog expired");
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int failures = 0;

  function automatic void fail(input string check, input string message);
    failures++;
    $error("FAIL %s %s", check, message);
  endfunction

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Deposits and views into the counters
  // ---------------------------------------------------------------------------
  // The value is forced and at once released, so the counter holds it until
  // its next edge. The forced expression must be static.
  logic [31:0] deposit_value;

  task automatic deposit(input int i, input logic [31:0] value);
    deposit_value = value;
    case (i)
      0:  begin force dut.u_regs.u_arr_forwarded.value   = deposit_value; release dut.u_regs.u_arr_forwarded.value;   end
      1:  begin force dut.u_regs.u_arr_ignored.value     = deposit_value; release dut.u_regs.u_arr_ignored.value;     end
      2:  begin force dut.u_regs.u_bad_id.value          = deposit_value; release dut.u_regs.u_bad_id.value;          end
      3:  begin force dut.u_regs.u_plc_accepted.value    = deposit_value; release dut.u_regs.u_plc_accepted.value;    end
      4:  begin force dut.u_regs.u_fls_accepted.value    = deposit_value; release dut.u_regs.u_fls_accepted.value;    end
      5:  begin force dut.u_regs.u_drop_window.value     = deposit_value; release dut.u_regs.u_drop_window.value;     end
      6:  begin force dut.u_regs.u_drop_closed.value     = deposit_value; release dut.u_regs.u_drop_closed.value;     end
      7:  begin force dut.u_regs.u_late.value            = deposit_value; release dut.u_regs.u_late.value;            end
      8:  begin force dut.u_regs.u_sack_sent.value       = deposit_value; release dut.u_regs.u_sack_sent.value;       end
      9:  begin force dut.u_regs.u_rsp_sent.value        = deposit_value; release dut.u_regs.u_rsp_sent.value;        end
      10: begin force dut.u_regs.u_sack_suppressed.value = deposit_value; release dut.u_regs.u_sack_suppressed.value; end
      default: $fatal(1, "no counter %0d", i);
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------
  // Each stream offers a word in every cycle while it is on. Words for bank
  // 15 and arrivals with another opcode leave the router at once, so every
  // cycle transfers one. Each transfer is logged with its time.
  bit         arr_on     = 1'b0;
  bit         plc_on     = 1'b0;
  bit         fls_on     = 1'b0;
  logic [3:0] arr_opcode = OP_FLUSH;
  int         arr_limit  = -1;
  int         sent       = 0;
  realtime    sent_at [$];

  always @(negedge clk_core) begin
    arr_valid = arr_on && arr_limit != 0;
    plc_valid = plc_on;
    fls_valid = fls_on;
    arr_data  = {90'd0, arr_opcode, 24'd0, BAD_MSG};
    plc_data  = {30'd0, 24'd0, BAD_MSG};
    fls_data  = {30'd0, 24'd0, BAD_MSG};
  end

  always @(posedge clk_core) begin
    if (arr_valid && arr_ready) begin
      sent++;
      sent_at.push_back($realtime);
      if (arr_limit > 0)
        arr_limit--;
    end
    if (plc_valid && plc_ready) begin
      sent++;
      sent_at.push_back($realtime);
    end
    if (fls_valid && fls_ready) begin
      sent++;
      sent_at.push_back($realtime);
    end
  end

  task automatic core_cycles(input int cycles);
    repeat (cycles)
      @(negedge clk_core);
  endtask

  task automatic streams(input bit on, input bit all_ports);
    @(negedge clk_core);
    arr_on = on;
    plc_on = on && all_ports;
    fls_on = on && all_ports;
  endtask

  // A given number of arrivals, then the ports are idle
  task automatic send_arrivals(input int count, input logic [3:0] opcode);
    @(negedge clk_core);
    arr_opcode = opcode;
    arr_limit  = count;
    arr_on     = 1'b1;
    while (arr_limit != 0)
      @(negedge clk_core);
    arr_on    = 1'b0;
    arr_limit = -1;
    core_cycles(8);
  endtask

  function automatic int sent_between(input realtime from_time, input realtime to_time);
    int count;
    count = 0;
    foreach (sent_at[k])
      if (sent_at[k] > from_time && sent_at[k] <= to_time)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  realtime req_rose;
  realtime ack_rose;

  always @(posedge cfg_ack)
    ack_rose = $realtime;

  task automatic access(input bit we, input logic [13:0] index, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge clk_cfg);
    cfg_we    = we;
    cfg_addr  = {index, 2'b00};
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    req_rose  = $realtime;
    waited    = 0;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++waited > 100)
        $fatal(1, "BENCH FAIL register %0h not acknowledged", index);
    end
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
  endtask

  task automatic write(input logic [13:0] index, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, index, wdata, ignored);
  endtask

  task automatic read_counter(input int i, output logic [31:0] value);
    access(1'b0, REG_ARR_FORWARDED + 14'(i), 32'd0, value);
  endtask

  task automatic expect_counter(input string check, input int i, input logic [31:0] expected,
                                output logic [31:0] value);
    read_counter(i, value);
    if (value !== expected)
      fail(check, $sformatf("%s reads %08h, expected %08h", NAME[i], value, expected));
  endtask

  task automatic expect_ctrl(input string check, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, REG_CTRL, 32'd0, value);
    if (value !== expected)
      fail(check, $sformatf("CTRL reads %08h, expected %08h", value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(arr_ready === 1'b1 && plc_ready === 1'b1 && fls_ready === 1'b1)) begin
      @(negedge clk_core);
      if (++waited > 5000)
        $fatal(1, "BENCH FAIL ports not ready after reset");
    end
  endtask

  task automatic power_up();
    #25;
    rst_cfg_n = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Crossing at the ports
  // ---------------------------------------------------------------------------
  // The three ports give BAD_ID three events in every cycle and a rejected
  // command the fourth. The counter is set to 2^31 - 1 at the falling edge
  // before the command's increment reaches it, which the bench finds from
  // the register block's access.
  task automatic crossing_bad_id();
    logic [31:0] held;
    logic [31:0] value;
    string       check;

    check = "crossing";
    write(REG_CTRL, SATURATE);
    expect_ctrl(check, SATURATE);
    write(REG_BAD_ID, 32'd0);
    arr_opcode = OP_FLUSH;
    streams(1'b1, 1'b1);
    core_cycles(4);
    fork
      write(REG_CMD, BAD_COMMAND);
      begin
        do
          @(negedge clk_core);
        while (!(dut.access_valid === 1'b1 && dut.access_write === 1'b1 && dut.access_addr == REG_CMD));
        core_cycles(2);
        deposit(BAD_ID, TOP - 1);
        if (dut.u_regs.u_bad_id.increment != 4)
          fail(check, $sformatf("BAD_ID increment %0d where the bench has 4 events in step",
                                dut.u_regs.u_bad_id.increment));
      end
    join
    expect_counter(check, BAD_ID, TOP + 3, held);
    write(REG_CMD, BAD_COMMAND);
    expect_counter(check, BAD_ID, TOP + 3, held);
    streams(1'b0, 1'b1);
    core_cycles(8);
    expect_counter(check, BAD_ID, TOP + 3, value);
    $display("ports    BAD_ID          N=4  from 7fffffff with 4 in the cycle of a rejected command: reads %08h under traffic and another rejected command, %08h after",
             held, value);
  endtask

  task automatic crossing_ignored();
    logic [31:0] held;
    logic [31:0] value;
    string       check;

    check = "crossing";
    write(REG_ARR_IGNORED, 32'd0);
    arr_opcode = OP_OTHER;
    streams(1'b1, 1'b0);
    core_cycles(6);
    deposit(ARR_IGNORED, TOP - 1);
    expect_counter(check, ARR_IGNORED, TOP, held);
    streams(1'b0, 1'b0);
    core_cycles(8);
    expect_counter(check, ARR_IGNORED, TOP, value);
    $display("ports    ARR_IGNORED     N=1  from 7fffffff at 1 a cycle: reads %08h under traffic, %08h after", held, value);
  endtask

  // ---------------------------------------------------------------------------
  // SATURATE and clearing writes through the crossing
  // ---------------------------------------------------------------------------
  // An event seen after the acknowledge of the clearing write is counted
  // after the clear. One seen before it may be cleared, lost or counted.
  task automatic toggle_and_clear();
    logic [31:0] stopped;
    logic [31:0] resumed;
    logic [31:0] held;
    logic [31:0] cleared;
    logic [31:0] value;
    int          first;
    int          least;
    int          most;
    string       check;

    check = "toggle";
    expect_counter(check, BAD_ID, TOP + 3, stopped);
    write(REG_CTRL, 32'd0);
    expect_ctrl(check, 32'd0);
    send_arrivals(5, OP_FLUSH);
    expect_counter(check, BAD_ID, TOP + 8, resumed);
    write(REG_CTRL, SATURATE);
    expect_ctrl(check, SATURATE);
    first = sent;
    arr_opcode = OP_FLUSH;
    streams(1'b1, 1'b1);
    core_cycles(20);
    streams(1'b0, 1'b1);
    core_cycles(8);
    expect_counter(check, BAD_ID, TOP + 8, held);
    $display("toggle   BAD_ID          stopped at %08h, SATURATE cleared: %08h after 5 arrivals, set again: %08h after %0d events",
             stopped, resumed, held, sent - first);

    check = "clear";
    streams(1'b1, 1'b1);
    core_cycles(10);
    write(REG_BAD_ID, 32'd0);
    core_cycles(20);
    streams(1'b0, 1'b1);
    core_cycles(8);
    least = sent_between(ack_rose, $realtime);
    most  = sent_between(req_rose, $realtime);
    read_counter(BAD_ID, cleared);
    if (cleared < 32'(least) || cleared > 32'(most))
      fail(check, $sformatf("BAD_ID reads %0d after a clearing write under traffic, expected %0d to %0d",
                            cleared, least, most));
    send_arrivals(5, OP_FLUSH);
    expect_counter(check, BAD_ID, cleared + 5, value);
    $display("clear    BAD_ID          cleared under traffic at 3 a cycle: reads %0d (%0d to %0d allowed), then %0d after 5 arrivals",
             cleared, least, most, value);
  endtask

  // ---------------------------------------------------------------------------
  // SATURATE set just below 2^32 with events in flight
  // ---------------------------------------------------------------------------
  // The counter is set to wrap with the given event. Following the
  // CASEMENT-SRE interface specification, section 4.5, an event seen after
  // the acknowledge is judged with SATURATE set. One seen well before the
  // request, by more than the counters' lag, has been counted before the
  // write could take effect, and any other may be judged either way. So the
  // counter either stops at a value it had while the write took effect and
  // holds it, or has wrapped before and counts every event.
  localparam real BEFORE_REQUEST = 5 * CORE_PERIOD;

  task automatic late_set(input int i, input int wrap_at, input bit all_ports, output string outcome);
    logic [63:0] start;
    logic [31:0] after_ack [2];
    logic [31:0] value;
    logic [31:0] again;
    int          first;
    int          old;
    int          before_ack;
    int          total;
    realtime     write_req;
    realtime     write_ack;
    string       check;

    check = "late-set";
    start = 64'h1_0000_0000 - 64'(wrap_at);
    write(REG_CTRL, 32'd0);
    write(REG_ARR_FORWARDED + 14'(i), 32'd0);
    core_cycles(8);
    deposit(i, 32'(start));
    first = sent_at.size();
    arr_opcode = (i == ARR_IGNORED) ? OP_OTHER : OP_FLUSH;
    streams(1'b1, all_ports);
    core_cycles(20);
    write(REG_CTRL, SATURATE);
    write_req = req_rose;
    write_ack = ack_rose;
    foreach (after_ack[k])
      read_counter(i, after_ack[k]);
    streams(1'b0, all_ports);
    core_cycles(10);
    read_counter(i, value);
    core_cycles(10);
    read_counter(i, again);

    old        = 0;
    before_ack = 0;
    total      = sent_at.size() - first;
    for (int k = first; k < sent_at.size(); k++) begin
      if (sent_at[k] <= write_req - BEFORE_REQUEST)
        old++;
      if (sent_at[k] <= write_ack)
        before_ack++;
    end

    if (again !== value)
      fail(check, $sformatf("%s moved from %08h to %08h with no events", NAME[i], value, again));

    if (value >= TOP) begin
      if (start + 64'(old) >= 64'h1_0000_0000)
        fail(check, $sformatf("%s from %08h reads %08h, though %0d events before the request wrapped it",
                              NAME[i], 32'(start), value, old));
      else if (64'(value) < start + 64'(old) || 64'(value) > start + 64'(before_ack))
        fail(check, $sformatf("%s from %08h stopped at %08h, outside %08h to %08h", NAME[i], 32'(start),
                              value, 32'(start + 64'(old)), 32'(start + 64'(before_ack))));
      foreach (after_ack[k])
        if (after_ack[k] !== value)
          fail(check, $sformatf("%s from %08h read %08h after the acknowledge and %08h at the end",
                                NAME[i], 32'(start), after_ack[k], value));
      outcome = $sformatf("stops at %08h", value);
    end else begin
      if (start + 64'(before_ack) < 64'h1_0000_0000)
        fail(check, $sformatf("%s from %08h reads %08h after the acknowledge, but only %0d events came before it",
                              NAME[i], 32'(start), value, before_ack));
      else if (value !== 32'(start + 64'(total)))
        fail(check, $sformatf("%s from %08h wrapped to %08h, expected every event counted (%08h)",
                              NAME[i], 32'(start), value, 32'(start + 64'(total))));
      foreach (after_ack[k])
        if (after_ack[k] >= TOP || after_ack[k] > value || (k > 0 && after_ack[k] < after_ack[k-1]))
          fail(check, $sformatf("%s from %08h read %08h after the acknowledge, then %08h at the end",
                                NAME[i], 32'(start), after_ack[k], value));
      outcome = $sformatf("wraps, %08h", value);
    end
    outcome = $sformatf("%0d events old, %0d before the acknowledge: %s", old, before_ack, outcome);
  endtask

  localparam int WRAP_CYCLES [10] = '{4, 12, 18, 22, 26, 34, 46, 60, 70, 110};

  task automatic late_set_sweep(input int i, input bit all_ports);
    string outcome;
    int    count;

    count = all_ports ? 3 : 1;
    foreach (WRAP_CYCLES[w]) begin
      late_set(i, WRAP_CYCLES[w] * count, all_ports, outcome);
      $display("late-set %s %0d a cycle, wraps with event %s: %s", padded(NAME[i], 15), count,
               padded($sformatf("%0d", WRAP_CYCLES[w] * count), 3), outcome);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  task automatic core_reset();
    logic [31:0] value;
    string       check;

    check = "reset";
    write(REG_CTRL, SATURATE | 32'd3);
    expect_ctrl(check, SATURATE | 32'd3);
    @(negedge clk_core);
    for (int i = 0; i < COUNTERS; i++)
      deposit(i, TOP + 32'(i));
    core_cycles(4);
    rst_core_n = 1'b0;
    core_cycles(10);
    rst_core_n = 1'b1;
    wait_ready();
    expect_ctrl(check, 32'd0);
    for (int i = 0; i < COUNTERS; i++)
      expect_counter(check, i, 32'd0, value);

    // SATURATE is off again, so the counter wraps
    @(negedge clk_core);
    deposit(BAD_ID, 32'hFFFF_FFFF);
    send_arrivals(2, OP_FLUSH);
    expect_counter(check, BAD_ID, 32'd1, value);
    $display("reset    core reset: CTRL and every counter read 0, and BAD_ID wraps from ffffffff to %08h", value);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    power_up();
    crossing_bad_id();
    crossing_ignored();
    toggle_and_clear();
    late_set_sweep(ARR_IGNORED, 1'b0);
    late_set_sweep(BAD_ID, 1'b1);
    core_reset();

    if (failures == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d mismatches", failures);
    $finish;
  end

endmodule
