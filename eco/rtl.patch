--- a/rtl/frltx.sv
+++ b/rtl/frltx.sv
@@ -178,6 +178,8 @@
   logic        log_rd_valid;
   logic [31:0] log_rd_data;
   logic        pipe_run;
+  logic        rearm;
+  logic        rearm_start;
   logic        hold_req;
   logic        running;
   logic        swap_pending;
@@ -206,6 +208,7 @@
     .rsp_rdata         (rsp_rdata),
     .run               (run),
     .four_lanes        (four_lanes),
+    .rearm             (rearm),
     .seq_swap_cmd      (seq_swap_cmd),
     .log_swap_cmd      (log_swap_cmd),
     .rule_wr_en        (rule_wr_en),
@@ -295,6 +298,7 @@
     .clk              (core_clk_root),
     .rst              (core_rst),
     .run              (run),
+    .rearm            (rearm),
     .four_lanes       (four_lanes),
     .seq_swap_cmd     (seq_swap_cmd),
     .swap_pending     (swap_pending),
@@ -316,6 +320,7 @@
     .seq_wr_data      (seq_wr_data),
     .seq_frame_busy   (seq_frame_busy),
     .pipe_run         (pipe_run),
+    .rearm_start      (rearm_start),
     .hold_req         (hold_req),
     .command_valid    (command_valid),
     .command_marker   (command_marker),
@@ -359,6 +364,7 @@
     .rst           (core_rst),
     .scan_en       (scan_en),
     .pipe_run      (pipe_run),
+    .rearm_start   (rearm_start),
     .hold_req      (hold_req),
     .rule_wr_en    (rule_wr_en),
     .rule_addr     (rule_addr),
--- a/rtl/frltx_csr_regs.sv
+++ b/rtl/frltx_csr_regs.sv
@@ -22,6 +22,7 @@
   // Control
   output logic        run,
   output logic        four_lanes,
+  output logic        rearm,
   output logic        seq_swap_cmd,
   output logic        log_swap_cmd,
 
@@ -121,6 +122,7 @@
     if (rst) begin
       run           <= 1'b0;
       four_lanes    <= 1'b1;
+      rearm         <= 1'b0;
       seq_swap_cmd  <= 1'b0;
       log_swap_cmd  <= 1'b0;
       counter_clear <= 1'b0;
@@ -130,7 +132,8 @@
       counter_clear <= write_command && request_wdata[2];
 
       if (write_control) begin
-        run <= request_wdata[0];
+        run   <= request_wdata[0];
+        rearm <= request_wdata[2];
       end
 
       // The lane count is fixed while the pipeline runs.
@@ -239,7 +242,8 @@
 
   // The register is chosen by a one-hot select decoded when the request is
   // taken, which keeps the 14-way read mux to an AND-OR tree.
-  localparam int LOCAL_COUNT = 14;
+  localparam int LOCAL_COUNT     = 14;
+  localparam int DESIGN_REVISION = 1;
 
   logic [LOCAL_COUNT-1:0] request_select;
   logic [31:0]            local_value [LOCAL_COUNT];
@@ -255,8 +259,8 @@
 
   // Local registers by word address
   assign local_value[0]  = ID_VALUE;
-  assign local_value[1]  = {20'd0, 4'd4, 8'(RULE_COUNT)};
-  assign local_value[2]  = {30'd0, four_lanes, run};
+  assign local_value[1]  = {16'd0, 4'(DESIGN_REVISION), 4'd4, 8'(RULE_COUNT)};
+  assign local_value[2]  = {29'd0, rearm, four_lanes, run};
   assign local_value[3]  = '0;
   assign local_value[4]  = {26'd0, phy_started, log_fill_full, log_filling_index, active_table, swap_pending, running};
   assign local_value[5]  = {16'd0, sb_count};
--- a/rtl/frltx_fault_rule.sv
+++ b/rtl/frltx_fault_rule.sv
@@ -12,6 +12,7 @@
 
   input  logic [3:0]  write_word,
   input  logic [31:0] write_data,
+  input  logic        arm,
   input  logic [2:0]  read_word,
   output logic [31:0] read_data,
 
@@ -60,7 +61,7 @@
   logic gated_clk;
   logic clock_enable;
 
-  assign clock_enable = (|write_word) | (armed & position_last);
+  assign clock_enable = (|write_word) | arm | (armed & position_last);
 
   frltx_clock_gate u_clock_gate (
     .clk         (clk),
@@ -123,8 +124,8 @@
       armed     <= 1'b0;
       next_sb   <= 16'd0;
       remaining <= 16'd0;
-    end else if (write_word[0]) begin
-      armed     <= write_data[0];
+    end else if (arm) begin
+      armed     <= write_word[0] ? write_data[0] : enable;
       next_sb   <= first_sb;
       remaining <= repeat_count;
     end else if (occurrence_end) begin
@@ -157,8 +158,8 @@
   logic [4:0]  span_after;
 
   always_comb begin
-    if (write_word[0]) begin
-      armed_after   = write_data[0];
+    if (arm) begin
+      armed_after   = write_word[0] ? write_data[0] : enable;
       next_sb_after = first_sb;
     end else if (occurrence_end) begin
       armed_after   = ~final_occurrence;
--- a/rtl/frltx_rule_bank.sv
+++ b/rtl/frltx_rule_bank.sv
@@ -12,6 +12,7 @@
   input  logic        scan_en,
 
   input  logic        pipe_run,
+  input  logic        rearm_start,
   input  logic        hold_req,
 
   input  logic        rule_wr_en,
@@ -189,6 +190,7 @@
         // Rule and word are decoded ahead of the bus register, so each word
         // strobe reaches the window and period sums straight from a flop.
         logic [3:0] write_q;
+        logic       arm_q;
 
         always_ff @(posedge clk) begin
           if (rst) begin
@@ -200,12 +202,19 @@
           end
         end
 
+        // The state is loaded by a word 0 write or a re-arm, the
+        // configuration by the write alone
+        always_ff @(posedge clk) begin
+          arm_q <= ~rst & rule_wr_en & (rule_addr == {6'(FIRST_RULE + i), 3'd0}) | rearm_start;
+        end
+
         frltx_fault_rule u_rule (
           .clk            (clk),
           .rst            (rst),
           .scan_en        (scan_en),
           .write_word     (write_q),
           .write_data     (wdata_q),
+          .arm            (arm_q),
           .read_word      (addr_q[2:0]),
           .read_data      (rule_read_data[FIRST_RULE + i]),
           .advance        (advance),
--- a/rtl/frltx_sequencer.sv
+++ b/rtl/frltx_sequencer.sv
@@ -10,6 +10,7 @@
 
   // Control and status
   input  logic                        run,
+  input  logic                        rearm,
   input  logic                        four_lanes,
   input  logic                        seq_swap_cmd,
   output logic                        swap_pending,
@@ -39,6 +40,7 @@
 
   // Lockstep
   output logic                        pipe_run,
+  output logic                        rearm_start,
   input  logic                        hold_req,
 
   // Write-pass commands, one copy per lane
@@ -90,9 +92,12 @@
   logic        swap_point;
   logic        tail_end_next;
 
+  // The re-arm pulse follows the rise of pipe_run. It needs no reset, since
+  // rearm is cleared by the reset that clears pipe_run.
   always_ff @(posedge clk) begin
-    pipe_run_q <= pipe_run;
-    hold_q     <= hold_req;
+    pipe_run_q  <= pipe_run;
+    hold_q      <= hold_req;
+    rearm_start <= rearm & pipe_run & ~pipe_run_q;
   end
 
   assign advance = pipe_run_q & ~hold_q;
