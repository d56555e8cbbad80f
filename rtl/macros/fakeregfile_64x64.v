// ============================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 register file
// ============================================================================

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  reg [63:0] read_data;
  integer    word;

  // ---------------------------------------------------------------------------
  // Random power-up content
  // ---------------------------------------------------------------------------
  initial begin
    for (word = 0; word < 64; word = word + 1) begin
      memory[word] = {$urandom, $urandom};
    end
    read_data = {$urandom, $urandom};
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  // A read of the address written at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= memory[raddr_in];
    end
  end

  assign rdata_out = read_data;

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
