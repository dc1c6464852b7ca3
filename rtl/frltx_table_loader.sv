// =============================================================================
// frltx_table_loader.sv - AXI4-Stream table frames into table writes
// =============================================================================

module frltx_table_loader
  import frltx_pkg::*;
#(
  parameter bit LONG_PATTERNS = 1'b0,
  parameter int PATTERN_BITS  = LONG_PATTERNS ? 128 : 64
) (
  // DMA side
  input  logic                  dma_clk,
  input  logic                  loader_dma_rst,
  input  logic                  dma_rst,
  input  logic [127:0]          axis_tdata,
  input  logic                  axis_tvalid,
  input  logic                  axis_tlast,
  output logic                  axis_tready,

  // Core side
  input  logic                  core_clk,
  input  logic                  loader_core_rst,
  input  logic                  scan_en,

  // Pattern and packet table writes
  output logic [LANE_COUNT-1:0] tbl_wr_req,
  output logic                  tbl_wr_table,
  output logic [7:0]            tbl_wr_addr,
  output logic [PATTERN_BITS-1:0] tbl_wr_data,
  input  logic [LANE_COUNT-1:0] tbl_wr_ack,

  // Sequence table writes
  output logic                  seq_wr_en,
  output logic [6:0]            seq_wr_addr,
  output logic [63:0]           seq_wr_data,
  output logic                  seq_frame_busy,
  input  logic                  swap_pending
);

  localparam int ENTRIES = 4;

  // Beat buffer, written on dma_clk and read on core_clk. Each side reads the
  // other's toggles directly, which the 2:1 synchronous clocks allow.
  logic [127:0]        buffer_data [ENTRIES];
  logic [ENTRIES-1:0]  buffer_header;
  logic [ENTRIES-1:0]  buffer_sequence;
  logic [ENTRIES-1:0]  write_toggle;
  logic [ENTRIES-1:0]  read_toggle;
  logic [ENTRIES-1:0]  entry_valid;

  assign entry_valid = write_toggle ^ read_toggle;

  // ===========================================================================
  // DMA side
  // ===========================================================================

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_DATA,
    FRAME_DROP
  } frame_t;

  frame_t      frame_state;
  frame_t      frame_next;
  logic        frame_sequence;
  logic        sequence_next;
  logic        sequence_started;
  logic        started_next;
  logic [1:0]  write_pointer;
  logic [1:0]  pointer_next;
  logic        accept;
  logic        push;
  logic        header_table_valid;
  logic        room;
  logic        sequence_hold;

  assign accept             = axis_tvalid & axis_tready;
  assign header_table_valid = (axis_tdata[1:0] != 2'd3);

  always_comb begin
    frame_next    = frame_state;
    sequence_next = frame_sequence;
    started_next  = sequence_started;
    push          = 1'b0;

    if (accept) begin
      case (frame_state)
        FRAME_IDLE: begin
          sequence_next = (axis_tdata[1:0] == TABLE_SEQUENCE);
          started_next  = 1'b0;
          if (!axis_tlast) begin
            frame_next = header_table_valid ? FRAME_DATA : FRAME_DROP;
            push       = header_table_valid;
          end
        end

        FRAME_DATA: begin
          push         = 1'b1;
          started_next = frame_sequence & ~axis_tlast;
          if (axis_tlast) begin
            frame_next = FRAME_IDLE;
          end
        end

        default: begin
          if (axis_tlast) begin
            frame_next = FRAME_IDLE;
          end
        end
      endcase
    end
  end

  assign pointer_next = write_pointer + {1'b0, push};

  // The buffer is judged full from the read toggles of the cycle before, which
  // can only understate the free space
  assign room = ~entry_valid[pointer_next];

  // A sequence frame whose data has not started waits for the swap, while a
  // started one finishes, because the swap itself waits for it
  assign sequence_hold = (frame_next == FRAME_DATA) & sequence_next & ~started_next & swap_pending;

  // Only dma_rst clears the frame state. After a reset of the core side alone
  // the rest of the interrupted frame is dropped up to its tlast. axis_tready
  // is a register and falls one cycle into the reset, so a beat taken in that
  // cycle still moves the frame state: a beat that ends the frame leaves the
  // loader idle, and any other frame state becomes FRAME_DROP.
  always_ff @(posedge dma_clk) begin
    if (dma_rst) begin
      frame_state <= FRAME_IDLE;
    end else if (loader_dma_rst) begin
      frame_state <= (frame_next == FRAME_IDLE) ? FRAME_IDLE : FRAME_DROP;
    end else begin
      frame_state <= frame_next;
    end
  end

  always_ff @(posedge dma_clk) begin
    if (loader_dma_rst) begin
      frame_sequence   <= 1'b0;
      sequence_started <= 1'b0;
      write_pointer    <= '0;
      write_toggle     <= '0;
      axis_tready      <= 1'b0;
    end else begin
      frame_sequence   <= sequence_next;
      sequence_started <= started_next;
      write_pointer    <= pointer_next;
      axis_tready      <= room & ~sequence_hold & ~dma_rst;

      if (push) begin
        write_toggle[write_pointer] <= ~write_toggle[write_pointer];
      end
    end
  end

  // Every accepted beat is written into the free entry at the write pointer,
  // so the wide enable does not wait for the header decode. Only a push
  // makes the entry valid.
  always_ff @(posedge dma_clk) begin
    if (accept) begin
      buffer_data[write_pointer]     <= axis_tdata;
      buffer_header[write_pointer]   <= (frame_state == FRAME_IDLE);
      buffer_sequence[write_pointer] <= frame_sequence & (frame_state == FRAME_DATA);
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic                  core_gclk;
  logic                  core_busy;
  logic [1:0]            read_pointer;
  logic [127:0]          entry_data;
  logic                  entry_ready;
  logic                  entry_header;
  logic [1:0]            table_select;
  logic [LANE_COUNT-1:0] lane_select;
  logic [7:0]            word_address;
  logic [1:0]            word_index;
  logic                  word_last;
  logic [LANE_COUNT-1:0] ack_q;
  logic [LANE_COUNT-1:0] request_left;
  logic                  issue;
  logic                  consume;
  logic [PATTERN_BITS-1:0] word_data;

  assign core_busy = entry_valid[read_pointer] | (|tbl_wr_req) | seq_wr_en | (|ack_q);

  frltx_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_busy),
    .test_enable (scan_en),
    .rst         (loader_core_rst),
    .gclk        (core_gclk)
  );

  assign entry_data   = buffer_data[read_pointer];
  assign entry_header = buffer_header[read_pointer];
  assign request_left = tbl_wr_req & ~ack_q;

  // A lane request is only replaced once every lane of it has acknowledged
  assign entry_ready = entry_valid[read_pointer] & (request_left == '0);
  assign issue       = entry_ready & ~entry_header;
  assign consume     = entry_ready & (entry_header | word_last);

  // A pattern beat of LP is one whole word
  if (LONG_PATTERNS) begin : g_long_words
    assign word_last = (table_select == TABLE_PACKET) ? (word_index == 2'd3)
                     : (table_select == TABLE_PATTERN) | word_index[0];

    always_comb begin
      if (table_select == TABLE_PACKET) begin
        word_data = {96'd0, entry_data[32 * word_index +: 32]};
      end else if (table_select == TABLE_PATTERN) begin
        word_data = entry_data;
      end else begin
        word_data = {64'd0, entry_data[64 * word_index[0] +: 64]};
      end
    end
  end else begin : g_words
    assign word_last = (table_select == TABLE_PACKET) ? (word_index == 2'd3) : word_index[0];

    always_comb begin
      if (table_select == TABLE_PACKET) begin
        word_data = {32'd0, entry_data[32 * word_index +: 32]};
      end else begin
        word_data = entry_data[64 * word_index[0] +: 64];
      end
    end
  end

  always_ff @(posedge core_gclk) begin
    if (loader_core_rst) begin
      read_pointer <= '0;
      read_toggle  <= '0;
      ack_q        <= '0;
      tbl_wr_req   <= '0;
      seq_wr_en    <= 1'b0;
    end else begin
      ack_q      <= tbl_wr_ack;
      tbl_wr_req <= request_left;
      seq_wr_en  <= 1'b0;

      if (consume) begin
        read_pointer               <= read_pointer + 2'd1;
        read_toggle[read_pointer] <= ~read_toggle[read_pointer];
      end

      if (issue) begin
        if (table_select == TABLE_SEQUENCE) begin
          seq_wr_en <= 1'b1;
        end else begin
          tbl_wr_req <= lane_select;
        end
      end
    end
  end

  // Header fields and word stepping
  always_ff @(posedge core_gclk) begin
    if (entry_ready & entry_header) begin
      table_select <= entry_data[1:0];
      lane_select  <= entry_data[4] ? '1 : LANE_COUNT'(1) << entry_data[3:2];
      word_address <= entry_data[15:8];
      word_index   <= '0;
    end else if (issue) begin
      word_address <= word_address + 8'd1;
      word_index   <= word_last ? 2'd0 : word_index + 2'd1;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (issue) begin
      tbl_wr_table <= table_select[0];
      tbl_wr_addr  <= word_address;
      tbl_wr_data  <= word_data;
    end
  end

  assign seq_wr_addr = tbl_wr_addr[6:0];
  assign seq_wr_data = tbl_wr_data[63:0];

  // ===========================================================================
  // Sequence frame in progress
  // ===========================================================================

  // Covers a sequence frame from its first accepted data beat until its last
  // entry has left the buffer
  assign seq_frame_busy = sequence_started | (|(entry_valid & buffer_sequence));

endmodule
