// ============================================================================
// sre_output_skid.sv : output register with a skid entry
// ============================================================================

module sre_output_skid #(
  parameter int WIDTH = 320
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_free;
  logic             out_load;
  logic             skid_load;

  // Load enables
  assign in_ready  = ~skid_valid;
  assign in_fire   = in_valid & ~skid_valid;
  assign out_free  = ~out_valid | out_ready;
  assign out_load  = out_free & (skid_valid | in_fire);
  assign skid_load = in_fire & ~out_free;

  // Valids
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_load | ~out_free;
      skid_valid <= skid_load | (skid_valid & ~out_free);
    end
  end

  // Output register
  // Plain enables, because the port's ready would reach a clock gate's
  // latch, and a testbench that drives ready on the clock edge then races
  // the gate in simulation.
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
