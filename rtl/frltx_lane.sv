// =============================================================================
// frltx_lane.sv - read pass, fault merge and encoding of one lane
// =============================================================================

module frltx_lane
  import frltx_pkg::*;
#(
  parameter int LANE       = 0,
  parameter int RULE_COUNT = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_active,
  input  logic        pipe_run,
  input  logic        hold_req,

  output logic        buf0_ce,
  output logic        buf0_we,
  output logic [7:0]  buf0_addr,
  output logic [33:0] buf0_wdata,
  input  logic [33:0] buf0_rdata,
  output logic        buf1_ce,
  output logic        buf1_we,
  output logic [7:0]  buf1_addr,
  output logic [33:0] buf1_wdata,
  input  logic [33:0] buf1_rdata,

  input  logic        buf_wr_en,
  input  logic        buf_wr_sel,
  input  logic [7:0]  buf_wr_addr,
  input  logic [33:0] buf_wr_data,
  input  logic        buf_block_done,

  input  logic        win_hit,
  input  logic [5:0]  win_index,
  input  logic [2:0]  win_kind,
  input  logic [15:0] win_mask,

  output logic        fifo_wr_en,
  output logic [39:0] fifo_wr_data,
  output logic        char_sent,
  output logic        log_valid,
  output logic [63:0] log_record
);

  localparam logic [8:0] LAST_CHAR     = 9'(BLOCK_CHARS - 1);
  localparam logic [8:0] PARITY_START  = 9'(MESSAGE_CHARS);

  // ---------------------------------------------------------------------------
  // Lane clock gate
  // ---------------------------------------------------------------------------

  // The lane runs only while the sequence runs. The gate stays open for the
  // edge after pipe_run falls, so the local copy sees the stop.
  logic gclk;
  logic lane_enable;
  logic pipe_run_q;

  assign lane_enable = lane_active & (pipe_run | pipe_run_q);

  frltx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Run and hold copies
  // ---------------------------------------------------------------------------

  logic hold_q;
  logic advance;
  logic stream;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pipe_run_q <= 1'b0;
      hold_q     <= 1'b1;
    end else begin
      pipe_run_q <= pipe_run;
      hold_q     <= hold_req;
    end
  end

  // Stages A to C move on advance, stages M onward on stream
  assign advance = pipe_run_q & ~hold_q;
  assign stream  = ~hold_q;

  // ---------------------------------------------------------------------------
  // Stage A: slot counter
  // ---------------------------------------------------------------------------

  // The ahead copy runs one position in front of stage A, so the buffer read
  // for the next position is decoded from registers alone. a_block_q is the
  // read block number (slot block minus one, all ones in slot 0).
  logic [8:0]  ahead_chr_q;
  logic        ahead_buffer_q;
  logic [8:0]  a_chr_q;
  logic [17:0] a_block_q;
  logic        a_valid_q;
  logic        done_seen_q;
  logic        ahead_last;
  logic        a_last;

  assign ahead_last = ahead_chr_q == LAST_CHAR;
  assign a_last     = a_chr_q == LAST_CHAR;

  always_ff @(posedge gclk) begin
    if (rst || !pipe_run_q) begin
      ahead_chr_q    <= 9'd1;
      ahead_buffer_q <= 1'b1;
      a_chr_q        <= 9'd0;
      a_block_q      <= '1;
      a_valid_q      <= 1'b0;
      done_seen_q    <= 1'b0;
    end else begin
      if (advance && a_last) begin
        done_seen_q <= 1'b0;
      end else if (buf_block_done) begin
        done_seen_q <= 1'b1;
      end

      if (advance) begin
        ahead_chr_q <= ahead_last ? 9'd0 : ahead_chr_q + 9'd1;
        a_chr_q     <= ahead_chr_q;
        if (ahead_last) begin
          ahead_buffer_q <= ~ahead_buffer_q;
        end
        if (a_last) begin
          a_block_q <= a_block_q + 18'd1;
          a_valid_q <= done_seen_q | buf_block_done;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Re-encode buffer ports
  // ---------------------------------------------------------------------------

  logic       read_issue;
  logic [7:0] read_address;
  logic       write_buffer0;
  logic       write_buffer1;
  logic       read_buffer0;
  logic       read_buffer1;

  assign read_issue   = advance & ~ahead_chr_q[0] & (ahead_chr_q < PARITY_START);
  assign read_address = ahead_chr_q[8:1];

  assign write_buffer0 = buf_wr_en & ~buf_wr_sel;
  assign write_buffer1 = buf_wr_en & buf_wr_sel;
  assign read_buffer0  = read_issue & ~ahead_buffer_q;
  assign read_buffer1  = read_issue & ahead_buffer_q;

  // The write pass finishes a block before the next slot reads it, so a
  // write and a read never meet on one buffer. The write would win if they did.
  assign buf0_ce    = write_buffer0 | read_buffer0;
  assign buf0_we    = write_buffer0;
  assign buf0_addr  = write_buffer0 ? buf_wr_addr : read_address;
  assign buf0_wdata = buf_wr_data;

  assign buf1_ce    = write_buffer1 | read_buffer1;
  assign buf1_we    = write_buffer1;
  assign buf1_addr  = write_buffer1 ? buf_wr_addr : read_address;
  assign buf1_wdata = buf_wr_data;

  // ---------------------------------------------------------------------------
  // Stage B: character from the buffer
  // ---------------------------------------------------------------------------

  logic [33:0] read_word;
  logic [16:0] read_char;

  assign read_word = a_block_q[0] ? buf1_rdata : buf0_rdata;
  assign read_char = a_chr_q[0] ? read_word[33:17] : read_word[16:0];

  logic [16:0] b_char_q;
  logic        b_valid_q;
  logic        b_first_q;
  logic        b_last_q;
  logic        b_message_q;
  logic        b_marker_q;
  logic        b_odd_q;
  logic [1:0]  b_parity_byte_q;
  logic [17:0] b_block_q;
  logic [1:0]  parity_byte;

  // Parity byte k = (chr - 502) / 2, and 502 is 6 modulo 8
  assign parity_byte = a_chr_q[2:1] + 2'd1;

  always_ff @(posedge gclk) begin
    if (rst || !pipe_run_q) begin
      b_valid_q <= 1'b0;
    end else if (advance) begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      b_char_q        <= read_char;
      b_first_q       <= a_chr_q == 9'd0;
      b_last_q        <= a_last;
      b_message_q     <= a_chr_q < PARITY_START;
      b_marker_q      <= (a_chr_q == 9'd0) && (a_block_q[1:0] == 2'd0);
      b_odd_q         <= a_chr_q[0];
      b_parity_byte_q <= parity_byte;
      b_block_q       <= a_block_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage C: merge with the winning rule
  // ---------------------------------------------------------------------------

  logic [16:0] c_char_q;
  logic        c_valid_q;
  logic        c_first_q;
  logic        c_last_q;
  logic        c_message_q;
  logic        c_marker_q;
  logic        c_odd_q;
  logic [1:0]  c_parity_byte_q;
  logic [17:0] c_block_q;

  always_ff @(posedge gclk) begin
    if (rst || !pipe_run_q) begin
      c_valid_q <= 1'b0;
    end else if (advance) begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      c_char_q        <= b_char_q;
      c_first_q       <= b_first_q;
      c_last_q        <= b_last_q;
      c_message_q     <= b_message_q;
      c_marker_q      <= b_marker_q;
      c_odd_q         <= b_odd_q;
      c_parity_byte_q <= b_parity_byte_q;
      c_block_q       <= b_block_q;
    end
  end

  // Kind and type check
  logic c_control;
  logic rule_hit;
  logic fits_data;
  logic fits_marker;
  logic fits_training;
  logic fits_parity;
  logic pre_apply;
  logic corr_apply;
  logic uncorr_apply;
  logic applied;

  assign c_control     = c_char_q[16];
  assign rule_hit      = c_valid_q & win_hit;
  assign fits_data     = c_message_q & ~c_control;
  assign fits_marker   = c_marker_q;
  assign fits_training = c_message_q & c_control & ~c_marker_q;
  assign fits_parity   = ~c_message_q;

  // Correctable limit per codeword and block
  logic [3:0][1:0] corr_count_q;
  logic [3:0][1:0] corr_count_next;
  logic            high_full;
  logic            low_full;
  logic            high_nonzero;
  logic            low_nonzero;
  logic            corr_fits;

  assign high_full    = ~c_first_q & (c_odd_q ? corr_count_q[2][1] : corr_count_q[0][1]);
  assign low_full     = ~c_first_q & (c_odd_q ? corr_count_q[3][1] : corr_count_q[1][1]);
  assign high_nonzero = |win_mask[15:8];
  assign low_nonzero  = |win_mask[7:0];
  assign corr_fits    = ~(high_nonzero & high_full) & ~(low_nonzero & low_full);

  always_comb begin
    pre_apply    = 1'b0;
    corr_apply   = 1'b0;
    uncorr_apply = 1'b0;
    case (win_kind)
      KIND_DATA:       pre_apply    = rule_hit & fits_data;
      KIND_MARKER:     pre_apply    = rule_hit & fits_marker;
      KIND_TRAINING:   pre_apply    = rule_hit & fits_training;
      KIND_FEC_CORR:   corr_apply   = rule_hit & corr_fits;
      KIND_FEC_UNCORR: uncorr_apply = rule_hit & fits_parity;
      default:         ;
    endcase
  end

  assign applied = pre_apply | corr_apply | uncorr_apply;

  always_comb begin
    for (int cw = 0; cw < 4; cw++) begin
      corr_count_next[cw] = c_first_q ? 2'd0 : corr_count_q[cw];
      if (corr_apply && (cw[1] == c_odd_q) && (cw[0] ? low_nonzero : high_nonzero)) begin
        corr_count_next[cw] = corr_count_next[cw] + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      corr_count_q <= '0;
    end else if (advance && c_valid_q) begin
      corr_count_q <= corr_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage M: merged character
  // ---------------------------------------------------------------------------

  logic        m_valid_q;
  logic [15:0] m_value_q;
  logic        m_control_q;
  logic        m_message_q;
  logic        m_first_q;
  logic        m_marker_q;
  logic        m_odd_q;
  logic [1:0]  m_parity_byte_q;
  logic [15:0] m_post_mask_q;
  logic        m_corr_q;
  logic        m_uncorr_q;
  logic        m_last_q;
  logic        m_applied_q;
  logic [5:0]  m_index_q;
  logic [17:0] m_block_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      m_valid_q <= 1'b0;
    end else if (stream) begin
      m_valid_q <= advance & c_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      m_value_q       <= c_char_q[15:0] ^ (pre_apply ? win_mask : 16'd0);
      m_control_q     <= c_control & c_message_q;
      m_message_q     <= c_message_q;
      m_first_q       <= c_first_q;
      m_marker_q      <= c_marker_q;
      m_odd_q         <= c_odd_q;
      m_parity_byte_q <= c_parity_byte_q;
      m_post_mask_q   <= win_mask;
      m_corr_q        <= corr_apply;
      m_uncorr_q      <= uncorr_apply;
      m_last_q        <= c_last_q;
      m_applied_q     <= applied;
      m_index_q       <= win_index;
      m_block_q       <= c_block_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Fault log record and character count
  // ---------------------------------------------------------------------------

  // The applied-rule mask is collected from stage M, one stage after the
  // merge, to keep the rule decode off the merge path.
  logic [RULE_COUNT-1:0] applied_rules_q;
  logic [RULE_COUNT-1:0] applied_rules_next;
  logic                  applied_any_q;
  logic                  applied_any_next;
  logic                  block_end;

  assign applied_rules_next = (m_first_q ? '0 : applied_rules_q)
                            | (m_applied_q ? (RULE_COUNT'(1) << m_index_q) : '0);
  assign applied_any_next   = (m_first_q ? 1'b0 : applied_any_q) | m_applied_q;
  assign block_end          = stream & m_valid_q & m_last_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      applied_rules_q <= '0;
      applied_any_q   <= 1'b0;
      log_valid       <= 1'b0;
      char_sent       <= 1'b0;
    end else begin
      log_valid <= block_end & applied_any_next;
      char_sent <= advance & c_valid_q;
      if (stream && m_valid_q) begin
        applied_rules_q <= applied_rules_next;
        applied_any_q   <= applied_any_next;
      end
    end
  end

  // Block number above the rule mask, cut to the bits that fit
  always_ff @(posedge gclk) begin
    if (block_end) begin
      log_record <= (64'(m_block_q) << (RULE_COUNT + 2))
                  | (64'(applied_rules_next) << 2)
                  | 64'(LANE);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage S: scrambler
  // ---------------------------------------------------------------------------

  logic [15:0] key;
  logic        srm_seen;
  logic        m_scramble;

  // The reload follows the position alone (the marker of every eighth
  // super-block), so a MARKER fault on that marker does not move it.
  assign srm_seen   = m_marker_q & (m_block_q[4:2] == 3'd0);
  assign m_scramble = m_message_q & ~m_control_q;

  frltx_scrambler #(
    .SEED (SCRAMBLER_SEED[LANE])
  ) u_scrambler (
    .clk     (gclk),
    .rst     (rst),
    .restart (~pipe_run_q),
    .step    (stream & m_valid_q & m_message_q),
    .reload  (srm_seen),
    .key     (key)
  );

  logic        s_valid_q;
  logic [15:0] s_value_q;
  logic        s_control_q;
  logic        s_message_q;
  logic        s_first_q;
  logic        s_odd_q;
  logic [1:0]  s_parity_byte_q;
  logic [15:0] s_corr_xor_q;
  logic        s_uncorr_q;
  logic [7:0]  s_uncorr_value_q;
  logic [3:0]  s_uncorr_codewords_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s_valid_q <= 1'b0;
    end else if (stream) begin
      s_valid_q <= m_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream && m_valid_q) begin
      s_value_q            <= m_value_q ^ (m_scramble ? key : 16'd0);
      s_control_q          <= m_control_q;
      s_message_q          <= m_message_q;
      s_first_q            <= m_first_q;
      s_odd_q              <= m_odd_q;
      s_parity_byte_q      <= m_parity_byte_q;
      s_corr_xor_q         <= m_corr_q ? m_post_mask_q : 16'd0;
      s_uncorr_q           <= m_uncorr_q;
      s_uncorr_value_q     <= (m_post_mask_q[7:0] == 8'd0) ? 8'h01 : m_post_mask_q[7:0];
      s_uncorr_codewords_q <= (m_post_mask_q[11:8] == 4'd0) ? 4'b0001 : m_post_mask_q[11:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage P: parity, post-parity faults and 16b/18b code
  // ---------------------------------------------------------------------------

  logic [15:0] parity;
  logic [15:0] sent_value;
  logic [17:0] code;

  frltx_rs_encoder u_rs_encoder (
    .clk             (gclk),
    .rst             (rst),
    .enable          (stream & s_valid_q),
    .first           (s_first_q),
    .message         (s_message_q),
    .odd             (s_odd_q),
    .data            (s_value_q),
    .parity_byte     (s_parity_byte_q),
    .error_enable    (s_uncorr_q),
    .error_value     (s_uncorr_value_q),
    .error_codewords (s_uncorr_codewords_q),
    .parity          (parity)
  );

  assign sent_value = (s_message_q ? s_value_q : parity) ^ s_corr_xor_q;

  frltx_encoder_16b18b u_encoder (
    .control (s_control_q),
    .value   (sent_value),
    .code    (code)
  );

  logic        p_valid_q;
  logic [17:0] p_code_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      p_valid_q <= 1'b0;
    end else if (stream) begin
      p_valid_q <= s_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (stream && s_valid_q) begin
      p_code_q <= code;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage G: gearbox and FIFO write
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [39:0] word;

  frltx_gearbox u_gearbox (
    .clk       (gclk),
    .rst       (rst),
    .enable    (stream),
    .in_valid  (p_valid_q),
    .in_code   (p_code_q),
    .out_valid (word_valid),
    .out_word  (word)
  );

  // The word in the gearbox output is taken by the FIFO in the cycle that
  // the gearbox moves on, so it is written exactly once.
  assign fifo_wr_en   = word_valid & stream;
  assign fifo_wr_data = word;

endmodule
