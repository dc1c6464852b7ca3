diff -ruN a/tb/frltx_tb.sv b/tb/frltx_tb.sv
--- a/tb/frltx_tb.sv
+++ b/tb/frltx_tb.sv
@@ -349,6 +349,8 @@
     csr_reset_window = csr_reset_window | which[RESET_CORE] | which[RESET_REG];
     reset_start_ns   = $realtime;
     drive_resets(which, 1'b0);
+    if (which[RESET_CORE])
+      board.reset_rearmed();
     if (which[RESET_BUS]) begin
       capture_mode        = 3;
       capture_reset_edges = 0;
@@ -447,10 +449,14 @@
       end
       csr_job_read = csr_rdata;
       csr_ack_ns   = $realtime;
+      if (csr_job_mirror && csr_job_write && csr_job_address == ADDR_CONTROL)
+        board.start_acknowledged();
       if ($isunknown(csr_job_read))
         fail($sformatf("register port: read data of 0x%h unknown", csr_job_address));
       if (csr_job_write && csr_job_read !== 32'd0)
         fail($sformatf("register port: csr_rdata %h after a write, expected 0", csr_job_read));
+      if (!csr_job_write && csr_job_address == ADDR_STATUS && monitors_on)
+        board.check_rearmed(csr_job_read, csr_request_ns);
 
       // A slow requester holds the request on, and drops it only while it
       // is acknowledged.
@@ -537,6 +543,7 @@
       end
       if (data[0] && !run_bit) begin
         board.start(active_table);
+        board.start_rearmed(data[2]);
         word_delivered_ns.delete();
         if (data[2])
           board.main_ref.rearm_rules();
@@ -2105,6 +2112,9 @@
 
     // CONTROL.rearm in the same simulation
     run_rearm();
+
+    // STATUS.rearmed, its races and the late stop in the same simulation
+    run_rearmed();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2343,8 +2353,8 @@
     // revision and the rearm bit
     csr_read(ADDR_CONFIG, data);
     $display("rearm: CONFIG %h", data);
-    if (data !== {16'd0, 4'd1, 4'd4, 8'(rule_count)})
-      fail($sformatf("rearm: CONFIG reads %h, expected revision 1, 4 lanes and %0d rules", data, rule_count));
+    if (data !== {16'd0, 4'd2, 4'd4, 8'(rule_count)})
+      fail($sformatf("rearm: CONFIG reads %h, expected revision 2, 4 lanes and %0d rules", data, rule_count));
     csr_expect(ADDR_CONTROL, 32'h2, "rearm, CONTROL reset value");
     register_write(ADDR_CONTROL, 32'h6);
     csr_expect(ADDR_CONTROL, 32'h6, "rearm, rearm set while stopped");
@@ -2536,6 +2546,376 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // rearmed: STATUS.rearmed over starts, resets, rearm races and late stops
+  // ---------------------------------------------------------------------------
+
+  // Rule 0 takes the marker of super-block 0 once, so it shows every re-arm
+  // in the first PHY word of a run. Rule 1 is disabled and shows each re-arm
+  // in words 4 and 5. Rules 2 to 5 start in super-block 1, with one byte a
+  // codeword, so each fits wherever it falls.
+  localparam int MARK_RULE    = 0;
+  localparam int WITNESS_RULE = 1;
+  localparam int PERIOD_RULE  = 2;
+  localparam int COUNT_RULE   = 3;
+  localparam int UNCOUNT_RULE = 4;
+  localparam int MASK_RULE    = 5;
+
+  // With phy_clk held the lanes stand still. A stop made with phy_clk held
+  // after PHY word 664 of a super-block ends the run with that super-block,
+  // and one made after word 676 with the next, so at word 664 the write pass
+  // stands in the last 27 characters of its super-block.
+  localparam int LATE_CANCEL_WORD = 664;
+  localparam int LATE_STEP_WORDS  = 12;
+
+  // timed starts while stopping
+  localparam int RACE_LEAD_WORDS     = 24;
+  localparam int RACE_REQUEST_CYCLES = 42;
+  localparam int RACE_DELAY_MAX      = 64;
+  localparam int READ_FIRST_OFFSET   = -4;
+  localparam int READ_LAST_OFFSET    = 8;
+  localparam int RUNNING_GAP         = 6;
+
+  int race_trials;
+
+  task automatic expect_status_rearmed(bit running, bit expected, string what);
+    logic [31:0] status;
+    csr_read(ADDR_STATUS, status);
+    if (status[0] !== running || status[6] !== expected)
+      fail($sformatf("%s: STATUS %h, expected running %b and rearmed %b", what, status, running, expected));
+  endtask
+
+  // Each reset but core_rst_n alone leaves rearmed, read in the first cycle
+  // after the reset.
+  task automatic resets_keep_rearmed(bit running, bit expected, string what);
+    logic [4:0] alone [4];
+    string      alone_name [4];
+    alone      = '{5'b00100, 5'b00010, 5'b01000, 5'b10000};
+    alone_name = '{"phy_rst_n", "dma_rst_n", "bus_rst_n", "reg_rst_n"};
+    foreach (alone[i]) begin
+      reset_pulse(alone[i]);
+      if (alone[i][RESET_PHY] && running)
+        board.expect_gap(16);
+      expect_status_rearmed(running, expected, {what, ", first read after ", alone_name[i]});
+      reset_settle();
+    end
+  endtask
+
+  // Holds phy_clk once the PHY has delivered the given word of the run, and
+  // returns when every lane stands still.
+  task automatic hold_at_word(longint word);
+    while (board.word_index < word && board.running && !board.broken) begin
+      @(posedge phy_clk);
+      #(2.0 * SKEW_NS);
+    end
+    phy_hold = 1'b1;
+    wait_ns(120.0);
+  endtask
+
+  // Clears run with phy_clk held after a PHY word of a super-block, and
+  // checks in which super-block the run ends.
+  task automatic stop_held(int superblock, int word, int last, string what);
+    int superblocks;
+    hold_at_word(longint'(superblock) * SB_WORDS + word);
+    register_write(ADDR_CONTROL, 32'h6);
+    phy_hold = 1'b0;
+    wait_stopped(3.0 * SB_WORDS * phy_period_ns * 1.5 + 5000.0);
+    superblocks = board.end_sequence(1);
+    if (superblocks != last + 1)
+      fail($sformatf("%s: a stop with the PHY held after word %0d of super-block %0d ends the run after super-block %0d, not %0d",
+                     what, word, superblock, superblocks - 1, last));
+  endtask
+
+  // One start made while the lanes stop. The run that the last trial
+  // started is stopped in its first super-block, the start is posted while
+  // phy_clk holds the lanes 24 words before its end, and phy_clk is let go a
+  // given number of core_clk edges after a reg_clk edge that lies
+  // REG_ALIGN_NS after a core_clk edge. The timed request follows a fixed
+  // number of reg_clk cycles after that edge, so each step of the delay moves
+  // the start one core cycle later against it. It is either a CONTROL write
+  // that gives rearm the other value, or a STATUS read.
+  task automatic race_trial(int delay, bit posted, bit timed_read, output bit taken, output logic [31:0] status);
+    logic [31:0] data;
+    string       what;
+
+    race_trials++;
+    what = $sformatf("rearmed, trial %0d at delay %0d", race_trials, delay);
+    register_write(ADDR_CONTROL, {29'd0, posted, four_lanes, 1'b0});
+    register_write(rule_address(WITNESS_RULE, 1), {16'(race_trials), 11'd0, 5'd1});
+    register_write(rule_address(WITNESS_RULE, 2), {16'd1, 16'(1000 + race_trials)});
+    hold_at_word(SB_WORDS - RACE_LEAD_WORDS);
+    csr_write_raw(ADDR_CONTROL, {29'd0, posted, four_lanes, 1'b1});
+    run_bit = 1'b1;
+    if (timed_read)
+      board.expect_restart(active_table, posted);
+    else
+      board.expect_restart_either(active_table);
+
+    reg_align = 1'b1;
+    @(posedge reg_clk);
+    fork
+      begin
+        repeat (RACE_REQUEST_CYCLES) @(posedge reg_clk);
+        if (timed_read)
+          csr_read(ADDR_STATUS, status);
+        else
+          csr_write_raw(ADDR_CONTROL, {29'd0, !posted, four_lanes, 1'b1});
+      end
+      begin
+        repeat (delay) @(posedge core_clk);
+        #(SKEW_NS);
+        phy_hold = 1'b0;
+      end
+    join
+
+    // STATUS, the rule state and the first super-block must agree
+    wait_restart(what);
+    if (board.restart_superblocks != 1)
+      fail($sformatf("%s: the run before the start sent %0d super-blocks, not one", what, board.restart_superblocks));
+    taken = board.rearmed;
+    expect_status_rearmed(1'b1, taken, what);
+    for (int w = 4; w < 6; w++) begin
+      csr_read(rule_address(WITNESS_RULE, w), data);
+      if (data !== board.main_ref.read_rule(WITNESS_RULE, w))
+        fail($sformatf("%s: disabled rule word %0d reads %h, the run taken at the PHY gives %h", what, w, data,
+                       board.main_ref.read_rule(WITNESS_RULE, w)));
+    end
+    expect_applied(0, MARK_RULE, 0, 0, taken, what);
+    $display("%s: rearm %0d posted with the start, %s, the start took %0d", what, posted,
+             choose(timed_read, "timed STATUS read", $sformatf("timed write of %0d", !posted)), taken);
+  endtask
+
+  // By rising delay each read comes one core cycle earlier against the start:
+  // after the update of rearmed (N), in the core cycle after the start edge
+  // (W), in the cycles in which running reads 0 (Z), and while the lanes
+  // still stop (W). A read with running clear and the new value is X.
+  function automatic bit read_pattern_ok(string pattern);
+    int i;
+    int gap;
+    i = 0;
+    while (i < pattern.len() && pattern[i] == "N")
+      i++;
+    if (i == 0 || i == pattern.len() || pattern[i] != "W")
+      return 1'b0;
+    i++;
+    gap = 0;
+    while (i < pattern.len() && pattern[i] == "Z") begin
+      i++;
+      gap++;
+    end
+    if (gap != RUNNING_GAP || i == pattern.len())
+      return 1'b0;
+    while (i < pattern.len() && pattern[i] == "W")
+      i++;
+    return i == pattern.len();
+  endfunction
+
+  task automatic run_rearmed();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] active_before;
+    logic [31:0] active_after;
+    logic [31:0] still [2][2];
+    logic [15:0] number;
+    longint      held_word;
+    int          superblocks;
+    bit          taken;
+    bit          low_taken;
+    bit          high_taken;
+    bit          old_value;
+    int          low;
+    int          high;
+    int          middle;
+    string       pattern;
+    string       code;
+    real         limit;
+
+    core_reset_alone();
+    reset_settle();
+    expect_status_rearmed(1'b0, 1'b0, "rearmed, after core_rst_n");
+    race_trials = 0;
+
+    setup_tables_a();
+    set_rule(MARK_RULE,    KIND_MARKER,   4'hF, 0,   0, 1, 0, 0, 0, 16'h00F0);
+    set_rule(WITNESS_RULE, KIND_DATA,     4'hF, 2, 300, 1, 0, 0, 1, 16'h0001);
+    register_write(rule_address(WITNESS_RULE, 0), board.main_ref.rule_word[WITNESS_RULE][0] & ~32'd1);
+    set_rule(PERIOD_RULE,  KIND_FEC_CORR, 4'h1, 1,  50, 2, 0, 1, 2, 16'h0100);
+    set_rule(COUNT_RULE,   KIND_FEC_CORR, 4'h2, 2,  80, 1, 0, 1, 1, 16'h0002);
+    set_rule(UNCOUNT_RULE, KIND_FEC_CORR, 4'h4, 3, 120, 1, 3, 1, 1, 16'h0400);
+    set_rule(MASK_RULE,    KIND_FEC_CORR, 4'h8, 1, 200, 3, 0, 1, 1, 16'h0008);
+
+    // start with rearm clear
+    register_write(ADDR_CONTROL, 32'h3);
+    expect_status_rearmed(1'b1, 1'b0, "rearmed, first read after a start with rearm clear");
+
+    // Stop cancelled late in the write pass's super-block, with rearm set.
+    // The lanes stand still from before the stop until after the cancel, as
+    // ACTIVE_CYCLES shows.
+    hold_at_word(SB_WORDS + LATE_CANCEL_WORD);
+    held_word = board.word_index;
+    for (int r = 0; r < 2; r++)
+      for (int w = 0; w < 2; w++)
+        csr_read(rule_address(r, 4 + w), still[r][w]);
+    csr_read(ADDR_ACTIVE_CYCLES, active_before);
+    csr_write_raw(ADDR_CONTROL, 32'h6);
+    csr_write_raw(ADDR_CONTROL, 32'h7);
+    csr_read(ADDR_ACTIVE_CYCLES, active_after);
+    phy_hold = 1'b0;
+    if (active_after !== active_before)
+      fail($sformatf("rearmed, late cancelled stop: the lanes moved while run was cleared and set (%0d, %0d)",
+                     active_before, active_after));
+    if (held_word < SB_WORDS + LATE_CANCEL_WORD || held_word > SB_WORDS + LATE_CANCEL_WORD + 2)
+      fail($sformatf("rearmed, late cancelled stop: PHY held after word %0d", held_word));
+    csr_expect(ADDR_CONTROL, 32'h7, "rearmed, CONTROL after a late cancelled stop");
+
+    // Where a stop would have ended the stream, after super-block 1, STATUS
+    // must read running with rearmed still clear, and SUPERBLOCK count on.
+    number = 16'd0;
+    limit  = $realtime + 3.0 * SB_WORDS * phy_period_ns + 5000.0;
+    while (board.word_index < 3 * SB_WORDS && board.running && !board.broken) begin
+      if ($realtime > limit) begin
+        fail("rearmed, late cancelled stop: the PHY stopped delivering words");
+        break;
+      end
+      csr_read(ADDR_STATUS, status);
+      if (status[0] !== 1'b1 || status[5] !== 1'b1 || status[6] !== 1'b0) begin
+        fail($sformatf("rearmed, late cancelled stop: STATUS %h, expected running without a re-arm", status));
+        break;
+      end
+      csr_read(ADDR_SUPERBLOCK, data);
+      if (data[31:16] !== 16'd0 || data[15:0] < number) begin
+        fail($sformatf("rearmed, late cancelled stop: SUPERBLOCK reads %h after %0d", data, number));
+        break;
+      end
+      number = data[15:0];
+    end
+    if (number < 16'd2)
+      fail($sformatf("rearmed, late cancelled stop: SUPERBLOCK reached %0d by the end of super-block 2", number));
+    for (int r = 0; r < 2; r++)
+      for (int w = 0; w < 2; w++)
+        csr_expect(rule_address(r, 4 + w), still[r][w], $sformatf("rearmed, rule %0d after a late cancelled stop", r));
+    $display("rearmed: stop cancelled with the PHY held after word %0d of super-block 1", held_word - SB_WORDS);
+
+    // Two stops place the hold. One made after the same word of super-block
+    // 3 must end the run with it, and one made LATE_STEP_WORDS later in
+    // super-block 1 of the next run must end it with super-block 2. Stops
+    // and swaps leave rearmed.
+    stop_held(3, LATE_CANCEL_WORD, 3, "rearmed, placing the late cancelled stop");
+    expect_status_rearmed(1'b0, 1'b0, "rearmed, stopped with rearm set after a run without re-arm");
+    register_write(ADDR_CONTROL, 32'h3);
+    stop_held(1, LATE_CANCEL_WORD + LATE_STEP_WORDS, 2, "rearmed, placing the late cancelled stop");
+    swap_tables();
+    swap_tables();
+    expect_status_rearmed(1'b0, 1'b0, "rearmed, after two swaps while stopped");
+
+    // Re-arming start. Words 1 to 3 of rules 2 to 5 are written once the
+    // run has sent its first PHY word, long after the re-arm edge, so the
+    // old first_sb and repeat stay loaded while the new period, repeat and
+    // mask apply from super-block 1.
+    register_write(ADDR_CONTROL, 32'h7);
+    expect_status_rearmed(1'b1, 1'b1, "rearmed, first read after a start with rearm set");
+    wait_words(1, 20000.0);
+    register_write(rule_address(PERIOD_RULE, 2), {16'd1, 16'd3});
+    register_write(rule_address(COUNT_RULE, 1), {16'd2, 11'd0, 5'd1});
+    register_write(rule_address(UNCOUNT_RULE, 1), {16'd0, 11'd0, 5'd1});
+    register_write(rule_address(MASK_RULE, 3), 32'h0000_0080);
+    if (board.word_index > SB_WORDS / 2)
+      fail($sformatf("rearmed: rule writes after the re-arm ended at PHY word %0d", board.word_index));
+
+    // a rearm write and the resets but core_rst_n while running leave it
+    register_write(ADDR_CONTROL, 32'h3);
+    expect_status_rearmed(1'b1, 1'b1, "rearmed, rearm cleared while running");
+    resets_keep_rearmed(1'b1, 1'b1, "rearmed, running");
+
+    wait_words(3 * SB_WORDS + 1, 40000.0);
+    expect_applied(1, PERIOD_RULE,  0, 1, 1'b1, "rearmed, first_sb loaded by the re-arm");
+    expect_applied(2, PERIOD_RULE,  0, 1, 1'b1, "rearmed, new period");
+    expect_applied(1, MASK_RULE,    3, 1, 1'b1, "rearmed, new mask");
+    expect_applied(3, COUNT_RULE,   1, 2, 1'b1, "rearmed, new repeat 2 after a re-arm with repeat 0");
+    wait_words(4 * SB_WORDS + 1, 20000.0);
+    expect_applied(4, UNCOUNT_RULE, 2, 3, 1'b1, "rearmed, new repeat 0 after a re-arm with repeat 3");
+    stop_keeping_rearm(5, superblocks);
+    check_rule_state("rearmed, new words after the re-arm");
+    expect_status_rearmed(1'b0, 1'b1, "rearmed, stopped after a re-armed run");
+    register_write(ADDR_CONTROL, 32'h2);
+    expect_status_rearmed(1'b0, 1'b1, "rearmed, rearm cleared while stopped");
+    register_write(ADDR_CONTROL, 32'h6);
+    resets_keep_rearmed(1'b0, 1'b1, "rearmed, stopped");
+
+    // A rearm write that meets a start made while stopping. The delay from
+    // which the start takes the written value is found from the ports.
+    register_write(ADDR_CONTROL, 32'h7);
+    wait_words(1, 20000.0);
+    race_trial(1, 1'b0, 1'b0, low_taken, status);
+    race_trial(RACE_DELAY_MAX, 1'b0, 1'b0, high_taken, status);
+    if (low_taken || !high_taken) begin
+      fail($sformatf("rearmed: rearm set while a start waits is taken %s at delay 1 and %s at delay %0d",
+                     choose(low_taken, "already", "not yet"), choose(high_taken, "also", "not even"), RACE_DELAY_MAX));
+    end else begin
+      low  = 1;
+      high = RACE_DELAY_MAX;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        race_trial(middle, 1'b0, 1'b0, taken, status);
+        if (taken)
+          high = middle;
+        else
+          low = middle;
+      end
+      $display("rearmed: a start waiting for the lanes takes the rearm written with it from delay %0d on", high);
+
+      // rearm cleared at the delays around
+      for (int d = high - 2; d <= high + 1; d++) begin
+        race_trial(d, 1'b1, 1'b0, taken, status);
+        if (taken != (d < high))
+          fail($sformatf("rearmed: rearm cleared at delay %0d gives rearmed %b, but delay %0d is the first to take a write",
+                         d, taken, high));
+      end
+
+      // STATUS read at every core cycle around the start
+      pattern = "";
+      for (int d = high + READ_FIRST_OFFSET; d <= high + READ_LAST_OFFSET; d++) begin
+        old_value = board.rearmed;
+        race_trial(d, !old_value, 1'b1, taken, status);
+        if (status[0] === 1'b1)
+          code = choose(status[6] === !old_value, "N", "W");
+        else
+          code = choose(status[6] === old_value, "Z", "X");
+        pattern = {pattern, code};
+        $display("rearmed: read at delay %0d: STATUS %h, rearmed %b before the start and %b after it", d, status,
+                 old_value, !old_value);
+      end
+      $display("rearmed: reads by rising delay %s", pattern);
+      if (!read_pattern_ok(pattern))
+        fail($sformatf("rearmed: reads around a start give %s, expected N, one W, %0d Z and W", pattern, RUNNING_GAP));
+    end
+    stop_keeping_rearm(1, superblocks);
+    $display("rearmed: %0d timed starts while stopping", race_trials);
+
+    // core_rst_n clears rearmed, read in the first cycle after it
+    if (!board.rearmed) begin
+      register_write(ADDR_CONTROL, 32'h7);
+      wait_words(1, 20000.0);
+      stop_keeping_rearm(1, superblocks);
+    end
+    expect_status_rearmed(1'b0, 1'b1, "rearmed, before core_rst_n");
+
+    // Table 0, which core_rst_n makes active, takes the sequence too
+    load_sequence_a();
+    core_reset_alone();
+    expect_status_rearmed(1'b0, 1'b0, "rearmed, first read after core_rst_n");
+    reset_settle();
+
+    // a re-arming start in the first cycle after core_rst_n
+    core_reset_alone();
+    register_write(ADDR_CONTROL, 32'h7);
+    expect_status_rearmed(1'b1, 1'b1, "rearmed, start in the first cycle after core_rst_n");
+    reset_settle();
+    wait_words(SB_WORDS + 1, 20000.0);
+    stop_keeping_rearm(1, superblocks);
+    expect_status_rearmed(1'b0, 1'b1, "rearmed, stopped after a start in the first cycle after core_rst_n");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // rearm_edges: rule writes on the core_clk edges around a re-arming start
   // ---------------------------------------------------------------------------
 
@@ -2650,6 +3030,42 @@
              word, delay, edge_case, offset, latency, int'($floor((probe_start_ns - release_ns) / core_period_ns + 0.5)), taken);
   endtask
 
+  // The rule is armed afresh with an occurrence in every super-block from 1
+  // on, and must still have one in super-block check_sb after a write of
+  // word 1 or 2 on the re-arm edge. The next trial starts from a new run.
+  localparam int EDGE_LONG_SUPERBLOCKS = 4;
+
+  task automatic edge_long_trial(int word, logic [31:0] old_data, logic [31:0] new_data, int delay, int check_sb);
+    int    hits;
+    int    superblocks;
+    bit    took_new;
+    string what;
+
+    what = $sformatf("rearm_edges, word %0d on the re-arm edge in a long run", word);
+    register_write(rule_address(EDGE_RULE, 1), {16'd0, 11'd0, 5'd1});
+    register_write(rule_address(EDGE_RULE, 2), {16'd1, 16'd1});
+    register_write(rule_address(EDGE_RULE, 3), 32'h0000_0100);
+    register_write(rule_address(EDGE_RULE, 0), {7'd0, 9'd100, 6'd0, 2'd2, 4'h1, 3'(KIND_FEC_CORR), 1'b1});
+    hits = edge_hits[word][1];
+    edge_trial(word, old_data, new_data, delay, took_new);
+    if (edge_hits[word][1] != hits + 1)
+      fail({what, ": the write did not fall on the re-arm edge"});
+
+    wait_words(EDGE_LONG_SUPERBLOCKS * SB_WORDS + 1, 40000.0);
+    for (int sb = 1; sb < EDGE_LONG_SUPERBLOCKS; sb++)
+      if (sb <= check_sb)
+        expect_applied(sb, EDGE_RULE, 0, 2, 1'b1, what);
+    register_write(ADDR_CONTROL, {29'd0, 1'b1, four_lanes, 1'b0});
+    wait_stopped(3.0 * SB_WORDS * phy_period_ns * 1.5 + 5000.0);
+    superblocks = board.end_sequence(EDGE_LONG_SUPERBLOCKS + 1);
+    check_rule_state(what);
+    $display("%s: %0d super-blocks, rule %0d words 4 and 5 %h %h", what, superblocks, EDGE_RULE,
+             board.main_ref.read_rule(EDGE_RULE, 4), board.main_ref.read_rule(EDGE_RULE, 5));
+
+    register_write(ADDR_CONTROL, {29'd0, 1'b1, four_lanes, 1'b1});
+    wait_words(1, 20000.0);
+  endtask
+
   task automatic run_rearm_edges();
     logic [31:0] repeat_old;
     logic [31:0] repeat_new;
@@ -2738,6 +3154,11 @@
         last_mask = mask[15:0];
         edge_trial(3, '0, {16'd0, mask[15:0]}, d, took_new);
       end
+
+      // words 1 and 2 written on the re-arm edge, in runs long enough that
+      // the new repeat counts and the new period applies
+      edge_long_trial(1, {16'd0, 11'd0, 5'd1}, {16'd2, 11'd0, 5'd1}, high - 1, 3);
+      edge_long_trial(2, {16'd2, 16'd1}, {16'd1, 16'd3}, high - 1, 2);
     end
 
     register_write(ADDR_CONTROL, {29'd0, 1'b1, four_lanes, 1'b0});
@@ -2794,7 +3215,7 @@
 
     csr_read(ADDR_CONFIG, config_word);
     rule_count = int'(config_word[7:0]);
-    if (config_word[31:16] !== 16'd0 || config_word[15:12] !== 4'd1 || config_word[11:8] !== 4'd4 || rule_count < 12 ||
+    if (config_word[31:16] !== 16'd0 || config_word[15:12] !== 4'd2 || config_word[11:8] !== 4'd4 || rule_count < 12 ||
         rule_count > 56) begin
       fail($sformatf("CONFIG reads %h", config_word));
       if (rule_count < 12 || rule_count > 56)
@@ -2818,6 +3239,7 @@
       "registers":   run_registers();
       "scan":        run_scan();
       "rearm":       run_rearm();
+      "rearmed":     run_rearmed();
       "rearm_edges": run_rearm_edges();
       default:       fail({"unknown run ", test_name});
     endcase
diff -ruN a/tb/frltx_tb_board_pkg.sv b/tb/frltx_tb_board_pkg.sv
--- a/tb/frltx_tb_board_pkg.sv
+++ b/tb/frltx_tb_board_pkg.sv
@@ -12,6 +12,7 @@
   class frltx_tb_scoreboard;
     frltx_tb_reference  main_ref;
     frltx_tb_reference  alt_ref;
+    frltx_tb_reference  plain_ref;
     frltx_tb_rs_decoder decoder;
 
     int     active_lanes;
@@ -45,6 +46,16 @@
     int          restart_rule [$];
     int          restart_word [$];
     logic [31:0] restart_data [$];
+    bit          restart_rearm;
+    bit          restart_either;
+
+    // STATUS.rearmed as the last start left it. Until the bench has seen a
+    // start pass its update edge, a read may still give the value before it.
+    bit          rearmed;
+    bit          rearmed_open;
+    bit          rearmed_before;
+    logic [1:0]  rearmed_values;
+    real         rearmed_settled_ns;
 
     logic [39:0] received [LANES][SB_WORDS];
     logic [16:0] rx_chars [SB_BLOCKS][BLOCK_CHARS];
@@ -67,6 +78,7 @@
     function new(frltx_tb_tables tables);
       main_ref        = new(tables);
       alt_ref         = new(tables);
+      plain_ref       = new(tables);
       decoder         = new();
       active_lanes    = 4;
       running         = 1'b0;
@@ -76,6 +88,13 @@
       swap_watch      = 1'b0;
       resync          = 1'b0;
       restart_pending = 1'b0;
+      restart_rearm   = 1'b0;
+      restart_either  = 1'b0;
+      rearmed         = 1'b0;
+      rearmed_open    = 1'b0;
+      rearmed_before  = 1'b0;
+      rearmed_values  = 2'b00;
+      rearmed_settled_ns = 0.0;
       errors          = 0;
       printed         = 0;
       words_checked   = 0;
@@ -128,11 +147,75 @@
     function void expect_restart(int table_index, bit rearm);
       restart_pending = 1'b1;
       restart_table   = table_index;
+      restart_rearm   = rearm;
+      restart_either  = 1'b0;
       restart_rule.delete();
       restart_word.delete();
       restart_data.delete();
       if (rearm)
         restart_action(-1, 0, '0, 1'b0);
+      open_rearmed(rearm ? 2'b10 : 2'b01);
+    endfunction
+
+    // A rearm write that meets the start: the new run may take either value
+    function void expect_restart_either(int table_index);
+      expect_restart(table_index, 1'b1);
+      restart_either = 1'b1;
+      rearmed_values = 2'b11;
+    endfunction
+
+    // -------------------------------------------------------------------------
+    // STATUS.rearmed
+    // -------------------------------------------------------------------------
+
+    function void open_rearmed(logic [1:0] values);
+      if (!rearmed_open)
+        rearmed_before = rearmed;
+      rearmed_values = values;
+      rearmed_open   = 1'b1;
+    endfunction
+
+    // A start from stopped is open from its register write until the write
+    // is acknowledged.
+    function void start_rearmed(bit rearm);
+      open_rearmed(rearm ? 2'b10 : 2'b01);
+    endfunction
+
+    function void start_acknowledged();
+      if (rearmed_open && !restart_pending)
+        settle_rearmed(rearmed_values[1]);
+    endfunction
+
+    function void settle_rearmed(bit value);
+      rearmed            = value;
+      rearmed_open       = 1'b0;
+      rearmed_settled_ns = $realtime;
+    endfunction
+
+    function void reset_rearmed();
+      restart_either = 1'b0;
+      settle_rearmed(1'b0);
+    endfunction
+
+    // A read requested before the bench saw the start pass its update edge
+    // may precede that edge. With running clear it came before the start
+    // edge.
+    function void check_rearmed(logic [31:0] status, real request_ns);
+      bit open;
+      open = rearmed_open || rearmed_settled_ns >= request_ns;
+      if ($isunknown(status[6])) begin
+        error($sformatf("STATUS %h: rearmed unknown", status));
+      end else if (!open) begin
+        if (status[6] !== rearmed)
+          error($sformatf("STATUS %h: rearmed %b, the last start gives %b", status, status[6], rearmed));
+      end else if (status[0] === 1'b0) begin
+        if (status[6] !== rearmed_before)
+          error($sformatf("STATUS %h: running clear with rearmed %b, but the start before gives %b", status, status[6],
+                          rearmed_before));
+      end else if (status[6] !== rearmed_before && !rearmed_values[status[6]]) begin
+        error($sformatf("STATUS %h: rearmed %b around a start from %b that may give the values in %b", status,
+                        status[6], rearmed_before, rearmed_values));
+      end
     endfunction
 
     function void restart_action(int rule, int word, logic [31:0] data, bit at_front);
@@ -172,6 +255,8 @@
         error("a running swap was never seen in the stream");
       if (restart_pending)
         error("a start while stopping never reached the stream");
+      if (restart_pending && rearmed_open)
+        settle_rearmed(rearmed_before);
       restart_pending = 1'b0;
       running = 1'b0;
       return superblocks;
@@ -267,11 +352,14 @@
     endfunction
 
     // The candidate run starts from the rule state that the old run left.
+    // Where the start may take either rearm value, a second candidate runs
+    // without the re-arm.
     function void take_restart(logic [159:0] data);
       int    superblock;
       int    generated_before;
       bit    new_match;
       bit    old_match;
+      bit    plain_match;
       string matched;
 
       superblock = int'(word_index / SB_WORDS);
@@ -285,6 +373,17 @@
           alt_ref.write_rule(restart_rule[i], restart_word[i], restart_data[i]);
       end
       alt_ref.generate_superblock();
+      plain_match = 1'b0;
+      if (restart_either) begin
+        plain_ref.copy_from(main_ref);
+        plain_ref.active_lanes = active_lanes;
+        plain_ref.start(restart_table);
+        plain_ref.generate_superblock();
+        plain_match = 1'b1;
+        for (int l = 0; l < active_lanes; l++)
+          if (data[40 * l +: 40] !== plain_ref.words[0][l][0])
+            plain_match = 1'b0;
+      end
 
       generated_before = main_ref.generated;
       while (main_ref.generated <= superblock)
@@ -297,9 +396,11 @@
         if (data[40 * l +: 40] !== main_ref.words[superblock % RING][l][0])
           old_match = 1'b0;
       end
-      if (new_match == old_match) begin
+      if (int'(new_match) + int'(old_match) + int'(plain_match) != 1) begin
         matched = "neither the old nor the new run";
-        if (new_match)
+        if (new_match && plain_match)
+          matched = "the new run both with and without the re-arm";
+        else if (old_match)
           matched = "both the old and the new run";
         error($sformatf("word %0d after a start while stopping matches %s", word_index, matched));
         broken = 1'b1;
@@ -313,9 +414,14 @@
                         generated_before, superblock));
       if (verbose)
         $display("%0.3f ns: new run taken after %0d super-blocks", $realtime, superblock);
-      main_ref.copy_from(alt_ref);
+      if (plain_match)
+        main_ref.copy_from(plain_ref);
+      else
+        main_ref.copy_from(alt_ref);
+      settle_rearmed(restart_rearm && !plain_match);
       restart_superblocks = superblock;
       restart_pending = 1'b0;
+      restart_either  = 1'b0;
       word_index      = 0;
       current_sb      = -1;
       swap_watch      = 1'b0;
