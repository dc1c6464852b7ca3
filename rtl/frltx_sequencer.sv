// =============================================================================
// frltx_sequencer.sv - sequence table reads, slot counter and write commands
// =============================================================================

module frltx_sequencer
  import frltx_pkg::*;
#(
  parameter bit LONG_PATTERNS = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,

  // Control and status
  input  logic                        run,
  input  logic                        rearm,
  input  logic                        four_lanes,
  input  logic                        seq_swap_cmd,
  output logic                        swap_pending,
  output logic                        active_table,
  output logic                        running,
  output logic [15:0]                 sb_count,

  // Sequence tables, reserved descriptor bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  output logic                        seq0_ce,
  output logic                        seq0_we,
  output logic [6:0]                  seq0_addr,
  output logic [63:0]                 seq0_wdata,
  input  logic [63:0]                 seq0_rdata,
  output logic                        seq1_ce,
  output logic                        seq1_we,
  output logic [6:0]                  seq1_addr,
  output logic [63:0]                 seq1_wdata,
  input  logic [63:0]                 seq1_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Loader writes into the inactive table
  input  logic                        seq_wr_en,
  input  logic [6:0]                  seq_wr_addr,
  input  logic [63:0]                 seq_wr_data,
  input  logic                        seq_frame_busy,

  // Lockstep
  output logic                        pipe_run,
  output logic                        rearm_start,
  output logic                        rearmed,
  input  logic                        hold_req,

  // Write-pass commands, one copy per lane
  output logic [LANE_COUNT-1:0]       command_valid,
  output logic [LANE_COUNT-1:0]       command_marker,
  output logic [LANE_COUNT-1:0][1:0]  command_kind,
  output logic [LANE_COUNT-1:0][15:0] command_value,
  output logic [LANE_COUNT-1:0][8:0]  command_position,
  output logic [LANE_COUNT-1:0]       command_buffer
);

  // ===========================================================================
  // Run state
  // ===========================================================================

  typedef enum logic [1:0] {
    STATE_STOPPED,
    STATE_STARTING,
    STATE_RUNNING
  } state_t;

  // Descriptor fields kept from a table word: value, words, base, pairs, kind
  localparam int ENTRY_BITS = 50;

  // Character index within a pattern word
  localparam int CHAR_BITS = LONG_PATTERNS ? 3 : 2;

  state_t      state;
  logic        pipe_run_q;
  logic        hold_q;
  logic        advance;
  logic [1:0]  tail_slots;
  logic        tail;
  logic        flush;
  logic        swap_now;
  logic        start_now;
  logic        stop_now;
  logic        segment_valid;

  // Slot counter
  logic [15:0] slot_sb;
  logic [1:0]  slot_block;
  logic [8:0]  slot_char;

  // Position decode
  logic        char_last_parity;
  logic        char_last_stream;
  logic        char_message;
  logic        position_marker;
  logic        position_stream;
  logic        sb_end;
  logic        swap_point;
  logic        tail_end_next;

  // The re-arm pulse follows the rise of pipe_run. It needs no reset, since
  // rearm is cleared by the reset that clears pipe_run.
  always_ff @(posedge clk) begin
    pipe_run_q  <= pipe_run;
    hold_q      <= hold_req;
    rearm_start <= rearm & pipe_run & ~pipe_run_q;
  end

  // The start's value of rearm, taken on the edge that sets the re-arm pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      rearmed <= 1'b0;
    end else if (pipe_run & ~pipe_run_q) begin
      rearmed <= rearm;
    end
  end

  assign advance = pipe_run_q & ~hold_q;

  assign char_last_parity = (slot_char == 9'd509);
  assign char_last_stream = (slot_char == 9'd501);
  assign char_message     = (slot_char < 9'(MESSAGE_CHARS));
  assign position_marker  = (slot_block == 2'd0) & (slot_char == 9'd0);
  assign position_stream  = char_message & ~position_marker;
  assign sb_end           = (slot_block == 2'd3) & char_last_parity;
  assign swap_point       = (slot_block == 2'd3) & char_last_stream;

  // After the last written super-block come two slots without writes: the
  // read pass sends the last block in the first, and the second lets its
  // last characters leave the merge stage. The last advance of the second is
  // the one that leaves position 509. pipe_run is cleared one cycle ahead of
  // it, because every consumer sees pipe_run through its own register and
  // hold_req through another.
  assign tail          = |tail_slots;
  assign tail_end_next = tail_slots[1] & ((slot_char == 9'd508) & advance | char_last_parity & ~advance);

  assign swap_now  = swap_pending & ~seq_frame_busy &
                     ((state == STATE_STOPPED) | (state == STATE_RUNNING) & advance & swap_point & ~tail);
  assign start_now = (state == STATE_STOPPED) & ~swap_now & run & ~pipe_run_q;
  assign stop_now  = (state == STATE_RUNNING) & tail_end_next & ~hold_req;
  assign flush     = start_now | swap_now & (state == STATE_RUNNING);

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= STATE_STOPPED;
      pipe_run     <= 1'b0;
      running      <= 1'b0;
      tail_slots   <= 2'd0;
      swap_pending <= 1'b0;
      active_table <= 1'b0;
      sb_count     <= '0;
    end else begin
      swap_pending <= swap_pending & ~swap_now | seq_swap_cmd;

      if (swap_now) begin
        active_table <= ~active_table;
      end

      case (state)
        STATE_STOPPED: begin
          if (start_now) begin
            state <= STATE_STARTING;
          end
        end

        STATE_STARTING: begin
          if (!run) begin
            state <= STATE_STOPPED;
          end else if (segment_valid) begin
            state    <= STATE_RUNNING;
            pipe_run <= 1'b1;
            running  <= 1'b1;
            sb_count <= '0;
          end
        end

        default: begin
          if (advance & sb_end & ~run & ~tail) begin
            tail_slots <= 2'd1;
          end

          if (advance & char_last_parity & tail_slots[0]) begin
            tail_slots <= 2'd2;
          end

          if (advance & (slot_block == 2'd0) & char_last_parity & ~tail) begin
            sb_count <= slot_sb;
          end

          if (stop_now) begin
            state      <= STATE_STOPPED;
            pipe_run   <= 1'b0;
            running    <= 1'b0;
            tail_slots <= 2'd0;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Slot counter
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst | ~pipe_run_q) begin
      slot_sb    <= '0;
      slot_block <= '0;
      slot_char  <= '0;
    end else if (advance) begin
      if (char_last_parity) begin
        slot_char  <= '0;
        slot_block <= slot_block + 2'd1;
        if (slot_block == 2'd3) begin
          slot_sb <= slot_sb + 16'd1;
        end
      end else begin
        slot_char <= slot_char + 9'd1;
      end
    end
  end

  // ===========================================================================
  // Descriptor prefetch
  // ===========================================================================

  // Two entries per table keep one descriptor ready behind the current one,
  // enough for segments of one pair. Each table has its own entries so that
  // the read data goes straight from the macro into a register.
  logic [ENTRY_BITS-1:0] entry_table0 [2];
  logic [ENTRY_BITS-1:0] entry_table1 [2];
  logic [1:0]            entry_last0;
  logic [1:0]            entry_last1;
  logic [1:0]            fifo_count;
  logic                  fifo_write;
  logic                  fifo_read;
  logic                  read_valid_q;
  logic                  read_issue;
  logic                  captured_q;
  logic                  capture;
  logic                  recent_last;
  logic [6:0]            fetch_index;
  logic [6:0]            read_address;
  logic                  take_entry;
  logic [ENTRY_BITS-1:0] head;

  assign capture     = read_valid_q & ~flush;
  assign recent_last = active_table ? entry_last1[~fifo_write] : entry_last0[~fifo_write];

  // An entry marked last sends the fetch back to entry 0
  assign read_address = (captured_q & recent_last) ? 7'd0 : fetch_index;
  assign read_issue   = (state != STATE_STOPPED) & ~flush & ~read_valid_q & (fifo_count != 2'd2);

  always_ff @(posedge clk) begin
    if (capture & ~active_table & ~fifo_write) begin
      entry_table0[0] <= {seq0_rdata[55:24], seq0_rdata[23:8], seq0_rdata[1:0]};
      entry_last0[0]  <= seq0_rdata[2];
    end

    if (capture & ~active_table & fifo_write) begin
      entry_table0[1] <= {seq0_rdata[55:24], seq0_rdata[23:8], seq0_rdata[1:0]};
      entry_last0[1]  <= seq0_rdata[2];
    end

    if (capture & active_table & ~fifo_write) begin
      entry_table1[0] <= {seq1_rdata[55:24], seq1_rdata[23:8], seq1_rdata[1:0]};
      entry_last1[0]  <= seq1_rdata[2];
    end

    if (capture & active_table & fifo_write) begin
      entry_table1[1] <= {seq1_rdata[55:24], seq1_rdata[23:8], seq1_rdata[1:0]};
      entry_last1[1]  <= seq1_rdata[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      fifo_count   <= '0;
      fifo_write   <= 1'b0;
      fifo_read    <= 1'b0;
      read_valid_q <= 1'b0;
      captured_q   <= 1'b0;
      fetch_index  <= '0;
    end else begin
      read_valid_q <= read_issue;
      fifo_count   <= fifo_count + {1'b0, capture} - {1'b0, take_entry};

      if (capture) begin
        fifo_write <= ~fifo_write;
        captured_q <= 1'b1;
      end

      if (take_entry) begin
        fifo_read <= ~fifo_read;
      end

      if (read_issue) begin
        fetch_index <= read_address + 7'd1;
      end
    end
  end

  assign head = active_table ? entry_table1[fifo_read] : entry_table0[fifo_read];

  // ===========================================================================
  // Sequence table ports
  // ===========================================================================

  assign seq0_ce    = active_table ? seq_wr_en : read_issue;
  assign seq0_we    = active_table & seq_wr_en;
  assign seq0_addr  = active_table ? seq_wr_addr : read_address;
  assign seq0_wdata = seq_wr_data;

  assign seq1_ce    = active_table ? read_issue : seq_wr_en;
  assign seq1_we    = ~active_table & seq_wr_en;
  assign seq1_addr  = active_table ? read_address : seq_wr_addr;
  assign seq1_wdata = seq_wr_data;

  // ===========================================================================
  // Current segment
  // ===========================================================================

  logic [1:0]  segment_kind;
  logic [15:0] segment_pairs;
  logic        segment_second;
  logic [7:0]  segment_base;
  logic [7:0]  segment_words;
  logic [7:0]  segment_address;
  logic [7:0]  segment_offset;
  logic [CHAR_BITS-1:0] segment_char;
  logic [15:0] segment_value;
  logic [13:0] segment_index;
  logic        segment_step;
  logic        segment_done;
  logic        word_done;
  logic        loop_done;

  assign segment_step = advance & position_stream & ~tail & segment_valid;
  assign segment_done = segment_second & (segment_pairs[15:1] == 15'd0);
  assign take_entry   = ~flush & (fifo_count != 2'd0) & (~segment_valid | segment_step & segment_done);

  assign word_done = (segment_kind == SEG_PATTERN) ? (segment_char == '1) : segment_char[0];
  assign loop_done = (segment_offset + 8'd1) == segment_words;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      segment_valid <= 1'b0;
    end else if (take_entry) begin
      segment_valid <= 1'b1;
    end else if (segment_step & segment_done) begin
      segment_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_entry) begin
      segment_value   <= head[49:34];
      segment_words   <= head[33:26];
      segment_base    <= head[25:18];
      segment_address <= head[25:18];
      segment_pairs   <= head[17:2];
      segment_kind    <= head[1:0];
      segment_second  <= 1'b0;
      segment_offset  <= '0;
      segment_char    <= '0;
      segment_index   <= '0;
    end else if (segment_step) begin
      segment_second <= ~segment_second;
      segment_index  <= segment_index + 14'd1;
      segment_char   <= segment_char + CHAR_BITS'(1);

      if (segment_second) begin
        segment_pairs <= segment_pairs - 16'd1;
      end

      if (word_done) begin
        segment_char <= '0;
        if (loop_done) begin
          segment_offset  <= '0;
          segment_address <= segment_base;
        end else begin
          segment_offset  <= segment_offset + 8'd1;
          segment_address <= segment_address + 8'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Command to the assemblers
  // ===========================================================================

  logic        next_valid;
  logic [15:0] next_value;
  logic [15:0] marker_value;

  assign next_valid   = (state == STATE_RUNNING) & char_message & ~tail;
  assign marker_value = (slot_sb[2:0] == 3'd0) ? MARKER_SRM : MARKER_SM;

  always_comb begin
    case (segment_kind)
      SEG_PATTERN: next_value = {(8 - CHAR_BITS)'(0), segment_char, segment_address};
      SEG_PACKET:  next_value = {7'd0, segment_char[0], segment_address};
      SEG_GAP:     next_value = segment_value;
      default:     next_value = {segment_value[1:0], segment_index};
    endcase

    if (position_marker) begin
      next_value = marker_value;
    end
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_command
    always_ff @(posedge clk) begin
      if (rst) begin
        command_valid[lane] <= 1'b0;
      end else if (advance) begin
        command_valid[lane] <= next_valid & ((lane != LANE_COUNT - 1) | four_lanes);
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        command_marker[lane]   <= position_marker;
        command_kind[lane]     <= segment_kind;
        command_value[lane]    <= next_value;
        command_position[lane] <= slot_char;
        command_buffer[lane]   <= slot_block[0];
      end
    end
  end

endmodule
