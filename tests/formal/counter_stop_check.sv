// ============================================================================
// counter_stop_check.sv : counter stop properties and release 2.0 miter
// ============================================================================

module counter_stop_check #(
  parameter int N = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] event_pulse,
  input  logic         clear,
  input  logic         saturate,
  input  logic         release_saturate
);

  localparam logic [31:0] STOP_BOUND = 32'h7FFF_FFFF + 32'(N);

  logic [31:0] value;
  logic [31:0] release_2_1_value;
  logic [31:0] release_2_0_value;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  sre_event_counter #(
    .N (N)
  ) u_counter (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (event_pulse),
    .clear       (clear),
    .saturate    (saturate),
    .value       (value)
  );

  sre_event_counter #(
    .N (N)
  ) u_release_2_1 (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (event_pulse),
    .clear       (clear),
    .saturate    (release_saturate),
    .value       (release_2_1_value)
  );

  r20_sre_event_counter #(
    .N (N)
  ) u_release_2_0 (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (event_pulse),
    .clear       (clear),
    .value       (release_2_0_value)
  );

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------
  // The counters start from any state. Their increment registers hold a sum
  // of registered events only after the first edge, so the checks that rely
  // on the increment wait for the second.
  logic        started = 1'b0;
  logic        settled = 1'b0;
  logic        counted_q;
  logic        saturate_q;
  logic [31:0] value_q;
  logic        crossed;
  logic        topped = 1'b0;

  always_ff @(posedge clk) begin
    started    <= 1'b1;
    settled    <= started;
    counted_q  <= ~rst & ~clear;
    saturate_q <= saturate;
    value_q    <= value;
  end

  // A counter that crossed into bit 31 with SATURATE set must stay within the
  // bound for as long as SATURATE stays set and no clear or reset comes.
  assign crossed = settled & counted_q & saturate_q & ~value_q[31] & value[31];

  always_ff @(posedge clk) begin
    topped <= (crossed | topped) & saturate & ~rst & ~clear;
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  logic same_state;

  assign same_state = (u_release_2_1.event_q == u_release_2_0.event_q)
                    & (u_release_2_1.increment == u_release_2_0.increment)
                    & (release_2_1_value == release_2_0_value);

  always_comb begin
    if (started) begin
      increment_register: assert (u_counter.increment <= N);
    end
    if (settled & counted_q) begin
      increment_step: assert (value - value_q <= 32'(N));
    end

    if (started & counted_q & saturate_q & value_q[31]) begin
      hold_value: assert (value == value_q);
    end
    if (started & ~counted_q) begin
      clear_value: assert (value == '0);
    end

    if (crossed | topped) begin
      crossing_bound: assert (value <= STOP_BOUND);
    end

    // The miter's counters start in one state, which can be any state.
    if (!started) begin
      release_start: assume (same_state);
    end
    release_state: assert (same_state);
  end

endmodule
