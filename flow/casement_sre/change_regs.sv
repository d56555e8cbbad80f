// ============================================================================
// change_regs.sv : register part of the logic added by the CTRL change
// ============================================================================

// The release 1.2 read data is 0 at both new addresses, so the new values
// are ORed into the next state of the read data register.
module casement_sre_change_regs
  import sre_pkg::*;
#(
  parameter int NUM_BANKS = 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [13:0]          access_addr,
  input  logic [1:0]           access_wdata,
  input  logic [31:0]          rdata_next,
  output logic [31:0]          rdata_next_changed,
  input  logic [NUM_BANKS-1:0] sack_suppressed,
  output logic                 suppress_dup,
  output logic                 suppress_late
);

  logic        write;
  logic        read;
  logic [1:0]  ctrl_value;
  logic [31:0] sack_suppressed_count;
  logic [31:0] read_value;

  assign write = access_valid & access_write;
  assign read  = access_valid & ~access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_value <= '0;
    end else if (write & (access_addr == REG_CTRL)) begin
      ctrl_value <= access_wdata;
    end
  end

  assign suppress_dup  = ctrl_value[0];
  assign suppress_late = ctrl_value[1];

  sre_event_counter #(.N(NUM_BANKS)) u_sack_suppressed (
    .clk         (clk),
    .rst         (rst),
    .event_pulse (sack_suppressed),
    .clear       (write & (access_addr == REG_SACK_SUPPRESSED)),
    .value       (sack_suppressed_count)
  );

  always_comb begin
    case (access_addr)
      REG_CTRL:            read_value = 32'(ctrl_value);
      REG_SACK_SUPPRESSED: read_value = sack_suppressed_count;
      default:             read_value = '0;
    endcase
  end

  assign rdata_next_changed = rdata_next | (read ? read_value : '0);

endmodule
