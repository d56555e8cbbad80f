// ============================================================================
// sre_input_skid.sv : two-entry input register with registered ready
// ============================================================================

module sre_input_skid #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic             push;
  logic             head_free;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid_next;

  // A push is only possible while the skid entry is empty, because ready is
  // taken from the state after the previous edge.
  assign push            = in_valid & in_ready;
  assign head_free       = ~head_valid | head_pop;
  assign skid_valid_next = (skid_valid | (push & head_valid)) & ~head_pop;

  // Head entry
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~head_free) begin
      skid_data <= in_data;
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable & ~skid_valid_next;
    end
  end

endmodule
