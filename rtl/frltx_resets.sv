// =============================================================================
// frltx_resets.sv - synchronized resets of every clock domain
// =============================================================================

module frltx_resets (
  input  logic core_clk,
  input  logic dma_clk,
  input  logic phy_clk,
  input  logic bus_clk,
  input  logic reg_clk,
  input  logic core_rst_n,
  input  logic dma_rst_n,
  input  logic phy_rst_n,
  input  logic bus_rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic dma_rst,
  output logic bus_rst,
  output logic loader_core_rst,
  output logic loader_dma_rst,
  output logic fifo_core_rst,
  output logic fifo_phy_rst,
  output logic csr_core_rst,
  output logic csr_reg_rst
);

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  frltx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  frltx_reset_sync u_dma_reset (
    .clk       (dma_clk),
    .rst_n_in  (dma_rst_n),
    .test_mode (test_mode),
    .rst_out   (dma_rst)
  );

  frltx_reset_sync u_bus_reset (
    .clk       (bus_clk),
    .rst_n_in  (bus_rst_n),
    .test_mode (test_mode),
    .rst_out   (bus_rst)
  );

  // ---------------------------------------------------------------------------
  // Crossed resets
  // ---------------------------------------------------------------------------

  // Each side of a crossing is held while either raw reset is low. The AND of
  // two raw resets feeds only the asynchronous input of a synchronizer.
  logic loader_rst_n;
  logic fifo_rst_n;
  logic csr_rst_n;

  assign loader_rst_n = core_rst_n & dma_rst_n;
  assign fifo_rst_n   = core_rst_n & phy_rst_n;
  assign csr_rst_n    = core_rst_n & reg_rst_n;

  frltx_reset_sync u_loader_core_reset (
    .clk       (core_clk),
    .rst_n_in  (loader_rst_n),
    .test_mode (test_mode),
    .rst_out   (loader_core_rst)
  );

  frltx_reset_sync u_loader_dma_reset (
    .clk       (dma_clk),
    .rst_n_in  (loader_rst_n),
    .test_mode (test_mode),
    .rst_out   (loader_dma_rst)
  );

  frltx_reset_sync u_fifo_core_reset (
    .clk       (core_clk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out   (fifo_core_rst)
  );

  frltx_reset_sync u_fifo_phy_reset (
    .clk       (phy_clk),
    .rst_n_in  (fifo_rst_n),
    .test_mode (test_mode),
    .rst_out   (fifo_phy_rst)
  );

  frltx_reset_sync u_csr_core_reset (
    .clk       (core_clk),
    .rst_n_in  (csr_rst_n),
    .test_mode (test_mode),
    .rst_out   (csr_core_rst)
  );

  frltx_reset_sync u_csr_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (csr_rst_n),
    .test_mode (test_mode),
    .rst_out   (csr_reg_rst)
  );

endmodule
