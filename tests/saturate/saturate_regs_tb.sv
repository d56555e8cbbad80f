// ============================================================================
// saturate_regs_tb.sv : counters stopping at the top, register block alone
// ============================================================================

module saturate_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sre_pkg::*;

  localparam int          NUM_BANKS   = 5;
  localparam int          COUNTERS    = 11;
  localparam int          BAD_ID      = 2;
  localparam logic [31:0] TOP         = 32'h8000_0000;
  localparam logic [31:0] SATURATE    = 32'h0000_0004;
  localparam logic [31:0] BAD_COMMAND = 32'h0000_03C0;

  // Counters in register order from ARR_FORWARDED, with the events that each
  // takes in one cycle. The fourth event of BAD_ID is a rejected command,
  // which only the access port gives, so its event inputs carry three.
  localparam int WIDTH [COUNTERS]       = '{1, 1, 4, 1, 1, 2*NUM_BANKS, 2*NUM_BANKS, 2*NUM_BANKS,
                                            1, 1, NUM_BANKS};
  localparam int INPUT_EVENTS [COUNTERS] = '{1, 1, 3, 1, 1, 2*NUM_BANKS, 2*NUM_BANKS, 2*NUM_BANKS,
                                            1, 1, NUM_BANKS};

  // One counter of each width, for the longer cases
  localparam int SAMPLES [4] = '{0, BAD_ID, 10, 5};

  string NAME [COUNTERS] = '{"ARR_FORWARDED", "ARR_IGNORED", "BAD_ID", "PLC_ACCEPTED",
                             "FLS_ACCEPTED", "DROP_WINDOW", "DROP_CLOSED", "LATE", "SACK_SENT",
                             "RSP_SENT", "SACK_SUPPRESSED"};

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  logic                 clk          = 1'b0;
  logic                 rst          = 1'b1;
  logic                 access_valid = 1'b0;
  logic                 access_write = 1'b0;
  logic [13:0]          access_addr  = '0;
  logic [31:0]          access_wdata = '0;
  wire                  access_done;
  wire  [31:0]          access_rdata;
  wire  [NUM_BANKS-1:0] cmd_valid;
  wire                  cmd_open;
  wire  [SLOT_W-1:0]    cmd_slot;
  wire  [PSN_W-1:0]     cmd_psn;
  wire                  suppress_dup;
  wire                  suppress_late;
  logic [9:0]           events [COUNTERS] = '{default: '0};

  sre_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk                 (clk),
    .rst                 (rst),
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
    .cmd_done            ('0),
    .arr_forwarded_pulse (events[0][0]),
    .arr_ignored_pulse   (events[1][0]),
    .plc_accepted_pulse  (events[3][0]),
    .fls_accepted_pulse  (events[4][0]),
    .bad_id_pulse        (events[2][2:0]),
    .plc_drop_window     (events[5][NUM_BANKS-1:0]),
    .plc_drop_closed     (events[6][NUM_BANKS-1:0]),
    .plc_late            (events[7][NUM_BANKS-1:0]),
    .fl_drop_window      (events[5][2*NUM_BANKS-1:NUM_BANKS]),
    .fl_drop_closed      (events[6][2*NUM_BANKS-1:NUM_BANKS]),
    .fl_late             (events[7][2*NUM_BANKS-1:NUM_BANKS]),
    .sack_suppressed     (events[10][NUM_BANKS-1:0]),
    .suppress_dup        (suppress_dup),
    .suppress_late       (suppress_late),
    .sack_sent_pulse     (events[8][0]),
    .rsp_sent_pulse      (events[9][0])
  );

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  always #0.476 clk = ~clk;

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
      0:  begin force dut.u_arr_forwarded.value   = deposit_value; release dut.u_arr_forwarded.value;   end
      1:  begin force dut.u_arr_ignored.value     = deposit_value; release dut.u_arr_ignored.value;     end
      2:  begin force dut.u_bad_id.value          = deposit_value; release dut.u_bad_id.value;          end
      3:  begin force dut.u_plc_accepted.value    = deposit_value; release dut.u_plc_accepted.value;    end
      4:  begin force dut.u_fls_accepted.value    = deposit_value; release dut.u_fls_accepted.value;    end
      5:  begin force dut.u_drop_window.value     = deposit_value; release dut.u_drop_window.value;     end
      6:  begin force dut.u_drop_closed.value     = deposit_value; release dut.u_drop_closed.value;     end
      7:  begin force dut.u_late.value            = deposit_value; release dut.u_late.value;            end
      8:  begin force dut.u_sack_sent.value       = deposit_value; release dut.u_sack_sent.value;       end
      9:  begin force dut.u_rsp_sent.value        = deposit_value; release dut.u_rsp_sent.value;        end
      10: begin force dut.u_sack_suppressed.value = deposit_value; release dut.u_sack_suppressed.value; end
      default: $fatal(1, "no counter %0d", i);
    endcase
  endtask

  function automatic int increment_of(input int i);
    case (i)
      0:  return int'(dut.u_arr_forwarded.increment);
      1:  return int'(dut.u_arr_ignored.increment);
      2:  return int'(dut.u_bad_id.increment);
      3:  return int'(dut.u_plc_accepted.increment);
      4:  return int'(dut.u_fls_accepted.increment);
      5:  return int'(dut.u_drop_window.increment);
      6:  return int'(dut.u_drop_closed.increment);
      7:  return int'(dut.u_late.increment);
      8:  return int'(dut.u_sack_sent.increment);
      9:  return int'(dut.u_rsp_sent.increment);
      10: return int'(dut.u_sack_suppressed.increment);
      default: return -1;
    endcase
  endfunction

  // The cases count on the increment register adding into the value at the
  // next edge. A design with another depth fails here rather than passing
  // cases that missed their cycle.
  task automatic expect_increment(input string check, input int i, input int count);
    if (increment_of(i) != count)
      fail(check, $sformatf("%s: increment %0d where the bench has %0d events in step",
                            NAME[i], increment_of(i), count));
  endtask

  // ---------------------------------------------------------------------------
  // Access port
  // ---------------------------------------------------------------------------
  // Called at a falling edge, the block performs the access at the next
  // rising edge, and the task returns at the falling edge after it.
  task automatic step(input int cycles = 1);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    access_valid = 1'b1;
    access_write = write;
    access_addr  = addr;
    access_wdata = wdata;
    step();
    access_valid = 1'b0;
    if (access_done !== 1'b1)
      fail("access", $sformatf("register %0h not acknowledged", addr));
    rdata = access_rdata;
  endtask

  task automatic write(input logic [13:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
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

  task automatic clear_counter(input int i);
    write(REG_ARR_FORWARDED + 14'(i), 32'd0);
  endtask

  task automatic set_events(input int i, input int count);
    events[i] = 10'((1 << count) - 1);
  endtask

  // The first value from start on, in steps of count, with bit 31 set
  function automatic logic [31:0] stop_value(input logic [31:0] start, input int count);
    return start + 32'(count * ((TOP - start + 32'(count) - 1) / 32'(count)));
  endfunction

  // ---------------------------------------------------------------------------
  // Most events in the crossing cycle
  // ---------------------------------------------------------------------------
  // Events run every cycle from before the deposit at 2^31 - below, so the
  // counter stops at the first multiple of the step that passes 2^31 - 1,
  // and holds under the events that follow.
  task automatic crossing(input int i, input int below);
    int          count;
    logic [31:0] start;
    logic [31:0] expected;
    logic [31:0] held;
    logic [31:0] value;
    string       check;

    count    = INPUT_EVENTS[i];
    start    = TOP - 32'(below);
    expected = stop_value(start, count);
    check    = "crossing";

    clear_counter(i);
    set_events(i, count);
    step(3);
    deposit(i, start);
    expect_increment(check, i, count);
    step(8);
    expect_counter(check, i, expected, held);
    if (held > TOP - 1 + 32'(WIDTH[i]))
      fail(check, $sformatf("%s passed the top by %0d with N = %0d", NAME[i], held - TOP + 1, WIDTH[i]));
    set_events(i, 0);
    step(4);
    expect_counter(check, i, expected, value);
    $display("crossing %s N=%s from %08h at %0d a cycle: reads %08h under events, %08h after",
             padded(NAME[i], 15), padded($sformatf("%0d", WIDTH[i]), 2), start, count, held, value);
  endtask

  // BAD_ID takes four events in the cycle of a rejected command. The ports'
  // three run every cycle, and the counter is set to 2^31 - 1 just before
  // the command's increment reaches it.
  task automatic crossing_bad_command();
    logic [31:0] held;
    logic [31:0] value;
    string       check;

    check = "crossing";
    clear_counter(BAD_ID);
    set_events(BAD_ID, 3);
    step(3);
    write(REG_CMD, BAD_COMMAND);
    step();
    deposit(BAD_ID, TOP - 1);
    expect_increment(check, BAD_ID, 4);
    step(4);
    expect_counter(check, BAD_ID, TOP + 3, held);
    write(REG_CMD, BAD_COMMAND);
    step(4);
    set_events(BAD_ID, 0);
    step(4);
    expect_counter(check, BAD_ID, TOP + 3, value);
    $display("crossing %s N=4  from %08h with 4 in the cycle of a rejected command: reads %08h under events, %08h after",
             padded(NAME[BAD_ID], 15), TOP - 1, held, value);
  endtask

  // ---------------------------------------------------------------------------
  // Clearing writes
  // ---------------------------------------------------------------------------
  // One cycle of events, whose increment meets the counter at 2^31 - 1 in the
  // cycle of the clearing write. The write wins, and the events are lost.
  task automatic clear_crossing(input int i);
    int          count;
    logic [31:0] cleared;
    logic [31:0] value;
    string       check;

    count = INPUT_EVENTS[i];
    check = "clear";
    clear_counter(i);
    set_events(i, count);
    step();
    set_events(i, 0);
    step();
    deposit(i, TOP - 1);
    expect_increment(check, i, count);
    clear_counter(i);
    step(4);
    expect_counter(check, i, 32'd0, cleared);
    set_events(i, count);
    step(3);
    set_events(i, 0);
    step(4);
    expect_counter(check, i, 32'(3 * count), value);
    $display("clear    %s %08h + %0d meets a clearing write: reads %08h, then %08h after 3 cycles of events",
             padded(NAME[i], 15), TOP - 1, count, cleared, value);
  endtask

  // The counter is stopped under events, and the events end before the write.
  task automatic clear_stopped(input int i);
    int          count;
    logic [31:0] stopped;
    logic [31:0] cleared;
    logic [31:0] value;
    string       check;

    count = INPUT_EVENTS[i];
    check = "clear";
    clear_counter(i);
    set_events(i, count);
    step(3);
    deposit(i, TOP - 1);
    step(6);
    set_events(i, 0);
    step(4);
    expect_counter(check, i, TOP - 1 + 32'(count), stopped);
    clear_counter(i);
    expect_counter(check, i, 32'd0, cleared);
    set_events(i, count);
    step(2);
    set_events(i, 0);
    step(4);
    expect_counter(check, i, 32'(2 * count), value);
    $display("clear    %s stopped at %08h, then cleared: reads %08h, then %08h after 2 cycles of events",
             padded(NAME[i], 15), stopped, cleared, value);
  endtask

  // ---------------------------------------------------------------------------
  // SATURATE changed while a counter is stopped
  // ---------------------------------------------------------------------------
  task automatic toggle(input int i);
    int          count;
    logic [31:0] stopped;
    logic [31:0] resumed;
    logic [31:0] wrapped;
    logic [31:0] seen [6];
    string       check;

    count = INPUT_EVENTS[i];
    check = "toggle";

    // Stopped at the top
    write(REG_CTRL, SATURATE);
    clear_counter(i);
    set_events(i, count);
    step(3);
    deposit(i, TOP - 1);
    step(4);
    set_events(i, 0);
    step(4);
    stopped = TOP - 1 + 32'(count);
    expect_counter(check, i, stopped, seen[0]);

    // Cleared, counts on from its value
    write(REG_CTRL, 32'd0);
    expect_ctrl(check, 32'd0);
    set_events(i, count);
    step(5);
    set_events(i, 0);
    step(4);
    resumed = stopped + 32'(5 * count);
    expect_counter(check, i, resumed, seen[1]);

    // Set again, stops at once
    write(REG_CTRL, SATURATE);
    expect_ctrl(check, SATURATE);
    set_events(i, count);
    step(5);
    set_events(i, 0);
    step(4);
    expect_counter(check, i, resumed, seen[2]);

    // Cleared, wraps at 2^32
    write(REG_CTRL, 32'd0);
    deposit(i, 32'hFFFF_FFFE);
    set_events(i, count);
    step(3);
    set_events(i, 0);
    step(4);
    wrapped = 32'(3 * count - 2);
    expect_counter(check, i, wrapped, seen[3]);

    // Set again below 2^31, counts on
    write(REG_CTRL, SATURATE);
    set_events(i, count);
    step(2);
    set_events(i, 0);
    step(4);
    expect_counter(check, i, wrapped + 32'(2 * count), seen[4]);

    // And stops again at the top
    set_events(i, count);
    step(3);
    deposit(i, TOP - 2);
    step(5);
    set_events(i, 0);
    step(4);
    expect_counter(check, i, stop_value(TOP - 2, count), seen[5]);

    $display("toggle   %s stopped %08h, cleared +%0d: %08h, set +%0d: %08h, cleared from fffffffe +%0d: %08h, set +%0d: %08h, from %08h: %08h",
             padded(NAME[i], 15), seen[0], 5 * count, seen[1], 5 * count, seen[2], 3 * count, seen[3],
             2 * count, seen[4], TOP - 2, seen[5]);
  endtask

  // ---------------------------------------------------------------------------
  // SATURATE set just below 2^32 with events in flight
  // ---------------------------------------------------------------------------
  // The counter starts at 2^32 - (cycles * count - short), so that it wraps
  // with the events of the given cycle after the events start. SATURATE is
  // written at the 8th cycle of events (edge W), and events run 8 cycles on.
  //
  // The allowed outcomes follow from the tables of the CASEMENT-SRE
  // interface specification, section 4.5, with the block's inputs in place
  // of the ports. An event counts with the old SATURATE if it is seen at
  // least 3 cycles (the counters' lag) before the write, with either value
  // up to the write, and with the new value once the acknowledge has been
  // seen. A counter that has not wrapped before the write took effect stops
  // at its value then and never reads small again. One that has wrapped
  // counts every event.
  localparam int LEAD   = 7;
  localparam int TRAIL  = 8;
  localparam int OLD    = LEAD - 2;
  localparam int EITHER = 3;

  task automatic late_set(input int i, input int cycles, input int short, output string outcome);
    int          count;
    logic [63:0] start;
    logic [63:0] reach_old;
    logic [63:0] reach_either;
    logic [31:0] wrapped;
    logic [31:0] after_ack [3];
    logic [31:0] value;
    logic [31:0] again;
    bit          stopped_ok;
    string       check;

    count        = INPUT_EVENTS[i];
    check        = "late-set";
    start        = 64'h1_0000_0000 - 64'(cycles * count - short);
    reach_old    = start + 64'(OLD * count);
    reach_either = start + 64'((OLD + EITHER) * count);
    wrapped      = 32'(start + 64'((LEAD + 1 + TRAIL) * count));

    write(REG_CTRL, 32'd0);
    clear_counter(i);
    step(3);
    deposit(i, 32'(start));
    set_events(i, count);
    step(LEAD);
    write(REG_CTRL, SATURATE);
    step();
    foreach (after_ack[k]) begin
      read_counter(i, after_ack[k]);
      step();
    end
    step(TRAIL - 7);
    set_events(i, 0);
    step(4);
    read_counter(i, value);
    step(4);
    read_counter(i, again);

    if (again !== value)
      fail(check, $sformatf("%s moved from %08h to %08h with no events", NAME[i], value, again));

    if (value >= TOP) begin
      stopped_ok = 1'b0;
      for (int c = OLD; c <= OLD + EITHER; c++)
        if (start + 64'(c * count) < 64'h1_0000_0000 && value == 32'(start + 64'(c * count)))
          stopped_ok = 1'b1;
      if (reach_old >= 64'h1_0000_0000)
        fail(check, $sformatf("%s from %08h reads %08h, though it wrapped before the write", NAME[i],
                              32'(start), value));
      else if (!stopped_ok)
        fail(check, $sformatf("%s from %08h stopped at %08h, not a value it had while the write took effect",
                              NAME[i], 32'(start), value));
      foreach (after_ack[k])
        if (after_ack[k] !== value)
          fail(check, $sformatf("%s from %08h read %08h after the acknowledge and %08h at the end",
                                NAME[i], 32'(start), after_ack[k], value));
      outcome = $sformatf("stops at %08h", value);
    end else begin
      if (reach_either < 64'h1_0000_0000)
        fail(check, $sformatf("%s from %08h reads %08h after the acknowledge, but could not wrap before the write",
                              NAME[i], 32'(start), value));
      else if (value !== wrapped)
        fail(check, $sformatf("%s from %08h wrapped to %08h, expected every event counted (%08h)",
                              NAME[i], 32'(start), value, wrapped));
      foreach (after_ack[k])
        if (after_ack[k] >= TOP || after_ack[k] > value || (k > 0 && after_ack[k] < after_ack[k-1]))
          fail(check, $sformatf("%s from %08h read %08h after the acknowledge, then %08h at the end",
                                NAME[i], 32'(start), after_ack[k], value));
      outcome = $sformatf("wraps, %08h", value);
    end
  endtask

  task automatic late_set_sweep(input int i);
    string outcome;
    int    count;

    count = INPUT_EVENTS[i];
    for (int short = 0; short < count; short += (count > 1 ? count - 1 : 1)) begin
      for (int cycles = 1; cycles <= 12; cycles++) begin
        late_set(i, cycles, short, outcome);
        $display("late-set %s from %08h at %0d a cycle, wraps with cycle %s of %0d, write in cycle %0d: %s",
                 padded(NAME[i], 15), 32'(64'h1_0000_0000 - 64'(cycles * count - short)), count,
                 padded($sformatf("%0d", cycles), 2), LEAD + 1 + TRAIL, LEAD + 1, outcome);
      end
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
    for (int i = 0; i < COUNTERS; i++)
      deposit(i, TOP + 32'(i));
    step(2);
    rst = 1'b1;
    step(3);
    rst = 1'b0;
    step(2);
    expect_ctrl(check, 32'd0);
    for (int i = 0; i < COUNTERS; i++)
      expect_counter(check, i, 32'd0, value);

    // SATURATE is off again, so the counter wraps
    deposit(BAD_ID, 32'hFFFF_FFFF);
    set_events(BAD_ID, 2);
    step();
    set_events(BAD_ID, 0);
    step(4);
    expect_counter(check, BAD_ID, 32'd1, value);
    $display("reset    CTRL and every counter read 0, and BAD_ID wraps from ffffffff to %08h", value);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    step(4);
    rst = 1'b0;
    step(2);

    write(REG_CTRL, SATURATE);
    expect_ctrl("crossing", SATURATE);
    for (int i = 0; i < COUNTERS; i++)
      crossing(i, 1);
    crossing_bad_command();
    foreach (SAMPLES[s])
      for (int below = 2; below <= INPUT_EVENTS[SAMPLES[s]] + 1; below++)
        crossing(SAMPLES[s], below);

    foreach (SAMPLES[s]) begin
      clear_crossing(SAMPLES[s]);
      clear_stopped(SAMPLES[s]);
    end

    foreach (SAMPLES[s])
      toggle(SAMPLES[s]);

    foreach (SAMPLES[s])
      late_set_sweep(SAMPLES[s]);

    core_reset();

    if (failures == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d mismatches", failures);
    $finish;
  end

endmodule
