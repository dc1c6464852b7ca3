// =============================================================================
// frltx_clock_gate.sv - integrated clock gate with reset override
// =============================================================================

module frltx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst,
  output logic gclk
);

  // The reset opens the gate so that every register behind it sees its
  // synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
