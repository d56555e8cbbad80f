// ============================================================================
// sre_bank_out_queue.sv : queue with a registered head for bank outputs
// ============================================================================

module sre_bank_out_queue #(
  parameter int WIDTH = 55,
  parameter int DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic             buffer_valid;
  logic [WIDTH-1:0] buffer_head;
  logic             buffer_full;
  logic             buffer_push;
  logic             buffer_pop;
  logic             out_pop;
  logic             out_load;

  // ---------------------------------------------------------------------------
  // Buffer behind the head
  // ---------------------------------------------------------------------------
  // The buffer's pointers wrap at a power of two, so DEPTH - 1 must be one.
  assign out_pop     = out_valid & out_ready;
  assign out_load    = (~out_valid | out_pop) & (buffer_valid | push);
  assign buffer_pop  = out_load & buffer_valid;
  assign buffer_push = push & ~(out_load & ~buffer_valid);

  sre_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (buffer_push),
    .push_data (push_data),
    .pop       (buffer_pop),
    .head      (buffer_head),
    .not_empty (buffer_valid),
    .full      (buffer_full)
  );

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (out_pop) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= buffer_valid ? buffer_head : push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(out_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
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
      assert (!(buffer_push && buffer_full && !buffer_pop))
        else $error("output queue overflow");
    end
  end
`endif

endmodule
