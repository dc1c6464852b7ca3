// =============================================================================
// frltx_encoder_16b18b.sv - 16b/18b character code
// =============================================================================

module frltx_encoder_16b18b
  import frltx_pkg::*;
(
  input  logic        control,
  input  logic [15:0] value,
  output logic [17:0] code
);

  assign code = {control ? HEADER_CONTROL : HEADER_DATA, value};

endmodule
