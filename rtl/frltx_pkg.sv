// =============================================================================
// frltx_pkg.sv - shared constants of the FRL source
// =============================================================================

package frltx_pkg;

  // Product: derivative LP keeps eight characters in a pattern word
`ifdef FRLTX_LP
  localparam bit LONG_PATTERNS_DEFAULT = 1'b1;
`else
  localparam bit LONG_PATTERNS_DEFAULT = 1'b0;
`endif

  // Character block format
  localparam int BLOCK_CHARS    = 510;
  localparam int MESSAGE_CHARS  = 502;
  localparam int PARITY_CHARS   = 8;
  localparam int BLOCKS_PER_SB  = 4;
  localparam int BUFFER_WORDS   = 251;
  localparam int LANE_COUNT     = 4;

  // Super-block markers (control characters)
  localparam logic [15:0] MARKER_SM  = 16'h3C5A;
  localparam logic [15:0] MARKER_SRM = 16'hC3A5;
  localparam int          SRM_EVERY  = 8;

  // 16b/18b headers
  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;

  // Scrambler seeds by lane
  localparam logic [15:0] SCRAMBLER_SEED [LANE_COUNT] = '{16'hFFFF, 16'hFFFE, 16'hFFFD, 16'hFFFC};

  // Reed-Solomon generator, x^4 + g1 x^3 + g2 x^2 + g3 x + g4, over 0x11D
  localparam logic [7:0] RS_G1 = 8'h0F;
  localparam logic [7:0] RS_G2 = 8'h36;
  localparam logic [7:0] RS_G3 = 8'h78;
  localparam logic [7:0] RS_G4 = 8'h40;

  // Uncorrectable pattern, (x+1)(x+a)(x+a^2), coefficient of x^3 first
  localparam logic [7:0] UNCORR_E0 = 8'h01;
  localparam logic [7:0] UNCORR_E1 = 8'h07;
  localparam logic [7:0] UNCORR_E2 = 8'h0E;
  localparam logic [7:0] UNCORR_E3 = 8'h08;

  // Segment kinds
  localparam logic [1:0] SEG_PATTERN  = 2'd0;
  localparam logic [1:0] SEG_PACKET   = 2'd1;
  localparam logic [1:0] SEG_GAP      = 2'd2;
  localparam logic [1:0] SEG_TRAINING = 2'd3;

  // Rule kinds
  localparam logic [2:0] KIND_DATA       = 3'd1;
  localparam logic [2:0] KIND_MARKER     = 3'd2;
  localparam logic [2:0] KIND_TRAINING   = 3'd3;
  localparam logic [2:0] KIND_FEC_CORR   = 3'd4;
  localparam logic [2:0] KIND_FEC_UNCORR = 3'd5;

  // Table loader header codes
  localparam logic [1:0] TABLE_PATTERN  = 2'd0;
  localparam logic [1:0] TABLE_PACKET   = 2'd1;
  localparam logic [1:0] TABLE_SEQUENCE = 2'd2;

  // FIFO thresholds
  localparam int FIFO_DEPTH       = 16;
  localparam int FIFO_ALMOST_FULL = 12;
  localparam int FIFO_START_LEVEL = 8;

  // Register map
  localparam logic [13:0] ADDR_ID            = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG        = 14'h0001;
  localparam logic [13:0] ADDR_CONTROL       = 14'h0002;
  localparam logic [13:0] ADDR_COMMAND       = 14'h0003;
  localparam logic [13:0] ADDR_STATUS        = 14'h0004;
  localparam logic [13:0] ADDR_SUPERBLOCK    = 14'h0005;
  localparam logic [13:0] ADDR_ACTIVE_CYCLES = 14'h0006;
  localparam logic [13:0] ADDR_HELD_CYCLES   = 14'h0007;
  localparam logic [13:0] ADDR_LANE_CHARS    = 14'h0008;
  localparam logic [13:0] ADDR_LOG_STATUS    = 14'h000C;
  localparam logic [13:0] ADDR_LOG_DROPPED   = 14'h000D;
  localparam logic [13:0] ADDR_RULE_BASE     = 14'h0800;
  localparam logic [13:0] ADDR_LOG_BASE      = 14'h1000;
  localparam logic [31:0] ID_VALUE           = 32'h46524C54;

endpackage
