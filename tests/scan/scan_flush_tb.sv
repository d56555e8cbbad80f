// ============================================================================
// scan_flush_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int    CHAINS       = 16;
  localparam int    WINDOW       = 256;
  localparam real   SHIFT_PERIOD = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (CHAIN_LENGTH[k] > longest) begin
        longest = CHAIN_LENGTH[k];
      end
    end
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + WINDOW;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 scan_en = 1'b1;
  logic                 scan_mode = 1'b1;
  logic [CHAINS-1:0]    scan_in = '0;
  wire  [CHAINS-1:0]    scan_out;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  casement_sre dut (
    .clk_core   (clk),
    .clk_cfg    (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .arr_valid  (1'b0),
    .arr_ready  (),
    .arr_data   (128'd0),
    .plc_valid  (1'b0),
    .plc_ready  (),
    .plc_data   (64'd0),
    .fls_valid  (1'b0),
    .fls_ready  (),
    .fls_data   (64'd0),
    .sack_valid (),
    .sack_ready (1'b0),
    .sack_data  (),
    .rsp_valid  (),
    .rsp_ready  (1'b0),
    .rsp_data   (),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern and record
  // --------------------------------------------------------------------------
  // A 32-bit maximal-length sequence repeats no window-long stretch at
  // another offset, so only the right length and polarity match.
  logic [31:0]       lfsr [CHAINS];
  logic              sent [CHAINS][SHIFTS];
  logic              seen [CHAINS][SHIFTS];

  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Returns the delay and polarity at which the seen stream follows the sent
  // one over the whole window, or -1 when none does.
  function automatic int measured_delay(int k, output bit invert);
    for (int delay = 1; delay <= SHIFTS - WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int n = SHIFTS - WINDOW; n < SHIFTS && match; n++) begin
          if (seen[k][n] !== (sent[k][n - delay] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          invert = polarity[0];
          return delay;
        end
      end
    end
    invert = 1'b0;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  int errors = 0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h9e37_79b9 ^ (32'h0101_0101 * (k + 1));
    end

    // Inputs change and outputs are sampled at the falling edge.
    for (int n = 0; n < SHIFTS; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][n] = scan_out[k];
        lfsr[k]    = lfsr_next(lfsr[k]);
        sent[k][n] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------
    // The bit driven before edge n leaves a chain of length L at the sample
    // before edge n + L, inverted once for each inverting stage.
    for (int k = 0; k < CHAINS; k++) begin
      automatic int length      = CHAIN_LENGTH[k];
      automatic int wrong       = 0;
      automatic int first_wrong = -1;
      for (int n = SHIFTS - WINDOW; n < SHIFTS; n++) begin
        if (seen[k][n] !== (sent[k][n - length] ^ CHAIN_INVERT[k])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = n;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %2d: %4d flops, %0d bits shifted through", k, length, WINDOW);
      end else begin
        automatic bit invert;
        automatic int delay = measured_delay(k, invert);
        errors++;
        if (delay < 0) begin
          $error("chain %0d: %0d of %0d bits wrong, first at shift %0d (seen %b); the output follows the input at no delay",
                 k, wrong, WINDOW, first_wrong, seen[k][first_wrong]);
        end else begin
          $error("chain %0d: %0d of %0d bits wrong; the output follows the input after %0d shifts%s, the netlist has %0d flops",
                 k, wrong, WINDOW, delay, invert ? " inverted" : "", length);
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
