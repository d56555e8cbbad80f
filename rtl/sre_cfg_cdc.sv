// ============================================================================
// sre_cfg_cdc.sv : four-phase register crossing from clk_cfg to clk_core
// ============================================================================

module sre_cfg_cdc (
  // Register port side
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        core_enable,
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ---------------------------------------------------------------------------
  // Register port side
  // ---------------------------------------------------------------------------
  logic        port_req;
  logic        hold_we;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        request;
  logic        ack_sync;
  logic        core_ack;
  logic [31:0] core_rdata;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      port_req <= 1'b0;
    end else begin
      port_req <= cfg_req;
    end
  end

  // The fields follow the port until the request is forwarded, and then stay
  // put for the core side to sample.
  always_ff @(posedge clk_cfg) begin
    if (~request) begin
      hold_we    <= cfg_we;
      hold_addr  <= cfg_addr[15:2];
      hold_wdata <= cfg_wdata;
    end
  end

  sre_sync #(
    .STAGES (2)
  ) u_ack_sync (
    .clk (clk_cfg),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // A new request waits for the previous acknowledge to fall.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      request <= 1'b0;
    end else if (request) begin
      request <= port_req;
    end else begin
      request <= port_req & ~cfg_ack & ~ack_sync;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else if (~cfg_ack & request & ack_sync) begin
      cfg_ack   <= 1'b1;
      cfg_rdata <= core_rdata;
    end else if (cfg_ack & ~ack_sync) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  logic request_sync;
  logic busy;
  logic dropped;
  logic start;

  sre_sync #(
    .STAGES (2)
  ) u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  assign start = request_sync & ~core_ack & ~busy & core_enable;

  // A request that falls during an access is finished without an
  // acknowledge, so the next request is always carried out on its own.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      busy    <= 1'b0;
      dropped <= 1'b0;
    end else if (start) begin
      busy    <= 1'b1;
      dropped <= 1'b0;
    end else if (busy & access_done) begin
      busy    <= 1'b0;
      dropped <= 1'b0;
    end else if (busy & ~request_sync) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      access_write <= hold_we;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // The acknowledge and its read data have no core reset. They stay until
  // the request falls, so a core reset after the access cannot cut the
  // handshake short.
  always_ff @(posedge clk_core) begin
    if (~request_sync) begin
      core_ack <= 1'b0;
    end else if (busy & access_done & ~dropped) begin
      core_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_sync & busy & access_done & ~dropped) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
