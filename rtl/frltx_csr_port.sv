// =============================================================================
// frltx_csr_port.sv - register port handshake into core_clk
// =============================================================================

module frltx_csr_port (
  // Register side
  input  logic        reg_clk,
  input  logic        csr_reg_rst,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [13:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Core side
  input  logic        core_clk,
  input  logic        csr_core_rst,
  output logic        req_valid,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata
);

  // ---------------------------------------------------------------------------
  // Register side
  // ---------------------------------------------------------------------------

  // request_level and response_level form a four-phase handshake of their own.
  // Both return to 0 before csr_ack falls, so a reset on either side can never
  // be taken for an acknowledge.
  logic        response_level;
  logic        request_level;
  logic        request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_seen;
  logic [31:0] response_hold;

  always_ff @(posedge reg_clk) begin
    if (csr_reg_rst) begin
      request_level <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      csr_ack       <= 1'b0;
      csr_rdata     <= '0;
    end else begin
      if (csr_req && !csr_ack && !request_level && !response_seen) begin
        request_level <= 1'b1;
        request_write <= csr_write;
        request_addr  <= csr_addr;
        request_wdata <= csr_wdata;
      end

      if (request_level && response_seen && !csr_ack) begin
        csr_ack <= 1'b1;
        if (request_write) begin
          csr_rdata <= '0;
        end else begin
          csr_rdata <= response_hold;
        end
      end

      if (csr_ack && !csr_req) begin
        request_level <= 1'b0;
      end

      if (csr_ack && !request_level && !response_seen) begin
        csr_ack <= 1'b0;
      end
    end
  end

  frltx_sync #(.WIDTH(1)) u_response_sync (
    .clk (reg_clk),
    .rst (csr_reg_rst),
    .d   (response_level),
    .q   (response_seen)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // The request fields are stable from before request_level rises until the
  // response has returned, so they are sampled here without synchronizers.
  logic request_seen;
  logic request_busy;

  frltx_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .rst (csr_core_rst),
    .d   (request_level),
    .q   (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (csr_core_rst) begin
      request_busy   <= 1'b0;
      response_level <= 1'b0;
      req_valid      <= 1'b0;
      req_write      <= 1'b0;
      req_addr       <= '0;
      req_wdata      <= '0;
    end else begin
      req_valid <= 1'b0;

      if (request_seen && !request_busy && !response_level) begin
        request_busy <= 1'b1;
        req_valid    <= 1'b1;
        req_write    <= request_write;
        req_addr     <= request_addr;
        req_wdata    <= request_wdata;
      end

      if (rsp_valid && request_busy) begin
        request_busy   <= 1'b0;
        response_level <= 1'b1;
      end

      if (!request_seen && response_level) begin
        response_level <= 1'b0;
      end
    end
  end

  // The read data has no reset. The reg side is reset through its own
  // synchronizer some reg_clk cycles after this side, and until then it can
  // still take a response that response_level raised before the reset, so the
  // data of that response must stay until the next one.
  always_ff @(posedge core_clk) begin
    if (!csr_core_rst && rsp_valid && request_busy) begin
      response_hold <= rsp_rdata;
    end
  end

endmodule
