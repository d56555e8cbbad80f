// ============================================================================
// casement_sre_pair.sv : releases 2.1 and 1.2 compared at their ports
// ============================================================================

// This module takes the place of the top level in the testbench. Release 2.1
// (casement_sre_next) drives the testbench, and release 1.2
// (r12_casement_sre) sees the same inputs. Every output must match until
// CTRL is written with any of bits 2:0 set. Reads of ID are the exception,
// since each release returns its own value.
module casement_sre #(
  parameter int NUM_BANKS = 5
) (
  input  logic          clk_core,
  input  logic          clk_cfg,
  input  logic          rst_core_n,
  input  logic          rst_cfg_n,
  input  logic          arr_valid,
  output logic          arr_ready,
  input  logic [127:0]  arr_data,
  input  logic          plc_valid,
  output logic          plc_ready,
  input  logic [63:0]   plc_data,
  input  logic          fls_valid,
  output logic          fls_ready,
  input  logic [63:0]   fls_data,
  output logic          sack_valid,
  input  logic          sack_ready,
  output logic [319:0]  sack_data,
  output logic          rsp_valid,
  input  logic          rsp_ready,
  output logic [63:0]   rsp_data,
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [15:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Release 2.1
  // ---------------------------------------------------------------------------
  casement_sre_next #(
    .NUM_BANKS (NUM_BANKS)
  ) u_next (.*);

  // ---------------------------------------------------------------------------
  // Release 1.2
  // ---------------------------------------------------------------------------
  logic          old_arr_ready;
  logic          old_plc_ready;
  logic          old_fls_ready;
  logic          old_sack_valid;
  logic [319:0]  old_sack_data;
  logic          old_rsp_valid;
  logic [63:0]   old_rsp_data;
  logic          old_cfg_ack;
  logic [31:0]   old_cfg_rdata;
  logic [15:0]   old_scan_out;

  r12_casement_sre #(
    .NUM_BANKS (NUM_BANKS)
  ) u_old (
    .*,
    .arr_ready  (old_arr_ready),
    .plc_ready  (old_plc_ready),
    .fls_ready  (old_fls_ready),
    .sack_valid (old_sack_valid),
    .sack_data  (old_sack_data),
    .rsp_valid  (old_rsp_valid),
    .rsp_data   (old_rsp_data),
    .cfg_ack    (old_cfg_ack),
    .cfg_rdata  (old_cfg_rdata),
    .scan_out   (old_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------
  // Both sides are sampled just before each edge, so that the order in which
  // the simulator updates the two copies within a time step cannot show as a
  // difference.
  clocking core_cb @(posedge clk_core);
    input arr_ready, plc_ready, fls_ready, sack_valid, sack_ready, sack_data,
          rsp_valid, rsp_ready, rsp_data, scan_out;
    input old_arr_ready, old_plc_ready, old_fls_ready, old_sack_valid, old_sack_data,
          old_rsp_valid, old_rsp_data, old_scan_out;
  endclocking

  clocking cfg_cb @(posedge clk_cfg);
    input cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata;
    input old_cfg_ack, old_cfg_rdata;
  endclocking

  // ---------------------------------------------------------------------------
  // Comparison window
  // ---------------------------------------------------------------------------
  // A request to write CTRL with any of bits 2:0 set (or unknown) ends the
  // comparison for the rest of the run, whether or not the write completes.
  // Release 2.1 then reads CTRL back as written, and it may suppress SACKs
  // that release 1.2 sends or stop counters that release 1.2 lets wrap.
  localparam logic [13:0] ID_INDEX   = 14'h0000;
  localparam logic [13:0] CTRL_INDEX = 14'h0002;
  localparam logic [31:0] NEXT_ID    = 32'h5352_4502;
  localparam logic [31:0] OLD_ID     = 32'h5352_4501;

  bit     comparing = 1'b1;
  bit     differed  = 1'b0;
  longint core_cycles;
  longint cfg_cycles;
  longint sacks;
  longint responses;
  longint reads;

  always @(cfg_cb) begin
    if (comparing && cfg_cb.cfg_req !== 1'b0 && cfg_cb.cfg_we !== 1'b0 &&
        cfg_cb.cfg_addr[15:2] === CTRL_INDEX && cfg_cb.cfg_wdata[2:0] !== 3'b000) begin
      comparing = 1'b0;
      $display("COMPARE STOPPED at register port cycle %0d (%0.3f ns): CTRL written with %h",
               cfg_cycles, $realtime, cfg_cb.cfg_wdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------
  task automatic check(input string port, input string clock, input longint cycle,
                       input logic [319:0] next_value, input logic [319:0] old_value);
    if (next_value !== old_value) begin
      differed = 1'b1;
      $display("COMPARE FAIL %s differs at %s cycle %0d (%0.3f ns): release 2.1 %0h, release 1.2 %0h",
               port, clock, cycle, $realtime, next_value, old_value);
      $fatal(1, "releases 2.1 and 1.2 differ at their ports");
    end
  endtask

  task automatic check_id(input longint cycle, input logic [31:0] next_value,
                          input logic [31:0] old_value);
    if (next_value !== NEXT_ID || old_value !== OLD_ID) begin
      differed = 1'b1;
      $display("COMPARE FAIL ID read at register port cycle %0d (%0.3f ns): release 2.1 %0h, release 1.2 %0h, expected %0h and %0h",
               cycle, $realtime, next_value, old_value, NEXT_ID, OLD_ID);
      $fatal(1, "an ID read differs from the releases' own values");
    end
  endtask

  always @(core_cb) begin
    if (comparing) begin
      check("arr_ready", "core", core_cycles, core_cb.arr_ready, core_cb.old_arr_ready);
      check("plc_ready", "core", core_cycles, core_cb.plc_ready, core_cb.old_plc_ready);
      check("fls_ready", "core", core_cycles, core_cb.fls_ready, core_cb.old_fls_ready);
      check("sack_valid", "core", core_cycles, core_cb.sack_valid, core_cb.old_sack_valid);
      check("rsp_valid", "core", core_cycles, core_cb.rsp_valid, core_cb.old_rsp_valid);
      check("scan_out", "core", core_cycles, core_cb.scan_out, core_cb.old_scan_out);
      if (core_cb.sack_valid === 1'b1) begin
        check("sack_data", "core", core_cycles, core_cb.sack_data, core_cb.old_sack_data);
        if (core_cb.sack_ready === 1'b1)
          sacks++;
      end
      if (core_cb.rsp_valid === 1'b1) begin
        check("rsp_data", "core", core_cycles, core_cb.rsp_data, core_cb.old_rsp_data);
        if (core_cb.rsp_ready === 1'b1)
          responses++;
      end
      core_cycles++;
    end
  end

  // A read is counted once, at the rise of its acknowledge.
  logic prev_cfg_ack = 1'b0;

  always @(cfg_cb) begin
    if (comparing) begin
      check("cfg_ack", "register port", cfg_cycles, cfg_cb.cfg_ack, cfg_cb.old_cfg_ack);
      if (cfg_cb.cfg_ack === 1'b1) begin
        if (cfg_cb.cfg_we === 1'b0 && cfg_cb.cfg_addr[15:2] === ID_INDEX)
          check_id(cfg_cycles, cfg_cb.cfg_rdata, cfg_cb.old_cfg_rdata);
        else
          check("cfg_rdata", "register port", cfg_cycles, cfg_cb.cfg_rdata, cfg_cb.old_cfg_rdata);
        if (prev_cfg_ack !== 1'b1)
          reads++;
      end
      prev_cfg_ack = cfg_cb.cfg_ack;
      cfg_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------
  final begin
    $display("COMPARE %0d core cycles, %0d register port cycles, %0d SACKs, %0d responses, %0d register accesses",
             core_cycles, cfg_cycles, sacks, responses, reads);
    if (differed)
      $display("COMPARE FAIL");
    else if (!comparing)
      $display("COMPARE STOPPED");
    else
      $display("COMPARE PASS");
  end

endmodule
