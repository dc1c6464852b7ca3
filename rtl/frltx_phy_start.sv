// =============================================================================
// frltx_phy_start.sv - shared start flag of the PHY FIFO read sides
// =============================================================================

module frltx_phy_start (
  input  logic       core_clk,
  input  logic       fifo_core_rst,
  input  logic       phy_clk,
  input  logic       fifo_phy_rst,
  input  logic [3:0] lane_active,
  input  logic [3:0] start_ready,
  input  logic [3:0] empty,
  input  logic       pipe_run,
  output logic       start,
  output logic       started
);

  logic pipe_run_q;
  logic all_ready;
  logic all_empty;

  assign all_ready = &(start_ready | ~lane_active);
  assign all_empty = &empty;

  always_ff @(posedge core_clk) begin
    if (fifo_core_rst) begin
      pipe_run_q <= 1'b0;
      started    <= 1'b0;
    end else begin
      pipe_run_q <= pipe_run;
      if (!pipe_run_q && all_empty) begin
        started <= 1'b0;
      end else if (all_ready) begin
        started <= 1'b1;
      end
    end
  end

  frltx_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk (phy_clk),
    .rst (fifo_phy_rst),
    .d   (started),
    .q   (start)
  );

endmodule
