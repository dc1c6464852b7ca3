// =============================================================================
// frltx_rs_encoder.sv - four interleaved RS(255,251) parity encoders
// =============================================================================

module frltx_rs_encoder
  import frltx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        first,
  input  logic        message,
  input  logic        odd,
  input  logic [15:0] data,
  input  logic [1:0]  parity_byte,
  input  logic        error_enable,
  input  logic [7:0]  error_value,
  input  logic [3:0]  error_codewords,
  output logic [15:0] parity
);

  // Multiplication in GF(2^8) modulo 0x11D
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // ---------------------------------------------------------------------------
  // Remainder registers, [codeword][k], k = 0 is the x^3 coefficient
  // ---------------------------------------------------------------------------

  logic [3:0][3:0][7:0] remainder_q;
  logic [3:0][3:0][7:0] remainder_next;

  always_comb begin
    for (int cw = 0; cw < 4; cw++) begin
      logic [3:0][7:0] current;
      logic [7:0]      in_byte;
      logic [7:0]      feedback;

      current  = first ? '0 : remainder_q[cw];
      in_byte  = cw[0] ? data[7:0] : data[15:8];

      // Parity positions shift the remainder out with zero feedback
      feedback = message ? (in_byte ^ current[0]) : 8'h00;

      remainder_next[cw][0] = current[1] ^ gf_multiply(feedback, RS_G1);
      remainder_next[cw][1] = current[2] ^ gf_multiply(feedback, RS_G2);
      remainder_next[cw][2] = current[3] ^ gf_multiply(feedback, RS_G3);
      remainder_next[cw][3] = gf_multiply(feedback, RS_G4);
    end
  end

  // Only the pair that owns this position steps; the first character of a
  // block clears the other pair as well.
  always_ff @(posedge clk) begin
    if (rst) begin
      remainder_q <= '0;
    end else if (enable) begin
      for (int cw = 0; cw < 4; cw++) begin
        if (cw[1] == odd) begin
          remainder_q[cw] <= remainder_next[cw];
        end else if (first) begin
          remainder_q[cw] <= '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Parity output and uncorrectable pattern
  // ---------------------------------------------------------------------------

  logic [7:0] error_byte;
  logic [7:0] parity_high;
  logic [7:0] parity_low;

  always_comb begin
    case (parity_byte)
      2'd0:    error_byte = gf_multiply(error_value, UNCORR_E0);
      2'd1:    error_byte = gf_multiply(error_value, UNCORR_E1);
      2'd2:    error_byte = gf_multiply(error_value, UNCORR_E2);
      default: error_byte = gf_multiply(error_value, UNCORR_E3);
    endcase
  end

  assign parity_high = odd ? remainder_q[2][0] : remainder_q[0][0];
  assign parity_low  = odd ? remainder_q[3][0] : remainder_q[1][0];

  always_comb begin
    parity = {parity_high, parity_low};
    if (error_enable && error_codewords[odd ? 2 : 0]) begin
      parity[15:8] = parity_high ^ error_byte;
    end
    if (error_enable && error_codewords[odd ? 3 : 1]) begin
      parity[7:0] = parity_low ^ error_byte;
    end
  end

endmodule
