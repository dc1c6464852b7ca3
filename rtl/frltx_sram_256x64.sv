// =============================================================================
// frltx_sram_256x64.sv - single-port SRAM wrapper, fakeram_256x64
// =============================================================================

module frltx_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro takes its clock energy on every edge, whatever ce_in, so the
  // clock is gated by ce. ce_in stays connected, and the macro holds rd_out
  // behind a closed gate as it does with ce low.
  logic macro_clk;

  frltx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .rst         (1'b0),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
