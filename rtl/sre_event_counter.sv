// ============================================================================
// sre_event_counter.sv : 32-bit statistics counter of several event pulses
// ============================================================================

module sre_event_counter #(
  parameter int N = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] event_pulse,
  input  logic         clear,
  input  logic         saturate,
  output logic [31:0]  value
);

  localparam int SUM_W  = $clog2(N + 1);
  localparam int LEAVES = 1 << $clog2(N);

  logic [N-1:0]     event_q;
  logic [SUM_W-1:0] node [2*LEAVES-1];
  logic [SUM_W-1:0] increment;
  logic             stop;
  logic [SUM_W-1:0] increment_used;
  logic [8:0]       low_sum;
  logic [3:1]       carry;
  logic [31:0]      value_next;

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= event_pulse;
    end
  end

  // Balanced adder tree
  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < N) begin : g_event
      assign node[LEAVES-1+i] = SUM_W'(event_q[i]);
    end else begin : g_pad
      assign node[LEAVES-1+i] = '0;
    end
  end

  for (genvar k = 0; k < LEAVES - 1; k++) begin : g_node
    assign node[k] = node[2*k+1] + node[2*k+2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
    end else begin
      increment <= node[0];
    end
  end

  // Stop at the top
  // The increment is dropped at the adder, after its register, so that events
  // already in the pipeline when bit 31 rises are not counted either.
  assign stop           = saturate & value[31];
  assign increment_used = stop ? '0 : increment;

  // Counter
  // The carry into each upper byte is looked ahead from byte compares, so
  // the sum is one 8-bit add and one 8-bit increment deep.
  assign low_sum  = {1'b0, value[7:0]} + 9'(increment_used);
  assign carry[1] = low_sum[8];
  assign carry[2] = carry[1] & (value[15:8] == 8'hFF);
  assign carry[3] = carry[2] & (value[23:16] == 8'hFF);

  assign value_next = {value[31:24] + 8'(carry[3]),
                       value[23:16] + 8'(carry[2]),
                       value[15:8]  + 8'(carry[1]),
                       low_sum[7:0]};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      value <= '0;
    end else begin
      value <= value_next;
    end
  end

endmodule
