// =============================================================================
// frltx_lane_assembler.sv - character build and write pass of one lane
// =============================================================================

module frltx_lane_assembler
  import frltx_pkg::*;
#(
  parameter int LANE          = 0,
  parameter bit LONG_PATTERNS = 1'b0,
  parameter int PATTERN_BITS  = LONG_PATTERNS ? 128 : 64
) (
  input  logic        clk,
  input  logic        rst,

  // Lockstep
  input  logic        pipe_run,
  input  logic        hold_req,

  // Command from the sequencer
  input  logic        command_valid,
  input  logic        command_marker,
  input  logic [1:0]  command_kind,
  input  logic [15:0] command_value,
  input  logic [8:0]  command_position,
  input  logic        command_buffer,

  // Pattern table
  output logic        pat_ce,
  output logic        pat_we,
  output logic [7:0]  pat_addr,
  output logic [PATTERN_BITS-1:0] pat_wdata,
  input  logic [PATTERN_BITS-1:0] pat_rdata,

  // Packet table
  output logic        pkt_ce,
  output logic        pkt_we,
  output logic [7:0]  pkt_addr,
  output logic [31:0] pkt_wdata,
  input  logic [31:0] pkt_rdata,

  // Table writes from the loader
  input  logic        tbl_wr_req,
  input  logic        tbl_wr_table,
  input  logic [7:0]  tbl_wr_addr,
  input  logic [PATTERN_BITS-1:0] tbl_wr_data,
  output logic        tbl_wr_ack,

  // Re-encode buffer write
  output logic        buf_wr_en,
  output logic        buf_wr_sel,
  output logic [7:0]  buf_wr_addr,
  output logic [33:0] buf_wr_data,
  output logic        buf_block_done
);

  // Character index within a pattern word
  localparam int CHAR_BITS = LONG_PATTERNS ? 3 : 2;

  // ===========================================================================
  // Lockstep
  // ===========================================================================

  logic pipe_run_q;
  logic hold_q;
  logic advance;

  always_ff @(posedge clk) begin
    pipe_run_q <= pipe_run;
    hold_q     <= hold_req;
  end

  assign advance = pipe_run_q & ~hold_q;

  // ===========================================================================
  // Stages S0 to S2
  // ===========================================================================

  // S0 issues the table read, the word lands in a capture register one
  // cycle later, and S2 selects the character from it.
  logic        s0_valid;
  logic        s0_marker;
  logic [1:0]  s0_kind;
  logic [15:0] s0_value;
  logic [8:0]  s0_position;
  logic        s0_buffer;

  logic        s1_valid;
  logic        s1_marker;
  logic [1:0]  s1_kind;
  logic [15:0] s1_value;
  logic [8:0]  s1_position;
  logic        s1_buffer;
  logic        s1_slot;

  logic        s2_valid;
  logic        s2_marker;
  logic [1:0]  s2_kind;
  logic [15:0] s2_value;
  logic [8:0]  s2_position;
  logic        s2_buffer;
  logic        s2_slot;

  logic        s0_pattern;
  logic        s0_packet;
  logic        pattern_read;
  logic        packet_read;
  logic        pattern_slot;
  logic        packet_slot;
  logic        s0_slot;

  assign s0_pattern   = s0_valid & ~s0_marker & (s0_kind == SEG_PATTERN);
  assign s0_packet    = s0_valid & ~s0_marker & (s0_kind == SEG_PACKET);
  assign pattern_read = advance & s0_pattern & (s0_value[8 +: CHAR_BITS] == '0);
  assign packet_read  = advance & s0_packet & ~s0_value[8];

  // A read takes the other capture register; later characters of the same
  // word use the register of the latest read of their table
  always_comb begin
    s0_slot = 1'b0;
    if (s0_pattern) begin
      s0_slot = pattern_slot ^ (s0_value[8 +: CHAR_BITS] == '0);
    end else if (s0_packet) begin
      s0_slot = packet_slot ^ ~s0_value[8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid     <= 1'b0;
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      pattern_slot <= 1'b0;
      packet_slot  <= 1'b0;
    end else if (advance) begin
      s0_valid <= command_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;

      if (pattern_read) begin
        pattern_slot <= ~pattern_slot;
      end

      if (packet_read) begin
        packet_slot <= ~packet_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s0_marker   <= command_marker;
      s0_kind     <= command_kind;
      s0_value    <= command_value;
      s0_position <= command_position;
      s0_buffer   <= command_buffer;

      s1_marker   <= s0_marker;
      s1_kind     <= s0_kind;
      s1_value    <= s0_value;
      s1_position <= s0_position;
      s1_buffer   <= s0_buffer;
      s1_slot     <= s0_slot;

      s2_marker   <= s1_marker;
      s2_kind     <= s1_kind;
      s2_value    <= s1_value;
      s2_position <= s1_position;
      s2_buffer   <= s1_buffer;
      s2_slot     <= s1_slot;
    end
  end

  // ===========================================================================
  // Table ports
  // ===========================================================================

  logic granted_q;
  logic pattern_grant;
  logic packet_grant;

  // A granted request is still raised in the next cycle, because the loader
  // sees the acknowledge through a register, so that cycle is skipped.
  assign pattern_grant = tbl_wr_req & ~granted_q & ~tbl_wr_table & ~pattern_read;
  assign packet_grant  = tbl_wr_req & ~granted_q &  tbl_wr_table & ~packet_read;
  assign tbl_wr_ack    = pattern_grant | packet_grant;

  assign pat_ce    = pattern_read | pattern_grant;
  assign pat_we    = pattern_grant;
  assign pat_addr  = pattern_grant ? tbl_wr_addr : s0_value[7:0];
  assign pat_wdata = tbl_wr_data;

  assign pkt_ce    = packet_read | packet_grant;
  assign pkt_we    = packet_grant;
  assign pkt_addr  = packet_grant ? tbl_wr_addr : s0_value[7:0];
  assign pkt_wdata = tbl_wr_data[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= tbl_wr_ack;
    end
  end

  // ===========================================================================
  // Read data capture
  // ===========================================================================

  // Two registers per table, used in turn, hold a word until its last
  // character has left S2 even when hold stretches the stages.
  logic        pattern_read_q;
  logic        packet_read_q;
  logic        pattern_slot_q;
  logic        packet_slot_q;
  logic [PATTERN_BITS-1:0] pattern_word [2];
  logic [31:0] packet_word [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern_read_q <= 1'b0;
      packet_read_q  <= 1'b0;
    end else begin
      pattern_read_q <= pattern_read;
      packet_read_q  <= packet_read;
    end
  end

  always_ff @(posedge clk) begin
    pattern_slot_q <= ~pattern_slot;
    packet_slot_q  <= ~packet_slot;
  end

  always_ff @(posedge clk) begin
    if (pattern_read_q & ~pattern_slot_q) pattern_word[0] <= pat_rdata;
    if (pattern_read_q &  pattern_slot_q) pattern_word[1] <= pat_rdata;
    if (packet_read_q & ~packet_slot_q)   packet_word[0]  <= pkt_rdata;
    if (packet_read_q &  packet_slot_q)   packet_word[1]  <= pkt_rdata;
  end

  // ===========================================================================
  // Character build
  // ===========================================================================

  logic [15:0] character_value;
  logic        character_control;
  logic [15:0] training_value;
  logic [PATTERN_BITS-1:0] pattern_selected;
  logic [31:0] packet_selected;

  assign pattern_selected = pattern_word[s2_slot];
  assign packet_selected  = packet_word[s2_slot];

  always_comb begin
    case (s2_value[15:14])
      2'd0:    training_value = 16'hFFFF;
      2'd1:    training_value = 16'h0000;
      2'd2:    training_value = 16'hAAAA;
      default: training_value = {2'(LANE), s2_value[13:0]};
    endcase
  end

  always_comb begin
    character_control = s2_marker | (s2_kind == SEG_TRAINING);

    case (s2_kind)
      SEG_PATTERN: character_value = pattern_selected[16 * s2_value[8 +: CHAR_BITS] +: 16];
      SEG_PACKET:  character_value = packet_selected[16 * s2_value[8] +: 16];
      SEG_GAP:     character_value = s2_value;
      default:     character_value = training_value;
    endcase

    if (s2_marker) begin
      character_value = s2_value;
    end
  end

  // ===========================================================================
  // Buffer write
  // ===========================================================================

  logic [16:0] even_character;
  logic        write_now;

  assign write_now = advance & s2_valid & s2_position[0];

  always_ff @(posedge clk) begin
    if (advance & s2_valid & ~s2_position[0]) begin
      even_character <= {character_control, character_value};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_wr_en      <= 1'b0;
      buf_block_done <= 1'b0;
    end else begin
      buf_wr_en      <= write_now;
      buf_block_done <= write_now & (s2_position == 9'(MESSAGE_CHARS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      buf_wr_sel  <= s2_buffer;
      buf_wr_addr <= s2_position[8:1];
      buf_wr_data <= {character_control, character_value, even_character};
    end
  end

endmodule
