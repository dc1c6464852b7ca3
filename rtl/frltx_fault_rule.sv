// =============================================================================
// frltx_fault_rule.sv - one fault rule: configuration, state, compare
// =============================================================================

module frltx_fault_rule
  import frltx_pkg::KIND_DATA;
  import frltx_pkg::KIND_FEC_UNCORR;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  write_word,
  input  logic [31:0] write_data,
  input  logic        arm,
  input  logic [2:0]  read_word,
  output logic [31:0] read_data,

  input  logic        advance,
  input  logic        position_last,
  input  logic        upcoming_valid,
  input  logic [15:0] upcoming_sb,
  input  logic [1:0]  upcoming_block,
  input  logic [8:0]  upcoming_char,

  output logic [3:0]  lane_hit,
  output logic [2:0]  rule_kind,
  output logic [15:0] rule_mask
);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // configuration words
  logic        enable;
  logic [2:0]  kind;
  logic [3:0]  lane_mask;
  logic [1:0]  block_index;
  logic [8:0]  first_char;
  logic [4:0]  burst;
  logic [15:0] repeat_count;
  logic [15:0] first_sb;
  logic [15:0] period;
  logic [15:0] mask;

  // occurrence state
  logic        armed;
  logic [15:0] next_sb;
  logic [15:0] remaining;
  logic [15:0] next_sb_plus_period;

  // compare results for the position now held by the bank
  logic        position_match;
  logic        position_occurrence;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic clock_enable;

  assign clock_enable = (|write_word) | arm | (armed & position_last);

  frltx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Configuration write
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      enable       <= 1'b0;
      kind         <= 3'd0;
      lane_mask    <= 4'd0;
      block_index  <= 2'd0;
      first_char   <= 9'd0;
      burst        <= 5'd0;
      repeat_count <= 16'd0;
      first_sb     <= 16'd0;
      period       <= 16'd0;
      mask         <= 16'd0;
    end else begin
      if (write_word[0]) begin
        enable      <= write_data[0];
        kind        <= write_data[3:1];
        lane_mask   <= write_data[7:4];
        block_index <= write_data[9:8];
        first_char  <= write_data[24:16];
      end
      if (write_word[1]) begin
        burst        <= write_data[4:0];
        repeat_count <= write_data[31:16];
      end
      if (write_word[2]) begin
        first_sb <= write_data[15:0];
        period   <= write_data[31:16];
      end
      if (write_word[3]) begin
        mask <= write_data[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Occurrence bookkeeping
  // ---------------------------------------------------------------------------

  logic occurrence_end;
  logic final_occurrence;

  assign occurrence_end   = advance & position_last & position_occurrence;
  assign final_occurrence = (period == 16'd0) | ((repeat_count != 16'd0) & (remaining == 16'd1));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      armed     <= 1'b0;
      next_sb   <= 16'd0;
      remaining <= 16'd0;
    end else if (arm) begin
      armed     <= write_word[0] ? write_data[0] : enable;
      next_sb   <= first_sb;
      remaining <= repeat_count;
    end else if (occurrence_end) begin
      if (final_occurrence) begin
        armed <= 1'b0;
      end
      next_sb <= next_sb_plus_period;
      if (repeat_count != 16'd0) begin
        remaining <= remaining - 16'd1;
      end
    end
  end

  // Summed from registers alone, so no write strobe reaches the adder
  assign next_sb_plus_period = next_sb + period;

  // ---------------------------------------------------------------------------
  // Compare, one cycle ahead
  // ---------------------------------------------------------------------------

  // The upcoming position is compared with the configuration and state as
  // they stand after this clock edge, so the registered result always
  // belongs to the position and rule contents of the next cycle.
  logic        armed_after;
  logic [15:0] next_sb_after;
  logic [2:0]  kind_after;
  logic [1:0]  block_after;
  logic [8:0]  first_after;
  logic [4:0]  burst_after;
  logic [4:0]  span_after;

  always_comb begin
    if (arm) begin
      armed_after   = write_word[0] ? write_data[0] : enable;
      next_sb_after = first_sb;
    end else if (occurrence_end) begin
      armed_after   = ~final_occurrence;
      next_sb_after = next_sb_plus_period;
    end else begin
      armed_after   = armed;
      next_sb_after = next_sb;
    end
  end

  assign kind_after  = write_word[0] ? write_data[3:1] : kind;
  assign block_after = write_word[0] ? write_data[9:8] : block_index;
  assign first_after = write_word[0] ? write_data[24:16] : first_char;
  assign burst_after = write_word[1] ? write_data[4:0] : burst;
  assign span_after  = (burst_after == 5'd0) ? 5'd0 : burst_after - 5'd1;

  logic       kind_fires;
  logic       sb_match;
  logic [9:0] offset;
  logic       burst_window;
  logic       parity_window;
  logic       char_match;

  assign kind_fires    = (kind_after >= KIND_DATA) & (kind_after <= KIND_FEC_UNCORR);
  assign sb_match      = armed_after & upcoming_valid & (upcoming_sb == next_sb_after);
  assign offset        = {1'b0, upcoming_char} - {1'b0, first_after};
  assign burst_window  = ~offset[9] & (offset[8:5] == 4'd0) & (offset[4:0] <= span_after);
  assign parity_window = (upcoming_char >= 9'd502);
  assign char_match    = (kind_after == KIND_FEC_UNCORR) ? parity_window : burst_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_match      <= 1'b0;
      position_occurrence <= 1'b0;
    end else begin
      position_match      <= sb_match & kind_fires & (upcoming_block == block_after) & char_match;
      position_occurrence <= sb_match;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign lane_hit  = {4{position_match}} & lane_mask;
  assign rule_kind = kind;
  assign rule_mask = mask;

  always_comb begin
    case (read_word)
      3'd0:    read_data = {7'd0, first_char, 6'd0, block_index, lane_mask, kind, enable};
      3'd1:    read_data = {repeat_count, 11'd0, burst};
      3'd2:    read_data = {period, first_sb};
      3'd3:    read_data = {16'd0, mask};
      3'd4:    read_data = {next_sb, 15'd0, armed};
      3'd5:    read_data = {16'd0, remaining};
      default: read_data = 32'd0;
    endcase
  end

endmodule
