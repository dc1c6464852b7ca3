// =============================================================================
// frltx_phy_fifo.sv - lane word FIFO from core_clk to phy_clk
// =============================================================================

module frltx_phy_fifo
  import frltx_pkg::*;
(
  input  logic        core_clk,
  input  logic        fifo_core_rst,
  input  logic        wr_en,
  input  logic [39:0] wr_data,
  output logic        almost_full,
  output logic        start_ready,
  output logic        empty,

  input  logic        phy_clk,
  input  logic        fifo_phy_rst,
  input  logic        start,
  output logic [39:0] tx_data,
  output logic        tx_valid
);

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic        staged_q;
  logic [39:0] staged_data_q;
  logic [39:0] storage_q [FIFO_DEPTH];
  logic [4:0]  write_binary_q;
  logic [4:0]  write_gray_q;
  logic [4:0]  write_binary_next;

  // The word is staged next to the storage first, because the lane drives
  // wr_en from across the block. Writes are dropped while either side is
  // in reset.
  always_ff @(posedge core_clk) begin
    if (fifo_core_rst) begin
      staged_q <= 1'b0;
    end else begin
      staged_q <= wr_en;
    end
  end

  always_ff @(posedge core_clk) begin
    if (wr_en) begin
      staged_data_q <= wr_data;
    end
  end

  assign write_binary_next = write_binary_q + 5'd1;

  always_ff @(posedge core_clk) begin
    if (fifo_core_rst) begin
      write_binary_q <= 5'd0;
      write_gray_q   <= 5'd0;
    end else if (staged_q) begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= to_gray(write_binary_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (staged_q) begin
      storage_q[write_binary_q[3:0]] <= staged_data_q;
    end
  end

  // Level against the synchronized read pointer
  logic [4:0] read_gray_q;
  logic [4:0] read_gray_core;
  logic [4:0] level;

  frltx_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk (core_clk),
    .rst (fifo_core_rst),
    .d   (read_gray_q),
    .q   (read_gray_core)
  );

  // The staged word counts, so the hold reaches the lane as early as
  // without the staging register.
  assign level = write_binary_q + 5'(staged_q) - to_binary(read_gray_core);

  always_ff @(posedge core_clk) begin
    if (fifo_core_rst) begin
      almost_full <= 1'b1;
      start_ready <= 1'b0;
      empty       <= 1'b1;
    end else begin
      almost_full <= level >= 5'(FIFO_ALMOST_FULL);
      start_ready <= level >= 5'(FIFO_START_LEVEL);
      empty       <= level == 5'd0;
    end
  end

  // ===========================================================================
  // PHY side
  // ===========================================================================

  logic [4:0] read_binary_q;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_phy;
  logic       read;

  frltx_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk (phy_clk),
    .rst (fifo_phy_rst),
    .d   (write_gray_q),
    .q   (write_gray_phy)
  );

  assign read             = start & (read_gray_q != write_gray_phy);
  assign read_binary_next = read_binary_q + 5'd1;

  always_ff @(posedge phy_clk) begin
    if (fifo_phy_rst) begin
      read_binary_q <= 5'd0;
      read_gray_q   <= 5'd0;
      tx_valid      <= 1'b0;
      tx_data       <= 40'd0;
    end else begin
      tx_valid <= read;
      tx_data  <= read ? storage_q[read_binary_q[3:0]] : 40'd0;
      if (read) begin
        read_binary_q <= read_binary_next;
        read_gray_q   <= to_gray(read_binary_next);
      end
    end
  end

endmodule
