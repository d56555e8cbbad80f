// ============================================================================
// xprop_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD  = 0.952;
  localparam real CFG_PERIOD   = 5.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  SWEEP_CYCLES = 72;
  localparam int  RUN_CYCLES   = 200;

  localparam logic [31:0] ID_VALUE = 32'h5352_4502;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic         clk_core   = 1'b0;
  logic         clk_cfg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         cfg_req    = 1'b0;
  logic [15:0]  cfg_addr   = 16'h0000;

  wire          arr_ready;
  wire          plc_ready;
  wire          fls_ready;
  wire          sack_valid;
  wire [319:0]  sack_data;
  wire          rsp_valid;
  wire [63:0]   rsp_data;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire [15:0]   scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2.0)  clk_cfg  = ~clk_cfg;

  // Data inputs stay unknown and the output readies low, so that no unknown
  // register value is hidden by a known input.
  casement_sre dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .arr_valid  (1'b0),
    .arr_ready  (arr_ready),
    .arr_data   ({128{1'bx}}),
    .plc_valid  (1'b0),
    .plc_ready  (plc_ready),
    .plc_data   ({64{1'bx}}),
    .fls_valid  (1'b0),
    .fls_ready  (fls_ready),
    .fls_data   ({64{1'bx}}),
    .sack_valid (sack_valid),
    .sack_ready (1'b0),
    .sack_data  (sack_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (1'b0),
    .rsp_data   (rsp_data),
    .cfg_req    (cfg_req),
    .cfg_we     (1'b0),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  ({32{1'bx}}),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ({16{1'bx}}),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Outputs are checked at every falling edge from the fourth rising edge
  // of their clock after the reset port falls.
  int  core_edges = 0;
  int  cfg_edges  = 0;
  int  errors     = 0;
  bit  reported [string];

  function automatic void report_unknown(string name, string clock_name, int edge_count);
    errors++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("%s is unknown at %s edge %0d", name, clock_name, edge_count);
    end
  endfunction

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_cfg)  cfg_edges++;

  always @(negedge clk_core) begin
    if (core_edges >= 4) begin
      if ($isunknown(arr_ready))  report_unknown("arr_ready", "clk_core", core_edges);
      if ($isunknown(plc_ready))  report_unknown("plc_ready", "clk_core", core_edges);
      if ($isunknown(fls_ready))  report_unknown("fls_ready", "clk_core", core_edges);
      if ($isunknown(sack_valid)) report_unknown("sack_valid", "clk_core", core_edges);
      if ($isunknown(rsp_valid))  report_unknown("rsp_valid", "clk_core", core_edges);
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_edges >= 4) begin
      if ($isunknown(cfg_ack))                       report_unknown("cfg_ack", "clk_cfg", cfg_edges);
      if (cfg_ack === 1'b0 && $isunknown(cfg_rdata)) report_unknown("cfg_rdata", "clk_cfg", cfg_edges);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;

    repeat (SWEEP_CYCLES + 8) @(posedge clk_core);
    if (arr_ready !== 1'b1 || plc_ready !== 1'b1 || fls_ready !== 1'b1) begin
      errors++;
      $error("ready outputs are %b%b%b, not 111, %0d cycles after the reset",
             arr_ready, plc_ready, fls_ready, SWEEP_CYCLES + 8);
    end

    // One read of ID, so that the acknowledge and read data leave reset too
    @(negedge clk_cfg);
    cfg_addr = 16'h0000;
    cfg_req  = 1'b1;
    fork
      begin
        wait (cfg_ack === 1'b1);
        if (cfg_rdata !== ID_VALUE) begin
          errors++;
          $error("ID reads %h", cfg_rdata);
        end
      end
      begin
        repeat (64) @(posedge clk_cfg);
        errors++;
        $error("no acknowledge to the ID read");
      end
    join_any
    disable fork;
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);

    repeat (RUN_CYCLES) @(posedge clk_core);
    if (errors == 0) begin
      $display("XPROP PASS: no unknown control output after reset");
    end else begin
      $display("XPROP FAIL: %0d unknown samples or errors", errors);
    end
    $finish;
  end

endmodule
