// =============================================================================
// frltx.sv - top of the FRL compliance source
// =============================================================================

module frltx
  import frltx_pkg::*;
#(
  parameter int RULE_COUNT    = 33,
  parameter bit LONG_PATTERNS = LONG_PATTERNS_DEFAULT
) (
  // Clocks and resets
  input  logic           core_clk,
  input  logic           dma_clk,
  input  logic           phy_clk,
  input  logic           bus_clk,
  input  logic           reg_clk,
  input  logic           scan_clk,
  input  logic           core_rst_n,
  input  logic           dma_rst_n,
  input  logic           phy_rst_n,
  input  logic           bus_rst_n,
  input  logic           reg_rst_n,

  // Test
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // Table load
  input  logic [127:0]   axis_tdata,
  input  logic           axis_tvalid,
  input  logic           axis_tlast,
  output logic           axis_tready,

  // Register port
  input  logic           csr_req,
  input  logic           csr_write,
  input  logic [13:0]    csr_addr,
  input  logic [31:0]    csr_wdata,
  output logic           csr_ack,
  output logic [31:0]    csr_rdata,

  // PHY
  output logic [159:0]   phy_tx_data,
  output logic [3:0]     phy_tx_valid,

  // Capture bus
  input  logic [511:0]   cap_in_data,
  input  logic [63:0]    cap_in_ecc,
  output logic [511:0]   cap_out_data,
  output logic [63:0]    cap_out_ecc
);

  localparam int PATTERN_BITS = LONG_PATTERNS ? 128 : 64;

  // ===========================================================================
  // Clock roots
  // ===========================================================================

  logic core_clk_root;
  logic dma_clk_root;
  logic phy_clk_root;
  logic bus_clk_root;
  logic reg_clk_root;

  frltx_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk_root)
  );

  frltx_clock_mux u_dma_clock_mux (
    .clk_func (dma_clk ),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (dma_clk_root)
  );

  frltx_clock_mux u_phy_clock_mux (
    .clk_func (phy_clk ),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (phy_clk_root)
  );

  frltx_clock_mux u_bus_clock_mux (
    .clk_func (bus_clk ),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (bus_clk_root)
  );

  frltx_clock_mux u_reg_clock_mux (
    .clk_func (reg_clk ),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (reg_clk_root)
  );

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst;
  logic dma_rst;
  logic bus_rst;
  logic loader_core_rst;
  logic loader_dma_rst;
  logic fifo_core_rst;
  logic fifo_phy_rst;
  logic csr_core_rst;
  logic csr_reg_rst;

  frltx_resets u_resets (
    .core_clk        (core_clk_root),
    .dma_clk         (dma_clk_root),
    .phy_clk         (phy_clk_root),
    .bus_clk         (bus_clk_root),
    .reg_clk         (reg_clk_root),
    .core_rst_n      (core_rst_n),
    .dma_rst_n       (dma_rst_n),
    .phy_rst_n       (phy_rst_n),
    .bus_rst_n       (bus_rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .core_rst        (core_rst),
    .dma_rst         (dma_rst),
    .bus_rst         (bus_rst),
    .loader_core_rst (loader_core_rst),
    .loader_dma_rst  (loader_dma_rst),
    .fifo_core_rst   (fifo_core_rst),
    .fifo_phy_rst    (fifo_phy_rst),
    .csr_core_rst    (csr_core_rst),
    .csr_reg_rst     (csr_reg_rst)
  );

  // ===========================================================================
  // Register port and register file
  // ===========================================================================

  logic        req_valid;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;

  frltx_csr_port u_csr_port (
    .reg_clk      (reg_clk_root),
    .csr_reg_rst  (csr_reg_rst),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .core_clk     (core_clk_root),
    .csr_core_rst (csr_core_rst),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_rdata    (rsp_rdata)
  );

  logic        run;
  logic        four_lanes;
  logic        seq_swap_cmd;
  logic        log_swap_cmd;
  logic        rule_wr_en;
  logic [8:0]  rule_addr;
  logic [31:0] rule_wdata;
  logic        rule_rd_en;
  logic        rule_rd_valid;
  logic [31:0] rule_rd_data;
  logic        log_rd_en;
  logic [8:0]  log_rd_addr;
  logic        log_rd_valid;
  logic [31:0] log_rd_data;
  logic        pipe_run;
  logic        rearm;
  logic        rearm_start;
  logic        rearmed;
  logic        hold_req;
  logic        running;
  logic        swap_pending;
  logic        active_table;
  logic [15:0] sb_count;
  logic [3:0]  char_sent;
  logic [8:0]  log_read_count;
  logic        log_read_full;
  logic [31:0] log_read_dropped;
  logic [8:0]  log_fill_count;
  logic        log_filling_index;
  logic        log_fill_full;
  logic        phy_started;

  frltx_csr_regs #(
    .RULE_COUNT    (RULE_COUNT),
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_csr_regs (
    .clk               (core_clk_root),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .rsp_valid         (rsp_valid),
    .rsp_rdata         (rsp_rdata),
    .run               (run),
    .four_lanes        (four_lanes),
    .rearm             (rearm),
    .seq_swap_cmd      (seq_swap_cmd),
    .log_swap_cmd      (log_swap_cmd),
    .rule_wr_en        (rule_wr_en),
    .rule_addr         (rule_addr),
    .rule_wdata        (rule_wdata),
    .rule_rd_en        (rule_rd_en),
    .rule_rd_valid     (rule_rd_valid),
    .rule_rd_data      (rule_rd_data),
    .log_rd_en         (log_rd_en),
    .log_rd_addr       (log_rd_addr),
    .log_rd_valid      (log_rd_valid),
    .log_rd_data       (log_rd_data),
    .pipe_run          (pipe_run),
    .hold_req          (hold_req),
    .running           (running),
    .rearmed           (rearmed),
    .swap_pending      (swap_pending),
    .active_table      (active_table),
    .sb_count          (sb_count),
    .lane_char_sent    (char_sent),
    .log_read_count    (log_read_count),
    .log_read_full     (log_read_full),
    .log_read_dropped  (log_read_dropped),
    .log_fill_count    (log_fill_count),
    .log_filling_index (log_filling_index),
    .log_fill_full     (log_fill_full),
    .phy_started       (phy_started)
  );

  // ===========================================================================
  // Table loader
  // ===========================================================================

  logic [3:0]  tbl_wr_req;
  logic        tbl_wr_table;
  logic [7:0]  tbl_wr_addr;
  logic [PATTERN_BITS-1:0] tbl_wr_data;
  logic [3:0]  tbl_wr_ack;
  logic        seq_wr_en;
  logic [6:0]  seq_wr_addr;
  logic [63:0] seq_wr_data;
  logic        seq_frame_busy;

  frltx_table_loader #(
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_table_loader (
    .dma_clk         (dma_clk_root),
    .loader_dma_rst  (loader_dma_rst),
    .dma_rst         (dma_rst),
    .axis_tdata      (axis_tdata),
    .axis_tvalid     (axis_tvalid),
    .axis_tlast      (axis_tlast),
    .axis_tready     (axis_tready),
    .core_clk        (core_clk_root),
    .loader_core_rst (loader_core_rst),
    .scan_en         (scan_en),
    .tbl_wr_req      (tbl_wr_req),
    .tbl_wr_table    (tbl_wr_table),
    .tbl_wr_addr     (tbl_wr_addr),
    .tbl_wr_data     (tbl_wr_data),
    .tbl_wr_ack      (tbl_wr_ack),
    .seq_wr_en       (seq_wr_en),
    .seq_wr_addr     (seq_wr_addr),
    .seq_wr_data     (seq_wr_data),
    .seq_frame_busy  (seq_frame_busy),
    .swap_pending    (swap_pending)
  );

  // ===========================================================================
  // Sequencer and sequence tables
  // ===========================================================================
  logic        seq0_ce;
  logic        seq0_we;
  logic [6:0]  seq0_addr;
  logic [63:0] seq0_wdata;
  logic [63:0] seq0_rdata;
  logic        seq1_ce;
  logic        seq1_we;
  logic [6:0]  seq1_addr;
  logic [63:0] seq1_wdata;
  logic [63:0] seq1_rdata;
  logic [3:0]       command_valid;
  logic [3:0]       command_marker;
  logic [3:0][1:0]  command_kind;
  logic [3:0][15:0] command_value;
  logic [3:0][8:0]  command_position;
  logic [3:0]       command_buffer;

  frltx_sequencer #(
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_sequencer (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .run              (run),
    .rearm            (rearm),
    .four_lanes       (four_lanes),
    .seq_swap_cmd     (seq_swap_cmd),
    .swap_pending     (swap_pending),
    .active_table     (active_table),
    .running          (running),
    .sb_count         (sb_count),
    .seq0_ce          (seq0_ce),
    .seq0_we          (seq0_we),
    .seq0_addr        (seq0_addr),
    .seq0_wdata       (seq0_wdata),
    .seq0_rdata       (seq0_rdata),
    .seq1_ce          (seq1_ce),
    .seq1_we          (seq1_we),
    .seq1_addr        (seq1_addr),
    .seq1_wdata       (seq1_wdata),
    .seq1_rdata       (seq1_rdata),
    .seq_wr_en        (seq_wr_en),
    .seq_wr_addr      (seq_wr_addr),
    .seq_wr_data      (seq_wr_data),
    .seq_frame_busy   (seq_frame_busy),
    .pipe_run         (pipe_run),
    .rearm_start      (rearm_start),
    .rearmed          (rearmed),
    .hold_req         (hold_req),
    .command_valid    (command_valid),
    .command_marker   (command_marker),
    .command_kind     (command_kind),
    .command_value    (command_value),
    .command_position (command_position),
    .command_buffer   (command_buffer)
  );

  frltx_sram_128x64 u_sequence_table_0 (
    .clk   (core_clk_root),
    .ce    (seq0_ce),
    .we    (seq0_we),
    .addr  (seq0_addr),
    .wdata (seq0_wdata),
    .rdata (seq0_rdata)
  );

  frltx_sram_128x64 u_sequence_table_1 (
    .clk   (core_clk_root),
    .ce    (seq1_ce),
    .we    (seq1_we),
    .addr  (seq1_addr),
    .wdata (seq1_wdata),
    .rdata (seq1_rdata)
  );

  // ===========================================================================
  // Rule bank
  // ===========================================================================

  logic [3:0]  win_hit;
  logic [23:0] win_index;
  logic [11:0] win_kind;
  logic [63:0] win_mask;

  frltx_rule_bank #(
    .RULE_COUNT (RULE_COUNT)
  ) u_rule_bank (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .pipe_run      (pipe_run),
    .rearm_start   (rearm_start),
    .hold_req      (hold_req),
    .rule_wr_en    (rule_wr_en),
    .rule_addr     (rule_addr),
    .rule_wdata    (rule_wdata),
    .rule_rd_en    (rule_rd_en),
    .rule_rd_valid (rule_rd_valid),
    .rule_rd_data  (rule_rd_data),
    .win_hit       (win_hit),
    .win_index     (win_index),
    .win_kind      (win_kind),
    .win_mask      (win_mask)
  );

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic [3:0]  lane_active;

  assign lane_active = {four_lanes, 3'b111};

  // ---------------------------------------------------------------------------
  // Lane 0
  // ---------------------------------------------------------------------------

  logic        pat0_ce;
  logic        pat0_we;
  logic [7:0]  pat0_addr;
  logic [PATTERN_BITS-1:0] pat0_wdata;
  logic [PATTERN_BITS-1:0] pat0_rdata;
  logic        pkt0_ce;
  logic        pkt0_we;
  logic [7:0]  pkt0_addr;
  logic [31:0] pkt0_wdata;
  logic [31:0] pkt0_rdata;
  logic        buf0_wr_en;
  logic        buf0_wr_sel;
  logic [7:0]  buf0_wr_addr;
  logic [33:0] buf0_wr_data;
  logic        buf0_block_done;

  frltx_lane_assembler #(
    .LANE          (0),
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_assembler_0 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .pipe_run         (pipe_run),
    .hold_req         (hold_req),
    .command_valid    (command_valid[0]),
    .command_marker   (command_marker[0]),
    .command_kind     (command_kind[0]),
    .command_value    (command_value[0]),
    .command_position (command_position[0]),
    .command_buffer   (command_buffer[0]),
    .pat_ce           (pat0_ce),
    .pat_we           (pat0_we),
    .pat_addr         (pat0_addr),
    .pat_wdata        (pat0_wdata),
    .pat_rdata        (pat0_rdata),
    .pkt_ce           (pkt0_ce),
    .pkt_we           (pkt0_we),
    .pkt_addr         (pkt0_addr),
    .pkt_wdata        (pkt0_wdata),
    .pkt_rdata        (pkt0_rdata),
    .tbl_wr_req       (tbl_wr_req[0]),
    .tbl_wr_table     (tbl_wr_table),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_wr_ack       (tbl_wr_ack[0]),
    .buf_wr_en        (buf0_wr_en),
    .buf_wr_sel       (buf0_wr_sel),
    .buf_wr_addr      (buf0_wr_addr),
    .buf_wr_data      (buf0_wr_data),
    .buf_block_done   (buf0_block_done)
  );

  frltx_sram_pattern #(
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_pattern_table_0 (
    .clk   (core_clk_root),
    .ce    (pat0_ce),
    .we    (pat0_we),
    .addr  (pat0_addr),
    .wdata (pat0_wdata),
    .rdata (pat0_rdata)
  );

  frltx_sram_256x32 u_packet_table_0 (
    .clk   (core_clk_root),
    .ce    (pkt0_ce),
    .we    (pkt0_we),
    .addr  (pkt0_addr),
    .wdata (pkt0_wdata),
    .rdata (pkt0_rdata)
  );

  logic        reencode0_ce;
  logic        reencode0_we;
  logic [7:0]  reencode0_addr;
  logic [33:0] reencode0_wdata;
  logic [33:0] reencode0_rdata;

  frltx_sram_256x34 u_reencode_buffer_0 (
    .clk   (core_clk_root),
    .ce    (reencode0_ce),
    .we    (reencode0_we),
    .addr  (reencode0_addr),
    .wdata (reencode0_wdata),
    .rdata (reencode0_rdata)
  );

  logic        reencode1_ce;
  logic        reencode1_we;
  logic [7:0]  reencode1_addr;
  logic [33:0] reencode1_wdata;
  logic [33:0] reencode1_rdata;

  frltx_sram_256x34 u_reencode_buffer_1 (
    .clk   (core_clk_root),
    .ce    (reencode1_ce),
    .we    (reencode1_we),
    .addr  (reencode1_addr),
    .wdata (reencode1_wdata),
    .rdata (reencode1_rdata)
  );

  logic        fifo0_wr_en;
  logic [39:0] fifo0_wr_data;
  logic        log0_valid;
  logic [63:0] log0_record;

  frltx_lane #(
    .LANE       (0),
    .RULE_COUNT (RULE_COUNT)
  ) u_lane_0 (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lane_active    (lane_active[0]),
    .pipe_run       (pipe_run),
    .hold_req       (hold_req),
    .buf0_ce        (reencode0_ce),
    .buf0_we        (reencode0_we),
    .buf0_addr      (reencode0_addr),
    .buf0_wdata     (reencode0_wdata),
    .buf0_rdata     (reencode0_rdata),
    .buf1_ce        (reencode1_ce),
    .buf1_we        (reencode1_we),
    .buf1_addr      (reencode1_addr),
    .buf1_wdata     (reencode1_wdata),
    .buf1_rdata     (reencode1_rdata),
    .buf_wr_en      (buf0_wr_en),
    .buf_wr_sel     (buf0_wr_sel),
    .buf_wr_addr    (buf0_wr_addr),
    .buf_wr_data    (buf0_wr_data),
    .buf_block_done (buf0_block_done),
    .win_hit        (win_hit[0]),
    .win_index      (win_index[6*0 +: 6]),
    .win_kind       (win_kind[3*0 +: 3]),
    .win_mask       (win_mask[16*0 +: 16]),
    .fifo_wr_en     (fifo0_wr_en),
    .fifo_wr_data   (fifo0_wr_data),
    .char_sent      (char_sent[0]),
    .log_valid      (log0_valid),
    .log_record     (log0_record)
  );

  // ---------------------------------------------------------------------------
  // Lane 1
  // ---------------------------------------------------------------------------

  logic        pat1_ce;
  logic        pat1_we;
  logic [7:0]  pat1_addr;
  logic [PATTERN_BITS-1:0] pat1_wdata;
  logic [PATTERN_BITS-1:0] pat1_rdata;
  logic        pkt1_ce;
  logic        pkt1_we;
  logic [7:0]  pkt1_addr;
  logic [31:0] pkt1_wdata;
  logic [31:0] pkt1_rdata;
  logic        buf1_wr_en;
  logic        buf1_wr_sel;
  logic [7:0]  buf1_wr_addr;
  logic [33:0] buf1_wr_data;
  logic        buf1_block_done;

  frltx_lane_assembler #(
    .LANE          (1),
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_assembler_1 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .pipe_run         (pipe_run),
    .hold_req         (hold_req),
    .command_valid    (command_valid[1]),
    .command_marker   (command_marker[1]),
    .command_kind     (command_kind[1]),
    .command_value    (command_value[1]),
    .command_position (command_position[1]),
    .command_buffer   (command_buffer[1]),
    .pat_ce           (pat1_ce),
    .pat_we           (pat1_we),
    .pat_addr         (pat1_addr),
    .pat_wdata        (pat1_wdata),
    .pat_rdata        (pat1_rdata),
    .pkt_ce           (pkt1_ce),
    .pkt_we           (pkt1_we),
    .pkt_addr         (pkt1_addr),
    .pkt_wdata        (pkt1_wdata),
    .pkt_rdata        (pkt1_rdata),
    .tbl_wr_req       (tbl_wr_req[1]),
    .tbl_wr_table     (tbl_wr_table),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_wr_ack       (tbl_wr_ack[1]),
    .buf_wr_en        (buf1_wr_en),
    .buf_wr_sel       (buf1_wr_sel),
    .buf_wr_addr      (buf1_wr_addr),
    .buf_wr_data      (buf1_wr_data),
    .buf_block_done   (buf1_block_done)
  );

  frltx_sram_pattern #(
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_pattern_table_1 (
    .clk   (core_clk_root),
    .ce    (pat1_ce),
    .we    (pat1_we),
    .addr  (pat1_addr),
    .wdata (pat1_wdata),
    .rdata (pat1_rdata)
  );

  frltx_sram_256x32 u_packet_table_1 (
    .clk   (core_clk_root),
    .ce    (pkt1_ce),
    .we    (pkt1_we),
    .addr  (pkt1_addr),
    .wdata (pkt1_wdata),
    .rdata (pkt1_rdata)
  );

  logic        reencode2_ce;
  logic        reencode2_we;
  logic [7:0]  reencode2_addr;
  logic [33:0] reencode2_wdata;
  logic [33:0] reencode2_rdata;

  frltx_sram_256x34 u_reencode_buffer_2 (
    .clk   (core_clk_root),
    .ce    (reencode2_ce),
    .we    (reencode2_we),
    .addr  (reencode2_addr),
    .wdata (reencode2_wdata),
    .rdata (reencode2_rdata)
  );

  logic        reencode3_ce;
  logic        reencode3_we;
  logic [7:0]  reencode3_addr;
  logic [33:0] reencode3_wdata;
  logic [33:0] reencode3_rdata;

  frltx_sram_256x34 u_reencode_buffer_3 (
    .clk   (core_clk_root),
    .ce    (reencode3_ce),
    .we    (reencode3_we),
    .addr  (reencode3_addr),
    .wdata (reencode3_wdata),
    .rdata (reencode3_rdata)
  );

  logic        fifo1_wr_en;
  logic [39:0] fifo1_wr_data;
  logic        log1_valid;
  logic [63:0] log1_record;

  frltx_lane #(
    .LANE       (1),
    .RULE_COUNT (RULE_COUNT)
  ) u_lane_1 (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lane_active    (lane_active[1]),
    .pipe_run       (pipe_run),
    .hold_req       (hold_req),
    .buf0_ce        (reencode2_ce),
    .buf0_we        (reencode2_we),
    .buf0_addr      (reencode2_addr),
    .buf0_wdata     (reencode2_wdata),
    .buf0_rdata     (reencode2_rdata),
    .buf1_ce        (reencode3_ce),
    .buf1_we        (reencode3_we),
    .buf1_addr      (reencode3_addr),
    .buf1_wdata     (reencode3_wdata),
    .buf1_rdata     (reencode3_rdata),
    .buf_wr_en      (buf1_wr_en),
    .buf_wr_sel     (buf1_wr_sel),
    .buf_wr_addr    (buf1_wr_addr),
    .buf_wr_data    (buf1_wr_data),
    .buf_block_done (buf1_block_done),
    .win_hit        (win_hit[1]),
    .win_index      (win_index[6*1 +: 6]),
    .win_kind       (win_kind[3*1 +: 3]),
    .win_mask       (win_mask[16*1 +: 16]),
    .fifo_wr_en     (fifo1_wr_en),
    .fifo_wr_data   (fifo1_wr_data),
    .char_sent      (char_sent[1]),
    .log_valid      (log1_valid),
    .log_record     (log1_record)
  );

  // ---------------------------------------------------------------------------
  // Lane 2
  // ---------------------------------------------------------------------------

  logic        pat2_ce;
  logic        pat2_we;
  logic [7:0]  pat2_addr;
  logic [PATTERN_BITS-1:0] pat2_wdata;
  logic [PATTERN_BITS-1:0] pat2_rdata;
  logic        pkt2_ce;
  logic        pkt2_we;
  logic [7:0]  pkt2_addr;
  logic [31:0] pkt2_wdata;
  logic [31:0] pkt2_rdata;
  logic        buf2_wr_en;
  logic        buf2_wr_sel;
  logic [7:0]  buf2_wr_addr;
  logic [33:0] buf2_wr_data;
  logic        buf2_block_done;

  frltx_lane_assembler #(
    .LANE          (2),
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_assembler_2 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .pipe_run         (pipe_run),
    .hold_req         (hold_req),
    .command_valid    (command_valid[2]),
    .command_marker   (command_marker[2]),
    .command_kind     (command_kind[2]),
    .command_value    (command_value[2]),
    .command_position (command_position[2]),
    .command_buffer   (command_buffer[2]),
    .pat_ce           (pat2_ce),
    .pat_we           (pat2_we),
    .pat_addr         (pat2_addr),
    .pat_wdata        (pat2_wdata),
    .pat_rdata        (pat2_rdata),
    .pkt_ce           (pkt2_ce),
    .pkt_we           (pkt2_we),
    .pkt_addr         (pkt2_addr),
    .pkt_wdata        (pkt2_wdata),
    .pkt_rdata        (pkt2_rdata),
    .tbl_wr_req       (tbl_wr_req[2]),
    .tbl_wr_table     (tbl_wr_table),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_wr_ack       (tbl_wr_ack[2]),
    .buf_wr_en        (buf2_wr_en),
    .buf_wr_sel       (buf2_wr_sel),
    .buf_wr_addr      (buf2_wr_addr),
    .buf_wr_data      (buf2_wr_data),
    .buf_block_done   (buf2_block_done)
  );

  frltx_sram_pattern #(
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_pattern_table_2 (
    .clk   (core_clk_root),
    .ce    (pat2_ce),
    .we    (pat2_we),
    .addr  (pat2_addr),
    .wdata (pat2_wdata),
    .rdata (pat2_rdata)
  );

  frltx_sram_256x32 u_packet_table_2 (
    .clk   (core_clk_root),
    .ce    (pkt2_ce),
    .we    (pkt2_we),
    .addr  (pkt2_addr),
    .wdata (pkt2_wdata),
    .rdata (pkt2_rdata)
  );

  logic        reencode4_ce;
  logic        reencode4_we;
  logic [7:0]  reencode4_addr;
  logic [33:0] reencode4_wdata;
  logic [33:0] reencode4_rdata;

  frltx_sram_256x34 u_reencode_buffer_4 (
    .clk   (core_clk_root),
    .ce    (reencode4_ce),
    .we    (reencode4_we),
    .addr  (reencode4_addr),
    .wdata (reencode4_wdata),
    .rdata (reencode4_rdata)
  );

  logic        reencode5_ce;
  logic        reencode5_we;
  logic [7:0]  reencode5_addr;
  logic [33:0] reencode5_wdata;
  logic [33:0] reencode5_rdata;

  frltx_sram_256x34 u_reencode_buffer_5 (
    .clk   (core_clk_root),
    .ce    (reencode5_ce),
    .we    (reencode5_we),
    .addr  (reencode5_addr),
    .wdata (reencode5_wdata),
    .rdata (reencode5_rdata)
  );

  logic        fifo2_wr_en;
  logic [39:0] fifo2_wr_data;
  logic        log2_valid;
  logic [63:0] log2_record;

  frltx_lane #(
    .LANE       (2),
    .RULE_COUNT (RULE_COUNT)
  ) u_lane_2 (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lane_active    (lane_active[2]),
    .pipe_run       (pipe_run),
    .hold_req       (hold_req),
    .buf0_ce        (reencode4_ce),
    .buf0_we        (reencode4_we),
    .buf0_addr      (reencode4_addr),
    .buf0_wdata     (reencode4_wdata),
    .buf0_rdata     (reencode4_rdata),
    .buf1_ce        (reencode5_ce),
    .buf1_we        (reencode5_we),
    .buf1_addr      (reencode5_addr),
    .buf1_wdata     (reencode5_wdata),
    .buf1_rdata     (reencode5_rdata),
    .buf_wr_en      (buf2_wr_en),
    .buf_wr_sel     (buf2_wr_sel),
    .buf_wr_addr    (buf2_wr_addr),
    .buf_wr_data    (buf2_wr_data),
    .buf_block_done (buf2_block_done),
    .win_hit        (win_hit[2]),
    .win_index      (win_index[6*2 +: 6]),
    .win_kind       (win_kind[3*2 +: 3]),
    .win_mask       (win_mask[16*2 +: 16]),
    .fifo_wr_en     (fifo2_wr_en),
    .fifo_wr_data   (fifo2_wr_data),
    .char_sent      (char_sent[2]),
    .log_valid      (log2_valid),
    .log_record     (log2_record)
  );

  // ---------------------------------------------------------------------------
  // Lane 3
  // ---------------------------------------------------------------------------

  logic        pat3_ce;
  logic        pat3_we;
  logic [7:0]  pat3_addr;
  logic [PATTERN_BITS-1:0] pat3_wdata;
  logic [PATTERN_BITS-1:0] pat3_rdata;
  logic        pkt3_ce;
  logic        pkt3_we;
  logic [7:0]  pkt3_addr;
  logic [31:0] pkt3_wdata;
  logic [31:0] pkt3_rdata;
  logic        buf3_wr_en;
  logic        buf3_wr_sel;
  logic [7:0]  buf3_wr_addr;
  logic [33:0] buf3_wr_data;
  logic        buf3_block_done;

  frltx_lane_assembler #(
    .LANE          (3),
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_assembler_3 (
    .clk              (core_clk_root),
    .rst              (core_rst),
    .pipe_run         (pipe_run),
    .hold_req         (hold_req),
    .command_valid    (command_valid[3]),
    .command_marker   (command_marker[3]),
    .command_kind     (command_kind[3]),
    .command_value    (command_value[3]),
    .command_position (command_position[3]),
    .command_buffer   (command_buffer[3]),
    .pat_ce           (pat3_ce),
    .pat_we           (pat3_we),
    .pat_addr         (pat3_addr),
    .pat_wdata        (pat3_wdata),
    .pat_rdata        (pat3_rdata),
    .pkt_ce           (pkt3_ce),
    .pkt_we           (pkt3_we),
    .pkt_addr         (pkt3_addr),
    .pkt_wdata        (pkt3_wdata),
    .pkt_rdata        (pkt3_rdata),
    .tbl_wr_req       (tbl_wr_req[3]),
    .tbl_wr_table     (tbl_wr_table),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_wr_ack       (tbl_wr_ack[3]),
    .buf_wr_en        (buf3_wr_en),
    .buf_wr_sel       (buf3_wr_sel),
    .buf_wr_addr      (buf3_wr_addr),
    .buf_wr_data      (buf3_wr_data),
    .buf_block_done   (buf3_block_done)
  );

  frltx_sram_pattern #(
    .LONG_PATTERNS (LONG_PATTERNS)
  ) u_pattern_table_3 (
    .clk   (core_clk_root),
    .ce    (pat3_ce),
    .we    (pat3_we),
    .addr  (pat3_addr),
    .wdata (pat3_wdata),
    .rdata (pat3_rdata)
  );

  frltx_sram_256x32 u_packet_table_3 (
    .clk   (core_clk_root),
    .ce    (pkt3_ce),
    .we    (pkt3_we),
    .addr  (pkt3_addr),
    .wdata (pkt3_wdata),
    .rdata (pkt3_rdata)
  );

  logic        reencode6_ce;
  logic        reencode6_we;
  logic [7:0]  reencode6_addr;
  logic [33:0] reencode6_wdata;
  logic [33:0] reencode6_rdata;

  frltx_sram_256x34 u_reencode_buffer_6 (
    .clk   (core_clk_root),
    .ce    (reencode6_ce),
    .we    (reencode6_we),
    .addr  (reencode6_addr),
    .wdata (reencode6_wdata),
    .rdata (reencode6_rdata)
  );

  logic        reencode7_ce;
  logic        reencode7_we;
  logic [7:0]  reencode7_addr;
  logic [33:0] reencode7_wdata;
  logic [33:0] reencode7_rdata;

  frltx_sram_256x34 u_reencode_buffer_7 (
    .clk   (core_clk_root),
    .ce    (reencode7_ce),
    .we    (reencode7_we),
    .addr  (reencode7_addr),
    .wdata (reencode7_wdata),
    .rdata (reencode7_rdata)
  );

  logic        fifo3_wr_en;
  logic [39:0] fifo3_wr_data;
  logic        log3_valid;
  logic [63:0] log3_record;

  frltx_lane #(
    .LANE       (3),
    .RULE_COUNT (RULE_COUNT)
  ) u_lane_3 (
    .clk            (core_clk_root),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lane_active    (lane_active[3]),
    .pipe_run       (pipe_run),
    .hold_req       (hold_req),
    .buf0_ce        (reencode6_ce),
    .buf0_we        (reencode6_we),
    .buf0_addr      (reencode6_addr),
    .buf0_wdata     (reencode6_wdata),
    .buf0_rdata     (reencode6_rdata),
    .buf1_ce        (reencode7_ce),
    .buf1_we        (reencode7_we),
    .buf1_addr      (reencode7_addr),
    .buf1_wdata     (reencode7_wdata),
    .buf1_rdata     (reencode7_rdata),
    .buf_wr_en      (buf3_wr_en),
    .buf_wr_sel     (buf3_wr_sel),
    .buf_wr_addr    (buf3_wr_addr),
    .buf_wr_data    (buf3_wr_data),
    .buf_block_done (buf3_block_done),
    .win_hit        (win_hit[3]),
    .win_index      (win_index[6*3 +: 6]),
    .win_kind       (win_kind[3*3 +: 3]),
    .win_mask       (win_mask[16*3 +: 16]),
    .fifo_wr_en     (fifo3_wr_en),
    .fifo_wr_data   (fifo3_wr_data),
    .char_sent      (char_sent[3]),
    .log_valid      (log3_valid),
    .log_record     (log3_record)
  );

  // ===========================================================================
  // PHY FIFOs
  // ===========================================================================

  logic [3:0] almost_full;
  logic [3:0] start_ready;
  logic [3:0] fifo_empty;
  logic       phy_start;

  // A FIFO whose write side is in reset reports almost_full itself, so the
  // hold covers it without a term of its own.
  assign hold_req = |(almost_full & lane_active);

  frltx_phy_start u_phy_start (
    .core_clk      (core_clk_root),
    .fifo_core_rst (fifo_core_rst),
    .phy_clk       (phy_clk_root),
    .fifo_phy_rst  (fifo_phy_rst),
    .lane_active   (lane_active),
    .start_ready   (start_ready),
    .empty         (fifo_empty),
    .pipe_run      (pipe_run),
    .start         (phy_start),
    .started       (phy_started)
  );

  frltx_phy_fifo u_phy_fifo_0 (
    .core_clk      (core_clk_root),
    .fifo_core_rst (fifo_core_rst),
    .wr_en         (fifo0_wr_en),
    .wr_data       (fifo0_wr_data),
    .almost_full   (almost_full[0]),
    .start_ready   (start_ready[0]),
    .empty         (fifo_empty[0]),
    .phy_clk       (phy_clk_root),
    .fifo_phy_rst  (fifo_phy_rst),
    .start         (phy_start),
    .tx_data       (phy_tx_data[40*0 +: 40]),
    .tx_valid      (phy_tx_valid[0])
  );

  frltx_phy_fifo u_phy_fifo_1 (
    .core_clk      (core_clk_root),
    .fifo_core_rst (fifo_core_rst),
    .wr_en         (fifo1_wr_en),
    .wr_data       (fifo1_wr_data),
    .almost_full   (almost_full[1]),
    .start_ready   (start_ready[1]),
    .empty         (fifo_empty[1]),
    .phy_clk       (phy_clk_root),
    .fifo_phy_rst  (fifo_phy_rst),
    .start         (phy_start),
    .tx_data       (phy_tx_data[40*1 +: 40]),
    .tx_valid      (phy_tx_valid[1])
  );

  frltx_phy_fifo u_phy_fifo_2 (
    .core_clk      (core_clk_root),
    .fifo_core_rst (fifo_core_rst),
    .wr_en         (fifo2_wr_en),
    .wr_data       (fifo2_wr_data),
    .almost_full   (almost_full[2]),
    .start_ready   (start_ready[2]),
    .empty         (fifo_empty[2]),
    .phy_clk       (phy_clk_root),
    .fifo_phy_rst  (fifo_phy_rst),
    .start         (phy_start),
    .tx_data       (phy_tx_data[40*2 +: 40]),
    .tx_valid      (phy_tx_valid[2])
  );

  frltx_phy_fifo u_phy_fifo_3 (
    .core_clk      (core_clk_root),
    .fifo_core_rst (fifo_core_rst),
    .wr_en         (fifo3_wr_en),
    .wr_data       (fifo3_wr_data),
    .almost_full   (almost_full[3]),
    .start_ready   (start_ready[3]),
    .empty         (fifo_empty[3]),
    .phy_clk       (phy_clk_root),
    .fifo_phy_rst  (fifo_phy_rst),
    .start         (phy_start),
    .tx_data       (phy_tx_data[40*3 +: 40]),
    .tx_valid      (phy_tx_valid[3])
  );

  // ===========================================================================
  // Fault log
  // ===========================================================================

  logic        log0_ce;
  logic        log0_we;
  logic [7:0]  log0_addr;
  logic [63:0] log0_wdata;
  logic [63:0] log0_rdata;
  logic        log1_ce;
  logic        log1_we;
  logic [7:0]  log1_addr;
  logic [63:0] log1_wdata;
  logic [63:0] log1_rdata;

  frltx_fault_log u_fault_log_logic (
    .clk           (core_clk_root),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .log_valid     ({log3_valid, log2_valid, log1_valid, log0_valid}),
    .log_record    ({log3_record, log2_record, log1_record, log0_record}),
    .log_swap_cmd  (log_swap_cmd),
    .log_rd_en     (log_rd_en),
    .log_rd_addr   (log_rd_addr),
    .log_rd_valid  (log_rd_valid),
    .log_rd_data   (log_rd_data),
    .read_count    (log_read_count),
    .read_full     (log_read_full),
    .read_dropped  (log_read_dropped),
    .fill_count    (log_fill_count),
    .filling_index (log_filling_index),
    .fill_full     (log_fill_full),
    .log0_ce       (log0_ce),
    .log0_we       (log0_we),
    .log0_addr     (log0_addr),
    .log0_wdata    (log0_wdata),
    .log0_rdata    (log0_rdata),
    .log1_ce       (log1_ce),
    .log1_we       (log1_we),
    .log1_addr     (log1_addr),
    .log1_wdata    (log1_wdata),
    .log1_rdata    (log1_rdata)
  );

  frltx_sram_256x64 u_fault_log_0 (
    .clk   (core_clk_root),
    .ce    (log0_ce),
    .we    (log0_we),
    .addr  (log0_addr),
    .wdata (log0_wdata),
    .rdata (log0_rdata)
  );

  frltx_sram_256x64 u_fault_log_1 (
    .clk   (core_clk_root),
    .ce    (log1_ce),
    .we    (log1_we),
    .addr  (log1_addr),
    .wdata (log1_wdata),
    .rdata (log1_rdata)
  );

  // ===========================================================================
  // Capture bus
  // ===========================================================================

  frltx_capture_pipe u_capture_pipe (
    .clk          (bus_clk_root),
    .rst          (bus_rst),
    .cap_in_data  (cap_in_data),
    .cap_in_ecc   (cap_in_ecc),
    .cap_out_data (cap_out_data),
    .cap_out_ecc  (cap_out_ecc)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The chains are stitched into the netlist after placement. Until then
  // scan_in has no load and scan_out is held low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

endmodule
