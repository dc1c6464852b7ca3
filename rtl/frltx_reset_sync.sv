// =============================================================================
// frltx_reset_sync.sv - reset synchronizer with clocked assertion
// =============================================================================

module frltx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  // Synchronizer stages
  // These two flops are the only asynchronous ones in the block and stay off
  // the scan chains.
  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  // Plain stages
  // The asynchronous assertion is retimed here, so the reset that leaves this
  // module both asserts and releases on a clock edge.
  logic reset_third;
  logic reset_fourth;

  always_ff @(posedge clk) begin
    reset_third  <= ~release_second;
    reset_fourth <= reset_third;
  end

  assign rst_out = reset_fourth & ~test_mode;

endmodule
