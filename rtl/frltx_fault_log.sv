// =============================================================================
// frltx_fault_log.sv - fault records into two alternating SRAMs
// =============================================================================

module frltx_fault_log
  import frltx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Records from the lanes, lane l at [64l+63:64l]
  input  logic [LANE_COUNT-1:0]     log_valid,
  input  logic [64*LANE_COUNT-1:0]  log_record,

  // Register file
  input  logic                      log_swap_cmd,
  input  logic                      log_rd_en,
  input  logic [8:0]                log_rd_addr,
  output logic                      log_rd_valid,
  output logic [31:0]               log_rd_data,
  output logic [8:0]                read_count,
  output logic                      read_full,
  output logic [31:0]               read_dropped,
  output logic [8:0]                fill_count,
  output logic                      filling_index,
  output logic                      fill_full,

  // Log SRAMs
  output logic                      log0_ce,
  output logic                      log0_we,
  output logic [7:0]                log0_addr,
  output logic [63:0]               log0_wdata,
  input  logic [63:0]               log0_rdata,
  output logic                      log1_ce,
  output logic                      log1_we,
  output logic [7:0]                log1_addr,
  output logic [63:0]               log1_wdata,
  input  logic [63:0]               log1_rdata
);

  localparam logic [8:0] LOG_WORDS = 9'd256;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic [LANE_COUNT-1:0] pending;
  logic                  write_valid;
  logic                  read_pending;
  logic                  read_issued;
  logic                  read_returned;
  logic                  sram_active;
  logic                  log_enable;
  logic                  log_clk;

  // Every pulse register sits behind the gate, so the gate stays open until
  // the SRAM chip enables and log_rd_valid are back at 0.
  assign log_enable = (|log_valid) | (|pending) | write_valid | sram_active | log_swap_cmd |
                      log_rd_en | read_pending | read_issued | read_returned | log_rd_valid;

  frltx_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (log_clk)
  );

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------

  // Every record is tagged with the log that was filling when it was posted.
  // A record posted in the swap cycle belongs to the new filling log.
  logic [63:0]           queue_record [LANE_COUNT];
  logic [LANE_COUNT-1:0] queue_tag;
  logic                  post_tag;
  logic                  write_tag;
  logic [63:0]           write_record;

  assign post_tag = log_swap_cmd ? ~filling_index : filling_index;

  logic [1:0] select_lane;
  logic       select_valid;

  always_comb begin
    select_lane  = 2'd0;
    select_valid = 1'b0;
    for (int lane = LANE_COUNT - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        select_lane  = 2'(lane);
        select_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge log_clk) begin
    if (rst) begin
      pending      <= '0;
      queue_tag    <= '0;
      write_valid  <= 1'b0;
      write_tag    <= 1'b0;
      write_record <= '0;
    end else begin
      write_valid <= select_valid;
      if (select_valid) begin
        write_tag    <= queue_tag[select_lane];
        write_record <= queue_record[select_lane];
      end

      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (log_valid[lane]) begin
          pending[lane]   <= 1'b1;
          queue_tag[lane] <= post_tag;
        end else if (select_valid && (select_lane == 2'(lane))) begin
          pending[lane] <= 1'b0;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_queue
    always_ff @(posedge log_clk) begin
      if (rst) begin
        queue_record[lane] <= '0;
      end else if (log_valid[lane]) begin
        queue_record[lane] <= log_record[64*lane +: 64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Log counts
  // ---------------------------------------------------------------------------

  logic [8:0]  log_count   [2];
  logic [31:0] log_dropped [2];
  logic        write_accept;
  logic        write_drop;

  assign write_accept = write_valid && (log_count[write_tag] != LOG_WORDS);
  assign write_drop   = write_valid && (log_count[write_tag] == LOG_WORDS);

  always_ff @(posedge log_clk) begin
    if (rst) begin
      filling_index <= 1'b0;
      log_count     <= '{default: '0};
      log_dropped   <= '{default: '0};
    end else begin
      if (write_accept) begin
        log_count[write_tag] <= log_count[write_tag] + 9'd1;
      end
      if (write_drop && (log_dropped[write_tag] != 32'hFFFF_FFFF)) begin
        log_dropped[write_tag] <= log_dropped[write_tag] + 32'd1;
      end

      if (log_swap_cmd) begin
        filling_index               <= ~filling_index;
        log_count[~filling_index]   <= '0;
        log_dropped[~filling_index] <= '0;
      end
    end
  end

  assign fill_count   = log_count[filling_index];
  assign fill_full    = log_count[filling_index] == LOG_WORDS;
  assign read_count   = log_count[~filling_index];
  assign read_full    = log_count[~filling_index] == LOG_WORDS;
  assign read_dropped = log_dropped[~filling_index];

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------

  // A record write goes first. A window read waits for a cycle in which its
  // SRAM is not written, which only happens for records still queued when
  // the logs were swapped. A record at or above read_count reads 0 without
  // an SRAM access, so the window never returns an unwritten word.
  logic [8:0] read_addr;
  logic       read_index;
  logic       read_half;
  logic       read_start;
  logic       read_inside;
  logic       read_valid_word;

  assign read_start  = read_pending && !(write_accept && (write_tag == ~filling_index));
  assign read_inside = {1'b0, read_addr[8:1]} < read_count;

  always_ff @(posedge log_clk) begin
    if (rst) begin
      log0_ce         <= 1'b0;
      log0_we         <= 1'b0;
      log0_addr       <= '0;
      log1_ce         <= 1'b0;
      log1_we         <= 1'b0;
      log1_addr       <= '0;
      log0_wdata      <= '0;
      read_pending    <= 1'b0;
      read_addr       <= '0;
      read_issued     <= 1'b0;
      read_index      <= 1'b0;
      read_half       <= 1'b0;
      read_valid_word <= 1'b0;
    end else begin
      log0_ce     <= 1'b0;
      log0_we     <= 1'b0;
      log1_ce     <= 1'b0;
      log1_we     <= 1'b0;
      read_issued <= 1'b0;

      if (log_rd_en) begin
        read_pending <= 1'b1;
        read_addr    <= log_rd_addr;
      end

      if (write_accept) begin
        log0_wdata <= write_record;
        if (write_tag) begin
          log1_ce   <= 1'b1;
          log1_we   <= 1'b1;
          log1_addr <= log_count[1][7:0];
        end else begin
          log0_ce   <= 1'b1;
          log0_we   <= 1'b1;
          log0_addr <= log_count[0][7:0];
        end
      end

      if (read_start) begin
        read_pending    <= 1'b0;
        read_issued     <= 1'b1;
        read_index      <= ~filling_index;
        read_half       <= read_addr[0];
        read_valid_word <= read_inside;
        if (read_inside && filling_index) begin
          log0_ce   <= 1'b1;
          log0_addr <= read_addr[8:1];
        end
        if (read_inside && !filling_index) begin
          log1_ce   <= 1'b1;
          log1_addr <= read_addr[8:1];
        end
      end
    end
  end

  assign log1_wdata  = log0_wdata;
  assign sram_active = log0_ce | log1_ce;

  // ---------------------------------------------------------------------------
  // Window read data
  // ---------------------------------------------------------------------------

  logic        return_index;
  logic        return_half;
  logic        return_valid_word;
  logic [63:0] return_word;

  always_ff @(posedge log_clk) begin
    if (rst) begin
      read_returned     <= 1'b0;
      return_index      <= 1'b0;
      return_half       <= 1'b0;
      return_valid_word <= 1'b0;
    end else begin
      read_returned     <= read_issued;
      return_index      <= read_index;
      return_half       <= read_half;
      return_valid_word <= read_valid_word;
    end
  end

  assign return_word = return_index ? log1_rdata : log0_rdata;

  always_ff @(posedge log_clk) begin
    if (rst) begin
      log_rd_valid <= 1'b0;
      log_rd_data  <= '0;
    end else begin
      log_rd_valid <= read_returned;
      if (read_returned && !return_valid_word) begin
        log_rd_data <= '0;
      end else if (read_returned) begin
        log_rd_data <= return_half ? return_word[63:32] : return_word[31:0];
      end
    end
  end

endmodule
