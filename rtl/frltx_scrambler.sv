// =============================================================================
// frltx_scrambler.sv - lane LFSR scrambler key
// =============================================================================

module frltx_scrambler #(
  parameter logic [15:0] SEED = 16'hFFFF
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        step,
  input  logic        reload,
  output logic [15:0] key
);

  // Sixteen steps of x^16 + x^5 + x^4 + x^3 + 1, one character
  function automatic logic [15:0] next_state(input logic [15:0] state);
    logic [15:0] bits;
    bits = state;
    for (int i = 0; i < 16; i++) begin
      bits = {bits[14:0], bits[15] ^ bits[4] ^ bits[3] ^ bits[2]};
    end
    return bits;
  endfunction

  localparam logic [15:0] SEED_NEXT = next_state(SEED);

  logic [15:0] state_q;

  assign key = reload ? SEED : state_q;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      state_q <= SEED;
    end else if (step) begin
      state_q <= reload ? SEED_NEXT : next_state(state_q);
    end
  end

endmodule
