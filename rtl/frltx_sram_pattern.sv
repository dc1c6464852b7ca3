// =============================================================================
// frltx_sram_pattern.sv - pattern table wrapper of either product
// =============================================================================

module frltx_sram_pattern #(
  parameter bit LONG_PATTERNS = 1'b0,
  parameter int WIDTH         = LONG_PATTERNS ? 128 : 64
) (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  // Gated by ce for the macro's clock energy, as in frltx_sram_256x64
  logic macro_clk;

  frltx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .rst         (1'b0),
    .gclk        (macro_clk)
  );

  // Derivative LP holds eight characters a word
  if (LONG_PATTERNS) begin : g_macro
    fakeram_256x128 u_macro (
      .clk     (macro_clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end else begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (macro_clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (rdata)
    );
  end

endmodule
