// ============================================================================
// ctrl_write_tb.sv : CTRL accesses that end the release comparison
// ============================================================================

module ctrl_write_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_core   = 1'b0;
  logic         clk_cfg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         cfg_req    = 1'b0;
  logic         cfg_we     = 1'b0;
  logic [15:0]  cfg_addr   = '0;
  logic [31:0]  cfg_wdata  = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          arr_ready;
  wire          plc_ready;
  wire          fls_ready;
  wire          sack_valid;
  wire  [319:0] sack_data;
  wire          rsp_valid;
  wire  [63:0]  rsp_data;
  wire  [15:0]  scan_out;
  int           errors = 0;

  casement_sre dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .arr_valid  (1'b0),
    .arr_ready  (arr_ready),
    .arr_data   (128'd0),
    .plc_valid  (1'b0),
    .plc_ready  (plc_ready),
    .plc_data   (64'd0),
    .fls_valid  (1'b0),
    .fls_ready  (fls_ready),
    .fls_data   (64'd0),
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
  always #0.476 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  initial begin
    #20us;
    $fatal(1, "watchdog expired");
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk_cfg);
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    while (cfg_ack !== 1'b1)
      @(negedge clk_cfg);
    rdata   = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0)
      @(negedge clk_cfg);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, addr, 32'd0, value);
    if (value !== expected) begin
      $display("ERROR: %04h reads %08h, expected %08h", addr, value, expected);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // The last read returns CTRL as set in release 2.1 and 0 in release 1.2,
  // which the comparison reports unless the write before it has ended it.
  initial begin
    logic [31:0] ignored;
    #25;
    rst_cfg_n = 1'b1;
    #3.1;
    rst_core_n = 1'b1;
    wait (arr_ready === 1'b1 && plc_ready === 1'b1 && fls_ready === 1'b1);

    expect_read(16'h0008, 32'd0);
    expect_read(16'h0048, 32'd0);
    access(1'b1, 16'h0008, 32'hFFFF_FFF8, ignored);
    expect_read(16'h0008, 32'd0);
    access(1'b1, 16'h0008, 32'h0000_0001, ignored);
    expect_read(16'h0008, 32'd1);

    repeat (20)
      @(posedge clk_core);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", errors);
    $finish;
  end

endmodule
