// ============================================================================
// sre_bank_event_queue.sv : bank event queue with empty bypass
// ============================================================================

module sre_bank_event_queue #(
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  logic             stored_valid;
  logic [WIDTH-1:0] stored_head;
  logic             stored_full;
  logic             push;
  logic             pop;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // An event that arrives at an empty queue is offered to the pipeline in the
  // same cycle and is stored only when the pipeline does not take it.
  assign push = in_valid & ~(take & ~stored_valid);
  assign pop  = take & stored_valid;

  sre_queue #(
    .WIDTH (WIDTH),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (in_data),
    .pop       (pop),
    .head      (stored_head),
    .not_empty (stored_valid),
    .full      (stored_full)
  );

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  assign head_valid = stored_valid | in_valid;
  assign head_data  = stored_valid ? stored_head : in_data;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= take;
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
      assert (!(push && stored_full && !pop))
        else $error("event queue overflow");
    end
  end
`endif

endmodule
