// =============================================================================
// frltx_csr_regs.sv - register file, commands and status counters
// =============================================================================

module frltx_csr_regs
  import frltx_pkg::*;
#(
  parameter int RULE_COUNT    = 48,
  parameter bit LONG_PATTERNS = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Requests from the register port
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,

  // Control
  output logic        run,
  output logic        four_lanes,
  output logic        rearm,
  output logic        seq_swap_cmd,
  output logic        log_swap_cmd,

  // Rule bank
  output logic        rule_wr_en,
  output logic [8:0]  rule_addr,
  output logic [31:0] rule_wdata,
  output logic        rule_rd_en,
  input  logic        rule_rd_valid,
  input  logic [31:0] rule_rd_data,

  // Fault log window
  output logic        log_rd_en,
  output logic [8:0]  log_rd_addr,
  input  logic        log_rd_valid,
  input  logic [31:0] log_rd_data,

  // Status
  input  logic        pipe_run,
  input  logic        hold_req,
  input  logic        running,
  input  logic        rearmed,
  input  logic        swap_pending,
  input  logic        active_table,
  input  logic [15:0] sb_count,
  input  logic [3:0]  lane_char_sent,
  input  logic [8:0]  log_read_count,
  input  logic        log_read_full,
  input  logic [31:0] log_read_dropped,
  input  logic [8:0]  log_fill_count,
  input  logic        log_filling_index,
  input  logic        log_fill_full,
  input  logic        phy_started
);

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic        request_pending;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [31:0] request_wdata;
  logic        request_local;
  logic        request_rule;
  logic        request_log;
  logic        waiting_rule;
  logic        waiting_log;

  logic        address_local;
  logic        address_rule;
  logic        address_log;

  assign address_local = req_addr < 14'h000E;
  assign address_rule  = (req_addr[13:9] == 5'b00100) && (32'(req_addr[8:3]) < RULE_COUNT);
  assign address_log   = req_addr[13:9] == 5'b01000;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
      request_write   <= 1'b0;
      request_addr    <= '0;
      request_wdata   <= '0;
      request_local   <= 1'b0;
      request_rule    <= 1'b0;
      request_log     <= 1'b0;
    end else begin
      if (req_valid) begin
        request_pending <= 1'b1;
        request_write   <= req_write;
        request_addr    <= req_addr[8:0];
        request_wdata   <= req_wdata;
        request_local   <= address_local;
        request_rule    <= address_rule;
        request_log     <= address_log;
      end else if (request_pending) begin
        request_pending <= 1'b0;
      end
    end
  end

  assign rule_addr   = request_addr[8:0];
  assign rule_wdata  = request_wdata;
  assign log_rd_addr = request_addr[8:0];

  // ---------------------------------------------------------------------------
  // Control and command registers
  // ---------------------------------------------------------------------------

  logic write_control;
  logic write_command;
  logic counter_clear;

  assign write_control = request_pending && request_write && request_local && (request_addr[3:0] == ADDR_CONTROL[3:0]);
  assign write_command = request_pending && request_write && request_local && (request_addr[3:0] == ADDR_COMMAND[3:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      run           <= 1'b0;
      four_lanes    <= 1'b1;
      rearm         <= 1'b0;
      seq_swap_cmd  <= 1'b0;
      log_swap_cmd  <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      seq_swap_cmd  <= write_command && request_wdata[0];
      log_swap_cmd  <= write_command && request_wdata[1];
      counter_clear <= write_command && request_wdata[2];

      if (write_control) begin
        run   <= request_wdata[0];
        rearm <= request_wdata[2];
      end

      // The lane count is fixed while the pipeline runs.
      if (write_control && !running) begin
        four_lanes <= request_wdata[1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rule and log accesses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rule_wr_en   <= 1'b0;
      rule_rd_en   <= 1'b0;
      log_rd_en    <= 1'b0;
      waiting_rule <= 1'b0;
      waiting_log  <= 1'b0;
    end else begin
      rule_wr_en <= request_pending && request_write && request_rule && !request_addr[2];
      rule_rd_en <= request_pending && !request_write && request_rule;
      log_rd_en  <= request_pending && !request_write && request_log;

      if (request_pending && !request_write && request_rule) begin
        waiting_rule <= 1'b1;
      end else if (rule_rd_valid) begin
        waiting_rule <= 1'b0;
      end

      if (request_pending && !request_write && request_log) begin
        waiting_log <= 1'b1;
      end else if (log_rd_valid) begin
        waiting_log <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  logic pipe_run_q;
  logic hold_q;
  logic advance;
  logic held;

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
  assign held    = pipe_run_q & hold_q;

  logic counter_enable;
  logic counter_clk;

  assign counter_enable = pipe_run_q | counter_clear | (|lane_char_sent);

  frltx_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .rst         (rst),
    .gclk        (counter_clk)
  );

  logic [31:0] active_cycles;
  logic [31:0] held_cycles;
  logic [31:0] lane_chars [LANE_COUNT];

  always_ff @(posedge counter_clk) begin
    if (rst || counter_clear) begin
      active_cycles <= '0;
      held_cycles   <= '0;
    end else begin
      if (advance) begin
        active_cycles <= active_cycles + 32'd1;
      end
      if (held) begin
        held_cycles <= held_cycles + 32'd1;
      end
    end
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane_chars
    always_ff @(posedge counter_clk) begin
      if (rst || counter_clear) begin
        lane_chars[lane] <= '0;
      end else if (lane_char_sent[lane]) begin
        lane_chars[lane] <= lane_chars[lane] + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The register is chosen by a one-hot select decoded when the request is
  // taken, which keeps the 14-way read mux to an AND-OR tree.
  localparam int LOCAL_COUNT     = 14;
  localparam int DESIGN_REVISION = 2;

  logic [LOCAL_COUNT-1:0] request_select;
  logic [31:0]            local_value [LOCAL_COUNT];
  logic [31:0]            local_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_select <= '0;
    end else if (req_valid) begin
      request_select <= address_local ? LOCAL_COUNT'(1) << req_addr[3:0] : '0;
    end
  end

  // Local registers by word address
  assign local_value[0]  = ID_VALUE;
  assign local_value[1]  = {14'd0, 2'(LONG_PATTERNS), 4'(DESIGN_REVISION), 4'd4, 8'(RULE_COUNT)};
  assign local_value[2]  = {29'd0, rearm, four_lanes, run};
  assign local_value[3]  = '0;
  assign local_value[4]  = {25'd0, rearmed, phy_started, log_fill_full, log_filling_index, active_table, swap_pending, running};
  assign local_value[5]  = {16'd0, sb_count};
  assign local_value[6]  = active_cycles;
  assign local_value[7]  = held_cycles;
  assign local_value[8]  = lane_chars[0];
  assign local_value[9]  = lane_chars[1];
  assign local_value[10] = lane_chars[2];
  assign local_value[11] = lane_chars[3];
  assign local_value[12] = {7'd0, log_fill_count, 6'd0, log_read_full, log_read_count};
  assign local_value[13] = log_read_dropped;

  always_comb begin
    local_data = '0;
    for (int index = 0; index < LOCAL_COUNT; index++) begin
      local_data = local_data | (local_value[index] & {32{request_select[index]}});
    end
  end

  logic request_immediate;

  assign request_immediate = request_pending && (request_write || !(request_rule || request_log));

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= 1'b0;
      if (request_immediate) begin
        rsp_valid <= 1'b1;
        if (request_write || !request_local) begin
          rsp_rdata <= '0;
        end else begin
          rsp_rdata <= local_data;
        end
      end else if (waiting_rule && rule_rd_valid) begin
        rsp_valid <= 1'b1;
        rsp_rdata <= rule_rd_data;
      end else if (waiting_log && log_rd_valid) begin
        rsp_valid <= 1'b1;
        rsp_rdata <= log_rd_data;
      end
    end
  end

endmodule
