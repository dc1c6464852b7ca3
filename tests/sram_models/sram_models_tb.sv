// =============================================================================
// sram_models_tb.sv - access rules of the five SRAM models
// =============================================================================

`timescale 1ns/1ps

module sram_models_tb;

  localparam int CYCLES = 4000;

  logic        clk = 1'b0;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [127:0] wdata;

  logic [127:0] rd_256x128;
  logic [63:0] rd_256x64;
  logic [31:0] rd_256x32;
  logic [63:0] rd_128x64;
  logic [33:0] rd_256x34;

  // ---------------------------------------------------------------------------
  // Models under test
  // ---------------------------------------------------------------------------

  fakeram_256x128 u_256x128 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rd_256x128)
  );

  fakeram_256x64 u_256x64 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rd_256x64)
  );

  fakeram7_256x32 u_256x32 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[31:0]),
    .rd_out  (rd_256x32)
  );

  // The 128-word model sees the low seven address bits only, so the sequence
  // below keeps addr[7] at 0.
  fakeram7_128x64 u_128x64 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata[63:0]),
    .rd_out  (rd_128x64)
  );

  fakeram7_256x34 u_256x34 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[33:0]),
    .rd_out  (rd_256x34)
  );

  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  logic [127:0] reference_memory [128];
  logic        reference_written [128];
  logic [127:0] reference_read;
  logic        reference_known;
  int          errors;

  task automatic access(input logic enable, input logic write, input logic [6:0] address,
                        input logic [127:0] data);
    ce    = enable;
    we    = write;
    addr  = {1'b0, address};
    wdata = data;
    @(posedge clk);
    if (enable) begin
      reference_known = reference_written[address];
      reference_read  = reference_memory[address];
      if (write) begin
        reference_memory[address]  = data;
        reference_written[address] = 1'b1;
      end
    end
    #0.5;
    if (reference_known) begin
      if (rd_256x128 !== reference_read) begin
        errors++;
        if (errors < 20) $display("256x128 addr %0d read %h expected %h", address, rd_256x128, reference_read);
      end
      if (rd_256x64 !== reference_read[63:0]) begin
        errors++;
        if (errors < 20) $display("256x64 addr %0d read %h expected %h", address, rd_256x64, reference_read[63:0]);
      end
      if (rd_256x32 !== reference_read[31:0]) begin
        errors++;
        if (errors < 20) $display("256x32 addr %0d read %h expected %h", address, rd_256x32, reference_read[31:0]);
      end
      if (rd_128x64 !== reference_read[63:0]) begin
        errors++;
        if (errors < 20) $display("128x64 addr %0d read %h expected %h", address, rd_128x64, reference_read[63:0]);
      end
      if (rd_256x34 !== reference_read[33:0]) begin
        errors++;
        if (errors < 20) $display("256x34 addr %0d read %h expected %h", address, rd_256x34, reference_read[33:0]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors          = 0;
    reference_known = 1'b0;
    for (int i = 0; i < 128; i++) begin
      reference_written[i] = 1'b0;
    end
    ce    = 1'b0;
    we    = 1'b0;
    addr  = '0;
    wdata = '0;
    @(posedge clk);

    // Overwrite and read before write
    access(1'b1, 1'b1, 7'd5, 128'h0011_2233_4455_6677_0123_4567_89AB_CDEF);
    access(1'b1, 1'b1, 7'd5, 128'h7766_5544_3322_1100_FEDC_BA98_7654_3210);
    access(1'b1, 1'b0, 7'd5, 128'h0);

    // Output holds while idle
    access(1'b0, 1'b1, 7'd5, {4{32'h5555_5555}});
    access(1'b0, 1'b0, 7'd9, 128'h0);

    // Random traffic
    for (int i = 0; i < CYCLES; i++) begin
      access(($urandom % 4) != 0, $urandom % 2 == 1, 7'($urandom % 16),
             {$urandom, $urandom, $urandom, $urandom});
    end

    if (errors == 0) begin
      $display("SRAM MODELS PASS");
    end else begin
      $display("SRAM MODELS FAIL %0d mismatches", errors);
      $error("SRAM model mismatch");
    end
    $finish;
  end

endmodule
