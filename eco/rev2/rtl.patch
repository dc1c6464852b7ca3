--- a/rtl/frltx.sv
+++ b/rtl/frltx.sv
@@ -180,6 +180,7 @@
   logic        pipe_run;
   logic        rearm;
   logic        rearm_start;
+  logic        rearmed;
   logic        hold_req;
   logic        running;
   logic        swap_pending;
@@ -224,6 +225,7 @@
     .pipe_run          (pipe_run),
     .hold_req          (hold_req),
     .running           (running),
+    .rearmed           (rearmed),
     .swap_pending      (swap_pending),
     .active_table      (active_table),
     .sb_count          (sb_count),
@@ -321,6 +323,7 @@
     .seq_frame_busy   (seq_frame_busy),
     .pipe_run         (pipe_run),
     .rearm_start      (rearm_start),
+    .rearmed          (rearmed),
     .hold_req         (hold_req),
     .command_valid    (command_valid),
     .command_marker   (command_marker),
--- a/rtl/frltx_csr_regs.sv
+++ b/rtl/frltx_csr_regs.sv
@@ -44,6 +44,7 @@
   input  logic        pipe_run,
   input  logic        hold_req,
   input  logic        running,
+  input  logic        rearmed,
   input  logic        swap_pending,
   input  logic        active_table,
   input  logic [15:0] sb_count,
@@ -243,7 +244,7 @@
   // The register is chosen by a one-hot select decoded when the request is
   // taken, which keeps the 14-way read mux to an AND-OR tree.
   localparam int LOCAL_COUNT     = 14;
-  localparam int DESIGN_REVISION = 1;
+  localparam int DESIGN_REVISION = 2;
 
   logic [LOCAL_COUNT-1:0] request_select;
   logic [31:0]            local_value [LOCAL_COUNT];
@@ -262,7 +263,7 @@
   assign local_value[1]  = {16'd0, 4'(DESIGN_REVISION), 4'd4, 8'(RULE_COUNT)};
   assign local_value[2]  = {29'd0, rearm, four_lanes, run};
   assign local_value[3]  = '0;
-  assign local_value[4]  = {26'd0, phy_started, log_fill_full, log_filling_index, active_table, swap_pending, running};
+  assign local_value[4]  = {25'd0, rearmed, phy_started, log_fill_full, log_filling_index, active_table, swap_pending, running};
   assign local_value[5]  = {16'd0, sb_count};
   assign local_value[6]  = active_cycles;
   assign local_value[7]  = held_cycles;
--- a/rtl/frltx_sequencer.sv
+++ b/rtl/frltx_sequencer.sv
@@ -41,6 +41,7 @@
   // Lockstep
   output logic                        pipe_run,
   output logic                        rearm_start,
+  output logic                        rearmed,
   input  logic                        hold_req,
 
   // Write-pass commands, one copy per lane
@@ -100,6 +101,15 @@
     rearm_start <= rearm & pipe_run & ~pipe_run_q;
   end
 
+  // The start's value of rearm, taken on the edge that sets the re-arm pulse
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rearmed <= 1'b0;
+    end else if (pipe_run & ~pipe_run_q) begin
+      rearmed <= rearm;
+    end
+  end
+
   assign advance = pipe_run_q & ~hold_q;
 
   assign char_last_parity = (slot_char == 9'd509);
