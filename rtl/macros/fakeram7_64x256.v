// ============================================================================
// fakeram7_64x256.v : behavioural model of the 64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  reg [255:0] memory [0:63];
  reg [255:0] read_data;
  integer     word;
  integer     part;

  // ---------------------------------------------------------------------------
  // Random power-up content
  // ---------------------------------------------------------------------------
  initial begin
    for (word = 0; word < 64; word = word + 1) begin
      for (part = 0; part < 8; part = part + 1) begin
        memory[word][part*32 +: 32] = $urandom;
      end
    end
    for (part = 0; part < 8; part = part + 1) begin
      read_data[part*32 +: 32] = $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // Single port
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_data <= memory[addr_in];
    end
  end

  assign rd_out = read_data;

endmodule
