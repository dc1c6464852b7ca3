// =============================================================================
// frltx_gearbox.sv - 18-bit codes into 40-bit PHY words
// =============================================================================

module frltx_gearbox (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [17:0] in_code,
  output logic        out_valid,
  output logic [39:0] out_word
);

  // Fill level is counted in bit pairs (0 to 19), since every code and
  // every word is an even number of bits.
  logic [4:0]  fill_q;
  logic [37:0] pending_q;
  logic [55:0] merged;
  logic        spill;

  assign merged = {18'd0, pending_q} | (56'(in_code) << {fill_q, 1'b0});
  assign spill  = fill_q >= 5'd11;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q    <= 5'd0;
      pending_q <= '0;
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= in_valid & spill;
      if (in_valid && spill) begin
        pending_q <= {22'd0, merged[55:40]};
        fill_q    <= fill_q - 5'd11;
      end else if (in_valid) begin
        pending_q <= merged[37:0];
        fill_q    <= fill_q + 5'd9;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid && spill) begin
      out_word <= merged[39:0];
    end
  end

endmodule
