// =============================================================================
// frltx_rule_bank.sv - fault rules and per-lane winning rule
// =============================================================================

module frltx_rule_bank
  import frltx_pkg::LANE_COUNT;
#(
  parameter int RULE_COUNT = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pipe_run,
  input  logic        rearm_start,
  input  logic        hold_req,

  input  logic        rule_wr_en,
  input  logic [8:0]  rule_addr,
  input  logic [31:0] rule_wdata,
  input  logic        rule_rd_en,
  output logic        rule_rd_valid,
  output logic [31:0] rule_rd_data,

  output logic [3:0]  win_hit,
  output logic [23:0] win_index,
  output logic [11:0] win_kind,
  output logic [63:0] win_mask
);

  localparam int GROUP_SIZE  = 12;
  localparam int GROUP_COUNT = (RULE_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int SLOT_COUNT  = GROUP_COUNT * GROUP_SIZE;

  // Leaves of the priority trees, padded to powers of two
  localparam int GROUP_DEPTH  = 4;
  localparam int GROUP_LEAVES = 1 << GROUP_DEPTH;
  localparam int BANK_DEPTH   = (GROUP_COUNT <= 1) ? 0 :
                                (GROUP_COUNT <= 2) ? 1 :
                                (GROUP_COUNT <= 4) ? 2 : 3;
  localparam int BANK_LEAVES  = 1 << BANK_DEPTH;

  // Candidate word {index, kind, mask}
  localparam int CANDIDATE_BITS = 25;

  // ---------------------------------------------------------------------------
  // Per-rule results, padded to whole groups
  // ---------------------------------------------------------------------------

  logic [3:0]  rule_lane_hit  [SLOT_COUNT];
  logic [2:0]  rule_kind      [SLOT_COUNT];
  logic [15:0] rule_mask      [SLOT_COUNT];
  logic [31:0] rule_read_data [SLOT_COUNT];

  // ---------------------------------------------------------------------------
  // Per-group winners and read data
  // ---------------------------------------------------------------------------

  logic [3:0]                group_hit       [GROUP_COUNT];
  logic [CANDIDATE_BITS-1:0] group_data      [GROUP_COUNT][LANE_COUNT];
  logic                      group_read_done [GROUP_COUNT];
  logic [31:0]               group_read_data [GROUP_COUNT];

  for (genvar g = 0; g < GROUP_COUNT; g++) begin : g_group

    localparam int FIRST_RULE = g * GROUP_SIZE;

    // -------------------------------------------------------------------------
    // Local copies of the run, hold and register bus
    // -------------------------------------------------------------------------

    logic        pipe_run_q;
    logic        hold_q;
    logic        advance;
    logic        read_q;
    logic [8:0]  addr_q;
    logic [31:0] wdata_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        pipe_run_q <= 1'b0;
        hold_q     <= 1'b0;
        read_q     <= 1'b0;
        addr_q     <= 9'd0;
        wdata_q    <= 32'd0;
      end else begin
        pipe_run_q <= pipe_run;
        hold_q     <= hold_req;
        read_q     <= rule_rd_en;
        addr_q     <= rule_addr;
        wdata_q    <= rule_wdata;
      end
    end

    assign advance = pipe_run_q & ~hold_q;

    // -------------------------------------------------------------------------
    // Slot counter in read form
    // -------------------------------------------------------------------------

    // The counter holds the read block of the slot, {rsb, rblk} = slot block
    // minus one, so it starts at all ones and stays invalid through slot 0.
    logic [8:0]  count_char;
    logic [17:0] count_block;
    logic        count_valid;
    logic        count_block_end;
    logic        count_last;

    assign count_block_end = (count_char == 9'd509);
    assign count_last      = count_valid & count_block_end & (count_block[1:0] == 2'd3);

    always_ff @(posedge clk) begin
      if (rst | ~pipe_run_q) begin
        count_char  <= 9'd0;
        count_block <= '1;
        count_valid <= 1'b0;
      end else if (advance) begin
        if (count_block_end) begin
          count_char  <= 9'd0;
          count_block <= count_block + 18'd1;
          count_valid <= 1'b1;
        end else begin
          count_char <= count_char + 9'd1;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Compared position, one advance behind the counter
    // -------------------------------------------------------------------------

    // The rules register their compare, so they take the position that this
    // register will hold after the edge.
    logic        upcoming_valid;
    logic [15:0] upcoming_sb;
    logic [1:0]  upcoming_block;
    logic [8:0]  upcoming_char;
    logic        upcoming_last;
    logic        position_valid;
    logic [15:0] position_sb;
    logic [1:0]  position_block;
    logic [8:0]  position_char;
    logic        position_last;

    always_comb begin
      if (~pipe_run_q) begin
        upcoming_valid = 1'b0;
        upcoming_sb    = 16'd0;
        upcoming_block = 2'd0;
        upcoming_char  = 9'd0;
        upcoming_last  = 1'b0;
      end else if (advance) begin
        upcoming_valid = count_valid;
        upcoming_sb    = count_block[17:2];
        upcoming_block = count_block[1:0];
        upcoming_char  = count_char;
        upcoming_last  = count_last;
      end else begin
        upcoming_valid = position_valid;
        upcoming_sb    = position_sb;
        upcoming_block = position_block;
        upcoming_char  = position_char;
        upcoming_last  = position_last;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        position_valid <= 1'b0;
        position_sb    <= 16'd0;
        position_block <= 2'd0;
        position_char  <= 9'd0;
        position_last  <= 1'b0;
      end else begin
        position_valid <= upcoming_valid;
        position_sb    <= upcoming_sb;
        position_block <= upcoming_block;
        position_char  <= upcoming_char;
        position_last  <= upcoming_last;
      end
    end

    // -------------------------------------------------------------------------
    // Rules
    // -------------------------------------------------------------------------

    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_slot
      if (FIRST_RULE + i < RULE_COUNT) begin : g_rule

        // Rule and word are decoded ahead of the bus register, so each word
        // strobe reaches the window and period sums straight from a flop.
        logic [3:0] write_q;
        logic       arm_q;

        always_ff @(posedge clk) begin
          if (rst) begin
            write_q <= 4'd0;
          end else begin
            for (int w = 0; w < 4; w++) begin
              write_q[w] <= rule_wr_en & (rule_addr == {6'(FIRST_RULE + i), 3'(w)});
            end
          end
        end

        // The state is loaded by a word 0 write or a re-arm, the
        // configuration by the write alone
        always_ff @(posedge clk) begin
          arm_q <= ~rst & rule_wr_en & (rule_addr == {6'(FIRST_RULE + i), 3'd0}) | rearm_start;
        end

        frltx_fault_rule u_rule (
          .clk            (clk),
          .rst            (rst),
          .scan_en        (scan_en),
          .write_word     (write_q),
          .write_data     (wdata_q),
          .arm            (arm_q),
          .read_word      (addr_q[2:0]),
          .read_data      (rule_read_data[FIRST_RULE + i]),
          .advance        (advance),
          .position_last  (position_last),
          .upcoming_valid (upcoming_valid),
          .upcoming_sb    (upcoming_sb),
          .upcoming_block (upcoming_block),
          .upcoming_char  (upcoming_char),
          .lane_hit       (rule_lane_hit[FIRST_RULE + i]),
          .rule_kind      (rule_kind[FIRST_RULE + i]),
          .rule_mask      (rule_mask[FIRST_RULE + i])
        );

      end else begin : g_empty

        assign rule_lane_hit[FIRST_RULE + i]  = 4'd0;
        assign rule_kind[FIRST_RULE + i]      = 3'd0;
        assign rule_mask[FIRST_RULE + i]      = 16'd0;
        assign rule_read_data[FIRST_RULE + i] = 32'd0;

      end
    end

    // -------------------------------------------------------------------------
    // Priority tree within the group
    // -------------------------------------------------------------------------

    // Each level halves the candidates. The left one of a pair holds the
    // lower rule numbers, so it wins whenever it has a hit.
    for (genvar l = 0; l < LANE_COUNT; l++) begin : g_lane
      for (genvar level = 0; level <= GROUP_DEPTH; level++) begin : g_level

        localparam int WIDTH = GROUP_LEAVES >> level;

        logic                      hit  [WIDTH];
        logic [CANDIDATE_BITS-1:0] data [WIDTH];

        for (genvar j = 0; j < WIDTH; j++) begin : g_node
          if (level == 0 && j < GROUP_SIZE) begin : g_rule_leaf
            assign hit[j]  = rule_lane_hit[FIRST_RULE + j][l];
            assign data[j] = {6'(FIRST_RULE + j), rule_kind[FIRST_RULE + j], rule_mask[FIRST_RULE + j]};
          end else if (level == 0) begin : g_empty_leaf
            assign hit[j]  = 1'b0;
            assign data[j] = '0;
          end else begin : g_pair
            assign hit[j]  = g_level[level-1].hit[2*j] | g_level[level-1].hit[2*j+1];
            assign data[j] = g_level[level-1].hit[2*j] ? g_level[level-1].data[2*j] : g_level[level-1].data[2*j+1];
          end
        end

      end

      assign group_hit[g][l]  = g_level[GROUP_DEPTH].hit[0];
      assign group_data[g][l] = g_level[GROUP_DEPTH].data[0];
    end

    // -------------------------------------------------------------------------
    // Read mux within the group
    // -------------------------------------------------------------------------

    logic [31:0] read_select;

    always_comb begin
      read_select = 32'd0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (addr_q[8:3] == 6'(FIRST_RULE + i)) begin
          read_select = rule_read_data[FIRST_RULE + i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_read_done[g] <= 1'b0;
        group_read_data[g] <= 32'd0;
      end else begin
        group_read_done[g] <= read_q;
        if (read_q) begin
          group_read_data[g] <= read_select;
        end
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------

  logic [31:0] read_merge;

  always_comb begin
    read_merge = 32'd0;
    for (int g = 0; g < GROUP_COUNT; g++) begin
      read_merge = read_merge | group_read_data[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rule_rd_valid <= 1'b0;
      rule_rd_data  <= 32'd0;
    end else begin
      rule_rd_valid <= group_read_done[0];
      if (group_read_done[0]) begin
        rule_rd_data <= read_merge;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Winner across groups, registered at each lane
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANE_COUNT; l++) begin : g_winner

    logic                      pipe_run_q;
    logic                      hold_q;
    logic                      advance;
    logic                      best_hit;
    logic [CANDIDATE_BITS-1:0] best_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        pipe_run_q <= 1'b0;
        hold_q     <= 1'b0;
      end else begin
        pipe_run_q <= pipe_run;
        hold_q     <= hold_req;
      end
    end

    assign advance = pipe_run_q & ~hold_q;

    for (genvar level = 0; level <= BANK_DEPTH; level++) begin : g_level

      localparam int WIDTH = BANK_LEAVES >> level;

      logic                      hit  [WIDTH];
      logic [CANDIDATE_BITS-1:0] data [WIDTH];

      for (genvar j = 0; j < WIDTH; j++) begin : g_node
        if (level == 0 && j < GROUP_COUNT) begin : g_group_leaf
          assign hit[j]  = group_hit[j][l];
          assign data[j] = group_data[j][l];
        end else if (level == 0) begin : g_empty_leaf
          assign hit[j]  = 1'b0;
          assign data[j] = '0;
        end else begin : g_pair
          assign hit[j]  = g_level[level-1].hit[2*j] | g_level[level-1].hit[2*j+1];
          assign data[j] = g_level[level-1].hit[2*j] ? g_level[level-1].data[2*j] : g_level[level-1].data[2*j+1];
        end
      end

    end

    assign best_hit  = g_level[BANK_DEPTH].hit[0];
    assign best_data = g_level[BANK_DEPTH].data[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        win_hit[l]           <= 1'b0;
        win_index[6*l +: 6]  <= 6'd0;
        win_kind[3*l +: 3]   <= 3'd0;
        win_mask[16*l +: 16] <= 16'd0;
      end else if (advance) begin
        win_hit[l]           <= best_hit;
        win_index[6*l +: 6]  <= best_data[24:19];
        win_kind[3*l +: 3]   <= best_data[18:16];
        win_mask[16*l +: 16] <= best_data[15:0];
      end
    end

  end

endmodule
