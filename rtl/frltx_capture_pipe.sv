// =============================================================================
// frltx_capture_pipe.sv - three register ranks of the capture bus
// =============================================================================

module frltx_capture_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic [511:0] cap_in_data,
  input  logic [63:0]  cap_in_ecc,
  output logic [511:0] cap_out_data,
  output logic [63:0]  cap_out_ecc
);

  // The floorplan places each rank by its register name: south at the input
  // pins, middle at mid-height, north at the output pins.
  logic [575:0] rank_south;
  logic [575:0] rank_middle;
  logic [575:0] rank_north;

  always_ff @(posedge clk) begin : u_rank_south
    if (rst) begin
      rank_south <= '0;
    end else begin
      rank_south <= {cap_in_ecc, cap_in_data};
    end
  end

  always_ff @(posedge clk) begin : u_rank_middle
    if (rst) begin
      rank_middle <= '0;
    end else begin
      rank_middle <= rank_south;
    end
  end

  always_ff @(posedge clk) begin : u_rank_north
    if (rst) begin
      rank_north <= '0;
    end else begin
      rank_north <= rank_middle;
    end
  end

  assign cap_out_data = rank_north[511:0];
  assign cap_out_ecc  = rank_north[575:512];

endmodule
