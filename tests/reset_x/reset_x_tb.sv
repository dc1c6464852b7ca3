// =============================================================================
// reset_x_tb.sv - four-state reset bench of frltx
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  localparam realtime RESET_LENGTH  = 120.0;
  localparam realtime SETTLE_TIME   = 600.0;
  localparam realtime GATE_WINDOW   = 20.0;
  localparam realtime SAMPLE_PERIOD = 0.1;

  localparam realtime CORE_HALF = 0.370;
  localparam realtime BUS_HALF  = 0.417;
  localparam realtime REG_HALF  = 5.0;
  localparam realtime SCAN_HALF = 2.5;

  // phy_clk runs from 75 to 300 MHz. The slowest sets the reset length, so
  // it is the default.
  realtime phy_half;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic dma_clk  = 1'b0;
  logic phy_clk  = 1'b0;
  logic bus_clk  = 1'b0;
  logic reg_clk  = 1'b0;
  logic scan_clk = 1'b0;

  logic core_rst_n = 1'b0;
  logic dma_rst_n  = 1'b0;
  logic phy_rst_n  = 1'b0;
  logic bus_rst_n  = 1'b0;
  logic reg_rst_n  = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(BUS_HALF)  bus_clk  = ~bus_clk;
  always #(REG_HALF)  reg_clk  = ~reg_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // dma_clk rises with every second rising edge of core_clk.
  initial begin
    #(CORE_HALF);
    forever #(2 * CORE_HALF) dma_clk = ~dma_clk;
  end

  initial begin
    phy_half = 6.667;
    if ($value$plusargs("phy_half=%f", phy_half)) begin
      $display("phy_clk half period %0.3f ns", phy_half);
    end
    forever #(phy_half) phy_clk = ~phy_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic [15:0] scan_out;
  logic        axis_tready;
  logic        csr_ack;
  logic [3:0]  phy_tx_valid;

  frltx dut (
    .core_clk     (core_clk),
    .dma_clk      (dma_clk),
    .phy_clk      (phy_clk),
    .bus_clk      (bus_clk),
    .reg_clk      (reg_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .dma_rst_n    (dma_rst_n),
    .phy_rst_n    (phy_rst_n),
    .bus_rst_n    (bus_rst_n),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .axis_tdata   (128'h0),
    .axis_tvalid  (1'b0),
    .axis_tlast   (1'b0),
    .axis_tready  (axis_tready),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (14'h0000),
    .csr_wdata    (32'h0),
    .csr_ack      (csr_ack),
    .csr_rdata    (),
    .phy_tx_data  (),
    .phy_tx_valid (phy_tx_valid),
    .cap_in_data  (512'h0),
    .cap_in_ecc   (64'h0),
    .cap_out_data (),
    .cap_out_ecc  ()
  );

  // ---------------------------------------------------------------------------
  // Sequence and control outputs
  // ---------------------------------------------------------------------------

  logic reset_window = 1'b0;
  logic final_window = 1'b0;
  event report;
  int   unknown_count = 0;

  task automatic check_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown_count < 20) begin
        $error("%s is %b at %0.1f ns", name, value, $realtime);
      end
      unknown_count++;
    end
  endtask

  initial begin
    #(RESET_LENGTH - GATE_WINDOW);
    reset_window = 1'b1;
    #(GATE_WINDOW);
    reset_window = 1'b0;
    {core_rst_n, dma_rst_n, phy_rst_n, bus_rst_n, reg_rst_n} = '1;

    while ($realtime < RESET_LENGTH + SETTLE_TIME) begin
      check_known("axis_tready", {15'h0, axis_tready});
      check_known("csr_ack", {15'h0, csr_ack});
      check_known("phy_tx_valid", {12'h0, phy_tx_valid});
      check_known("scan_out", scan_out);
      if ($realtime >= RESET_LENGTH + SETTLE_TIME - GATE_WINDOW) begin
        final_window = 1'b1;
      end
      #(SAMPLE_PERIOD);
    end

    -> report;
    #1;
    $display("CONTROL OUTPUTS unknown samples %0d", unknown_count);
    $finish;
  end

endmodule

// =============================================================================
// Clock gate probe
// =============================================================================

// The check binds it into every ICG master that the run compiles. A gate
// must pass the clock in the last part of the reset, so that the registers
// behind it are cleared, and must not pass an unknown level from then on.
module reset_x_gate_probe (
  input logic enable,
  input logic latch,
  input logic gated
);

  int reset_pulses = 0;
  int final_pulses = 0;
  int unknown      = 0;
  logic watching   = 1'b0;

  always @(posedge reset_x_tb.reset_window) begin
    watching = 1'b1;
  end

  always @(gated) begin
    if (watching && $isunknown(gated)) begin
      unknown++;
    end
    if (gated === 1'b1 && reset_x_tb.reset_window) begin
      reset_pulses++;
    end
    if (gated === 1'b1 && reset_x_tb.final_window) begin
      final_pulses++;
    end
  end

  always @(reset_x_tb.report) begin
    $display("GATE %m enable %b latch %b reset_pulses %0d final_pulses %0d unknown %0d",
             enable, latch, reset_pulses, final_pulses, unknown);
  end

endmodule

// =============================================================================
// Clock gate census
// =============================================================================

// Bound into the RTL's clock gate wrapper, so that the check can hold the
// number of probed gates to the number of gates in the design.
module reset_x_gate_census;

  always @(reset_x_tb.report) begin
    $display("CLOCK_GATE %m");
  end

endmodule
