diff -ruN a/tb/frltx_tb.f b/tb/frltx_tb.f
--- a/tb/frltx_tb.f
+++ b/tb/frltx_tb.f
@@ -36,3 +36,4 @@
 tb/frltx_tb_ref_pkg.sv
 tb/frltx_tb_board_pkg.sv
 tb/frltx_tb.sv
+tb/frltx_tb_probe.sv
diff -ruN a/tb/frltx_tb.sv b/tb/frltx_tb.sv
--- a/tb/frltx_tb.sv
+++ b/tb/frltx_tb.sv
@@ -36,6 +36,7 @@
   localparam real BUS_PERIOD_NS  = 0.83334;
   localparam real REG_PERIOD_NS  = 10.0;
   localparam real SCAN_PERIOD_NS = 5.0;
+  localparam real REG_ALIGN_NS   = 0.3;
   localparam int  CSR_TIMEOUT    = 300;
 
   localparam int RESET_CORE = 0;
@@ -129,6 +130,7 @@
   bit          phy_clock_run  = 1'b1;
   bit          phy_hold       = 1'b0;
   bit          scan_clock_free = 1'b1;
+  bit          reg_align      = 1'b0;
   bit          monitors_on    = 1'b0;
   int          bench_errors   = 0;
   logic [31:0] random_state   = 32'h2545F491;
@@ -164,6 +166,11 @@
       $display("ERROR %0.3f ns: %s", $realtime, message);
   endfunction
 
+  // a text chosen by a condition, without the padding of a packed literal
+  function automatic string choose(bit condition, string when_set, string when_clear);
+    return condition ? when_set : when_clear;
+  endfunction
+
   function automatic logic [31:0] random32();
     random_state = random_state ^ (random_state << 13);
     random_state = random_state ^ (random_state >> 17);
@@ -229,12 +236,19 @@
     end
   end
 
+  // reg_align stretches one low phase, so that the next rising edge comes
+  // REG_ALIGN_NS after a core_clk edge.
   initial begin : reg_clock
     wait (configured);
     #2.7;
     forever begin
       if (!functional_clocks)
         wait (functional_clocks);
+      if (reg_align) begin
+        @(posedge core_clk);
+        #(REG_ALIGN_NS);
+        reg_align = 1'b0;
+      end
       reg_clk = 1'b1;
       #(REG_PERIOD_NS / 2.0);
       reg_clk = 1'b0;
@@ -524,6 +538,8 @@
       if (data[0] && !run_bit) begin
         board.start(active_table);
         word_delivered_ns.delete();
+        if (data[2])
+          board.main_ref.rearm_rules();
       end
       run_bit = data[0];
     end
@@ -2022,7 +2038,7 @@
 
     // CONTROL: reserved bits read 0, four_lanes is writable while stopped
     csr_write_raw(ADDR_CONTROL, 32'hFFFF_FFFC);
-    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL reserved bits");
+    csr_expect(ADDR_CONTROL, 32'h4, "CONTROL reserved bits");
     csr_write_raw(ADDR_CONTROL, 32'h2);
     csr_expect(ADDR_CONTROL, 32'h2, "CONTROL four_lanes");
     csr_write_raw(ADDR_COMMAND, 32'hFFFF_FFF8);
@@ -2086,6 +2102,9 @@
     register_write(ADDR_COMMAND, 32'd4);
     for (logic [13:0] a = ADDR_ACTIVE_CYCLES; a <= ADDR_LANE_CHARS + 3; a++)
       csr_expect(a, 32'h0, "counter after COMMAND clear");
+
+    // CONTROL.rearm in the same simulation
+    run_rearm();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2169,6 +2188,573 @@
       fail("scan: capture bus did not resume after leaving test_mode");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // rearm: CONTROL.rearm over starts, stops and resets
+  // ---------------------------------------------------------------------------
+
+  localparam int RULE_COUNTED  = 0;
+  localparam int RULE_SINGLE   = 1;
+  localparam int RULE_DISABLED = 2;
+  localparam int RULE_RUNNING  = 3;
+
+  logic [31:0] state_snapshot [MAX_RULES][2];
+
+  // A start while the lanes stop is left out of mirror_write, which would
+  // start the reference at once.
+  task automatic restart_sequence(logic [31:0] control);
+    csr_write_raw(ADDR_CONTROL, control);
+    run_bit = 1'b1;
+    board.expect_restart(active_table, control[2]);
+  endtask
+
+  // Clears run early in a super-block, so that it is the last, and returns
+  // in its last block, once the write pass has finished it. A start posted
+  // before then is left out, because the specification does not say whether
+  // the lanes are stopping yet.
+  localparam int STOPPING_LEAD_WORDS = 150;
+
+  task automatic stop_to_stopping(logic [31:0] control);
+    longint superblock;
+    superblock = board.word_index / SB_WORDS;
+    if (board.word_index % SB_WORDS > SB_WORDS / 4) begin
+      superblock++;
+      wait_words(superblock * SB_WORDS + 1, 20000.0);
+    end
+    register_write(ADDR_CONTROL, control);
+    wait_words((superblock + 1) * SB_WORDS - STOPPING_LEAD_WORDS, 20000.0);
+  endtask
+
+  task automatic wait_restart(string what);
+    real limit;
+    limit = $realtime + 3.0 * SB_WORDS * phy_period_ns + 5000.0;
+    while (board.restart_pending && !board.broken) begin
+      if ($realtime > limit) begin
+        fail({what, ": the start made while stopping did not reach the stream"});
+        return;
+      end
+      #(20.0);
+    end
+  endtask
+
+  task automatic stop_keeping_rearm(int minimum, output int superblocks);
+    register_write(ADDR_CONTROL, {29'd0, 1'b1, four_lanes, 1'b0});
+    wait_stopped(3.0 * SB_WORDS * phy_period_ns * 1.5 + 5000.0);
+    superblocks = board.end_sequence(minimum);
+  endtask
+
+  // The reference runs a super-block ahead of the rule bank, so the state at
+  // a start is kept and read back before super-block 0 ends in the design.
+  task automatic take_snapshot(string what);
+    if (board.main_ref.generated != 0)
+      fail({what, ": the reference ran super-block 0 before the rule state was kept"});
+    for (int r = 0; r < rule_count; r++)
+      for (int w = 0; w < 2; w++)
+        state_snapshot[r][w] = board.main_ref.read_rule(r, 4 + w);
+  endtask
+
+  task automatic expect_snapshot(int rule, string what);
+    for (int w = 0; w < 2; w++)
+      csr_expect(rule_address(rule, 4 + w), state_snapshot[rule][w], $sformatf("rule %0d, %s", rule, what));
+  endtask
+
+  task automatic expect_rule_state(int rule, string what);
+    for (int w = 4; w < 6; w++)
+      csr_expect(rule_address(rule, w), board.main_ref.read_rule(rule, w), $sformatf("rule %0d, %s", rule, what));
+  endtask
+
+  // Rule numbers at and above RULE_COUNT hold nothing
+  task automatic expect_no_rule(int rule, string what);
+    for (int w = 0; w < 8; w++)
+      csr_expect(rule_address(rule, w), 32'd0, $sformatf("rule %0d above RULE_COUNT, %s", rule, what));
+  endtask
+
+  // The reference must hold the fault that a case is about, so that the
+  // scoreboard compares a stream that shows it.
+  function automatic void expect_applied(int superblock, int rule, int lane, int block, bit applied, string what);
+    int slot;
+    slot = superblock % RING;
+    if (board.main_ref.ring_superblock[slot] != superblock)
+      fail($sformatf("%s: super-block %0d is not in the reference", what, superblock));
+    else if (board.main_ref.applied[slot][lane][block][rule] !== applied)
+      fail($sformatf("%s: rule %0d gives %s fault in lane %0d, super-block %0d, block %0d", what, rule,
+                     choose(applied, "no", "a"), lane, superblock, block));
+  endfunction
+
+  task automatic check_rearm_states(int last, string what);
+    int rules [5];
+    rules = '{RULE_COUNTED, RULE_SINGLE, RULE_DISABLED, RULE_RUNNING, last};
+    foreach (rules[i])
+      expect_rule_state(rules[i], what);
+    expect_no_rule(rule_count, what);
+    expect_no_rule(63, what);
+  endtask
+
+  // core_rst_n alone, with the bench's copy of the state that it clears
+  task automatic core_reset_alone();
+    reset_pulse(5'b00001);
+    loader.idle();
+    board.main_ref.reset_rules();
+    active_table           = 0;
+    loader.sequence_target = 1;
+    run_bit                = 1'b0;
+    four_lanes             = 1'b1;
+  endtask
+
+  task automatic check_rearm_snapshot(int last, string what);
+    int rules [5];
+    rules = '{RULE_COUNTED, RULE_SINGLE, RULE_DISABLED, RULE_RUNNING, last};
+    foreach (rules[i])
+      expect_snapshot(rules[i], what);
+  endtask
+
+  // Super-block of the PHY in which run is cleared and set again. Rules 0, 1
+  // and the last have run out by then and the disabled rule never runs, so
+  // their state holds still while the reference runs ahead of the design.
+  localparam int CANCEL_SUPERBLOCK = 5;
+
+  task automatic check_still_rules(int last, string what);
+    int rules [4];
+    rules = '{RULE_COUNTED, RULE_SINGLE, RULE_DISABLED, last};
+    foreach (rules[i])
+      expect_rule_state(rules[i], what);
+  endtask
+
+  task automatic run_rearm();
+    logic [31:0] data;
+    int          superblocks;
+    int          last;
+    logic [4:0]  alone [4];
+    string       alone_name [4];
+    longint      superblock;
+    logic [31:0] status;
+    logic [15:0] number;
+    logic [15:0] first_number;
+    int          reads;
+    longint      cancel_word;
+    real         limit;
+
+    last = rule_count - 1;
+
+    // The registers run leaves rules, tables and counters set, so the cases
+    // start from a core reset.
+    core_reset_alone();
+    reset_settle();
+
+    // revision and the rearm bit
+    csr_read(ADDR_CONFIG, data);
+    $display("rearm: CONFIG %h", data);
+    if (data !== {16'd0, 4'd1, 4'd4, 8'(rule_count)})
+      fail($sformatf("rearm: CONFIG reads %h, expected revision 1, 4 lanes and %0d rules", data, rule_count));
+    csr_expect(ADDR_CONTROL, 32'h2, "rearm, CONTROL reset value");
+    register_write(ADDR_CONTROL, 32'h6);
+    csr_expect(ADDR_CONTROL, 32'h6, "rearm, rearm set while stopped");
+    register_write(ADDR_CONTROL, 32'h2);
+    csr_expect(ADDR_CONTROL, 32'h2, "rearm, rearm cleared while stopped");
+
+    // Rule 0 runs out its count in two super-blocks and rule 1 its period 0
+    // in one. Rule 2 is disabled, and its words 1 and 2 change after its word
+    // 0, so that a re-arm shows. Rule 3 stays armed, and the last rule starts
+    // in super-block 1.
+    setup_tables_a();
+    set_rule(RULE_COUNTED, KIND_DATA,     4'h1, 0, 40, 2, 2, 0, 1, 16'h0101);
+    set_rule(RULE_SINGLE,  KIND_FEC_CORR, 4'h2, 1, 30, 1, 0, 0, 0, 16'h0800);
+    set_rule(RULE_DISABLED, KIND_DATA,    4'h4, 0, 60, 1, 5, 0, 1, 16'h0040);
+    register_write(rule_address(RULE_DISABLED, 0), board.main_ref.rule_word[RULE_DISABLED][0] & ~32'd1);
+    register_write(rule_address(RULE_DISABLED, 1), {16'd9, 11'd0, 5'd1});
+    register_write(rule_address(RULE_DISABLED, 2), {16'd1, 16'd4});
+    set_rule(RULE_RUNNING, KIND_DATA,     4'h8, 1, 10, 3, 0, 0, 2, 16'h1111);
+    set_rule(last,         KIND_FEC_CORR, 4'hF, 2,  7, 1, 3, 1, 1, 16'h0004);
+    for (int w = 0; w < 4; w++) begin
+      register_write(rule_address(rule_count, w), 32'hFFFF_FFFF);
+      register_write(rule_address(63, w), 32'hFFFF_FFFF);
+    end
+    check_rearm_states(last, "written");
+
+    // first run, rearm clear
+    register_write(ADDR_CONTROL, 32'h3);
+    wait_words(2 * SB_WORDS + 10, 20000.0);
+    stop_sequence(2, superblocks);
+    if (board.main_ref.rule_armed[RULE_COUNTED] || board.main_ref.rule_armed[RULE_SINGLE] ||
+        board.main_ref.rule_armed[RULE_DISABLED] || !board.main_ref.rule_armed[RULE_RUNNING])
+      fail("rearm: the first run left rules 0 to 3 in other states than the run needs");
+    check_rearm_states(last, "after the first run");
+
+    // start with rearm clear: the rules stay as the last run left them
+    register_write(ADDR_CONTROL, 32'h3);
+    take_snapshot("rearm, start with rearm clear");
+    check_rearm_snapshot(last, "after a start with rearm clear");
+    wait_words(SB_WORDS + 1, 20000.0);
+    expect_applied(0, RULE_COUNTED, 0, 0, 1'b0, "rearm, start with rearm clear");
+    expect_applied(0, RULE_SINGLE,  1, 1, 1'b0, "rearm, start with rearm clear");
+    expect_applied(0, RULE_RUNNING, 3, 1, 1'b0, "rearm, start with rearm clear");
+
+    // rearm set while running changes nothing in the run
+    register_write(ADDR_CONTROL, 32'h7);
+    csr_expect(ADDR_CONTROL, 32'h7, "rearm, rearm set while running");
+    wait_words(2 * SB_WORDS + 10, 20000.0);
+    stop_sequence(2, superblocks);
+    check_rearm_states(last, "after rearm was set while running");
+
+    // run and rearm set together: every rule is armed afresh
+    register_write(ADDR_CONTROL, 32'h7);
+    take_snapshot("rearm, start with rearm set");
+    check_rearm_snapshot(last, "after a start with rearm set");
+    wait_words(2 * SB_WORDS + 1, 20000.0);
+    expect_applied(0, RULE_COUNTED,  0, 0, 1'b1, "rearm, start with rearm set");
+    expect_applied(0, RULE_SINGLE,   1, 1, 1'b1, "rearm, start with rearm set");
+    expect_applied(0, RULE_RUNNING,  3, 1, 1'b1, "rearm, start with rearm set");
+    expect_applied(0, RULE_DISABLED, 2, 0, 1'b0, "rearm, start with rearm set");
+    expect_applied(1, last,          0, 2, 1'b1, "rearm, start with rearm set");
+
+    // rearm cleared while running, then a start while stopping with it set
+    register_write(ADDR_CONTROL, 32'h3);
+    stop_to_stopping(32'h2);
+    restart_sequence(32'h7);
+    wait_restart("rearm, start while stopping with rearm set");
+    expect_applied(0, RULE_SINGLE, 1, 1, 1'b1, "rearm, start while stopping with rearm set");
+    expect_applied(0, RULE_RUNNING, 3, 1, 1'b1, "rearm, start while stopping with rearm set");
+    $display("rearm: start while stopping taken after %0d super-blocks", board.restart_superblocks);
+
+    // start while stopping with rearm clear
+    stop_to_stopping(32'h6);
+    restart_sequence(32'h3);
+    wait_restart("rearm, start while stopping with rearm clear");
+    expect_applied(0, RULE_SINGLE, 1, 1, 1'b0, "rearm, start while stopping with rearm clear");
+
+    // rearm cleared while a start waits for the lanes to stop
+    stop_to_stopping(32'h2);
+    restart_sequence(32'h7);
+    csr_write_raw(ADDR_CONTROL, 32'h3);
+    board.expect_restart(active_table, 1'b0);
+    wait_restart("rearm, rearm cleared while a start waits");
+    expect_applied(0, RULE_SINGLE, 1, 1, 1'b0, "rearm, rearm cleared while a start waits");
+
+    // rearm set while stopping, then a start taken back by a stop while
+    // stopping, so nothing is re-armed
+    stop_to_stopping(32'h2);
+    csr_write_raw(ADDR_CONTROL, 32'h6);
+    csr_write_raw(ADDR_CONTROL, 32'h7);
+    csr_write_raw(ADDR_CONTROL, 32'h6);
+    wait_stopped(3.0 * SB_WORDS * phy_period_ns * 1.5 + 5000.0);
+    superblocks = board.end_sequence(1);
+    wait_ns(2000.0);
+    csr_expect(ADDR_STATUS, {29'd0, active_table[0], 2'd0}, "rearm, STATUS after a stop while stopping");
+    csr_expect(ADDR_CONTROL, 32'h6, "rearm, CONTROL after a stop while stopping");
+    check_rearm_states(last, "after a stop while stopping");
+
+    // run cleared and set again early in a super-block, with rearm set. The
+    // stop is cancelled, so the run goes on with no start and no re-arm, and
+    // the reference and the scoreboard go on with it.
+    register_write(ADDR_CONTROL, 32'h7);
+    wait_words(CANCEL_SUPERBLOCK * SB_WORDS - SB_WORDS / 2, 40000.0);
+    if (board.main_ref.rule_armed[RULE_COUNTED] || board.main_ref.rule_remaining[RULE_COUNTED] != 16'd0 ||
+        board.main_ref.rule_armed[last] || board.main_ref.rule_armed[RULE_SINGLE] ||
+        !board.main_ref.rule_armed[RULE_RUNNING])
+      fail("rearm, cancelled stop: the run left rules 0, 1, 3 and the last in other states than the case needs");
+    check_still_rules(last, "before a cancelled stop");
+    wait_words(CANCEL_SUPERBLOCK * SB_WORDS + 1, 20000.0);
+    superblock = board.word_index / SB_WORDS;
+    csr_write_raw(ADDR_CONTROL, 32'h6);
+    csr_write_raw(ADDR_CONTROL, 32'h7);
+    cancel_word = board.word_index - superblock * SB_WORDS;
+    if (cancel_word > SB_WORDS / 4)
+      fail($sformatf("rearm, cancelled stop: run set again at PHY word %0d of the super-block, not early in it",
+                     cancel_word));
+    csr_expect(ADDR_CONTROL, 32'h7, "rearm, CONTROL after a cancelled stop");
+    check_still_rules(last, "right after a cancelled stop");
+
+    // Through the end of the next super-block, where a stop would have ended
+    // the stream, STATUS must read running and SUPERBLOCK must count on.
+    number       = 16'(superblock);
+    first_number = number;
+    reads        = 0;
+    limit        = $realtime + 3.0 * SB_WORDS * phy_period_ns + 5000.0;
+    while (board.word_index < (superblock + 2) * SB_WORDS && board.running && !board.broken) begin
+      if ($realtime > limit) begin
+        fail("rearm, cancelled stop: the PHY stopped delivering words");
+        break;
+      end
+      csr_read(ADDR_STATUS, status);
+      if (status[0] !== 1'b1 || status[5] !== 1'b1) begin
+        fail($sformatf("rearm, cancelled stop: STATUS %h, expected running", status));
+        break;
+      end
+      csr_read(ADDR_SUPERBLOCK, data);
+      if (data[31:16] !== 16'd0 || data[15:0] < number) begin
+        fail($sformatf("rearm, cancelled stop: SUPERBLOCK reads %h after %0d", data, number));
+        break;
+      end
+      if (reads++ == 0)
+        first_number = data[15:0];
+      number = data[15:0];
+    end
+    if (number < superblock + 1)
+      fail($sformatf("rearm, cancelled stop: SUPERBLOCK reached %0d by the end of super-block %0d on the PHY",
+                     number, superblock + 1));
+    check_still_rules(last, "after the super-block of a cancelled stop");
+    stop_keeping_rearm(int'(superblock) + 3, superblocks);
+    $display("rearm: stop cancelled by PHY word %0d of super-block %0d, SUPERBLOCK %0d to %0d, %0d super-blocks sent",
+             cancel_word, superblock, first_number, number, superblocks);
+    csr_expect(ADDR_CONTROL, 32'h6, "rearm, CONTROL after a cancelled stop and a stop");
+    check_rearm_states(last, "after a cancelled stop");
+
+    // Each reset but core_rst_n alone keeps rearm, and a start in the first
+    // cycle after it re-arms. The first run also takes the other resets in
+    // traffic, each followed at once by a rule write.
+    alone      = '{5'b00100, 5'b00010, 5'b01000, 5'b10000};
+    alone_name = '{"phy_rst_n", "dma_rst_n", "bus_rst_n", "reg_rst_n"};
+    foreach (alone[i]) begin
+      reset_pulse(alone[i]);
+      register_write(ADDR_CONTROL, 32'h7);
+      reset_settle();
+      csr_expect(ADDR_CONTROL, 32'h7, {"rearm, CONTROL after ", alone_name[i]});
+      wait_words(SB_WORDS + 1, 20000.0);
+      expect_applied(0, RULE_SINGLE,  1, 1, 1'b1, {"rearm, start after ", alone_name[i]});
+      expect_applied(0, RULE_RUNNING, 3, 1, 1'b1, {"rearm, start after ", alone_name[i]});
+      if (i == 0) begin
+        for (int k = 1; k < 4; k++) begin
+          reset_pulse(alone[k]);
+          register_write(rule_address(RULE_DISABLED, k), random32());
+          reset_settle();
+          csr_expect(ADDR_CONTROL, 32'h7, {"rearm, CONTROL after ", alone_name[k], " in traffic"});
+        end
+      end
+      stop_keeping_rearm(1, superblocks);
+      csr_expect(ADDR_CONTROL, 32'h6, {"rearm, CONTROL after a run started after ", alone_name[i]});
+      check_rearm_states(last, {"after a run started after ", alone_name[i]});
+    end
+
+    // core_rst_n alone clears rearm with the rest of CONTROL
+    core_reset_alone();
+    register_write(rule_address(RULE_COUNTED, 1), {16'd6, 11'd0, 5'd2});
+    reset_settle();
+    csr_expect(ADDR_CONTROL, 32'h2, "rearm, CONTROL after core_rst_n");
+    expect_rule_words(RULE_COUNTED, "rearm, word 1 written after core_rst_n");
+    expect_rule_words(RULE_RUNNING, "rearm, after core_rst_n");
+    expect_rule_words(last, "rearm, after core_rst_n");
+    expect_no_rule(rule_count, "after core_rst_n");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // rearm_edges: rule writes on the core_clk edges around a re-arming start
+  // ---------------------------------------------------------------------------
+
+  // A start posted while phy_clk holds the lanes short of the end of the
+  // run's only super-block is made once phy_clk is let go. The rule write is
+  // sent a fixed number of reg_clk cycles after a reg_clk edge that lies
+  // REG_ALIGN_NS after a core_clk edge, and phy_clk is let go a given number
+  // of core_clk edges after that edge, so each step of the delay moves the
+  // start one core cycle later against the write.
+  localparam int EDGE_LEAD_WORDS     = 24;
+  localparam int EDGE_REQUEST_CYCLES = 42;
+  localparam int EDGE_DELAY_MAX      = 64;
+  localparam int EDGE_MASK_RULE      = 6;
+  localparam int EDGE_RULE           = 7;
+  localparam int REARM_EDGE          = 3;  // core_clk edges after the start edge
+
+  int edge_hits [4][3];
+  int edge_trials;
+
+  // Returns whether the readback shows the new repeat or first_sb.
+  task automatic edge_trial(int word, logic [31:0] old_data, logic [31:0] new_data, int delay, output bit took_new);
+    int          rule;
+    int          starts;
+    int          writes;
+    int          loads;
+    int          offset;
+    int          latency;
+    real         release_ns;
+    real         limit;
+    logic [31:0] data;
+    string       edge_case;
+    string       taken;
+
+    rule     = (word == 3) ? EDGE_MASK_RULE : EDGE_RULE;
+    took_new = 1'b0;
+    if (word != 3)
+      register_write(rule_address(rule, word), old_data);
+    register_write(ADDR_CONTROL, {29'd0, 1'b1, four_lanes, 1'b0});
+
+    while (board.word_index < SB_WORDS - EDGE_LEAD_WORDS && board.running && !board.broken) begin
+      @(posedge phy_clk);
+      #(2.0 * SKEW_NS);
+    end
+    phy_hold = 1'b1;
+    wait_ns(120.0);
+    restart_sequence({29'd0, 1'b1, four_lanes, 1'b1});
+    starts = probe_starts;
+    writes = probe_writes;
+    loads  = probe_loads;
+
+    reg_align = 1'b1;
+    @(posedge reg_clk);
+    fork
+      begin
+        repeat (EDGE_REQUEST_CYCLES) @(posedge reg_clk);
+        csr_write_raw(rule_address(rule, word), new_data);
+      end
+      begin
+        repeat (delay) @(posedge core_clk);
+        #(SKEW_NS);
+        phy_hold   = 1'b0;
+        release_ns = $realtime;
+      end
+    join
+
+    // the case of the trial, from the edges seen inside the design
+    limit = $realtime + 5000.0;
+    while ((probe_starts == starts || probe_writes == writes || probe_loads == loads) && $realtime < limit)
+      #(core_period_ns);
+    edge_trials++;
+    if (probe_starts != starts + 1 || probe_writes != writes + 1 || probe_loads != loads + 1 ||
+        probe_write_address != 9'(8 * rule + word) || probe_write_data !== new_data || probe_load_ns <= probe_sample_ns) begin
+      fail($sformatf("rearm_edges: word %0d, delay %0d: %0d starts, %0d rule writes and %0d configuration loads seen, last write to %0d",
+                     word, delay, probe_starts - starts, probe_writes - writes, probe_loads - loads, probe_write_address));
+      board.restart_write(rule, word, new_data, 1'b0);
+      wait_restart("rearm_edges");
+      return;
+    end
+    offset  = int'($floor((probe_load_ns - probe_start_ns) / core_period_ns + 0.5)) - REARM_EDGE;
+    latency = int'($floor((probe_load_ns - probe_sample_ns) / core_period_ns + 0.5));
+    if (offset >= -1 && offset <= 1)
+      edge_hits[word][offset + 1]++;
+    board.restart_write(rule, word, new_data, offset < 0);
+
+    wait_restart($sformatf("rearm_edges, word %0d, delay %0d", word, delay));
+    if (board.restart_superblocks != 1)
+      fail($sformatf("rearm_edges: the run before the start sent %0d super-blocks, not one", board.restart_superblocks));
+    if (word == 3) begin
+      expect_applied(0, rule, 0, 0, 1'b1, $sformatf("rearm_edges, word 3, delay %0d", delay));
+    end else begin
+      for (int w = 4; w < 6; w++) begin
+        csr_read(rule_address(rule, w), data);
+        if (data !== board.main_ref.read_rule(rule, w))
+          fail($sformatf("rearm_edges: word %0d written %0d cycles from the re-arm edge (delay %0d): word %0d reads %h, expected %h",
+                         word, offset, delay, w, data, board.main_ref.read_rule(rule, w)));
+        if (w == 4 && word == 2)
+          took_new = (data[31:16] == new_data[15:0]);
+        if (w == 5 && word == 1)
+          took_new = (data[15:0] == new_data[31:16]);
+      end
+    end
+    case (offset)
+      -1:      edge_case = "the edge before the re-arm edge";
+      0:       edge_case = "the re-arm edge";
+      1:       edge_case = "the edge after the re-arm edge";
+      default: edge_case = "an edge further off";
+    endcase
+    taken = "";
+    if (word == 1 || word == 2)
+      taken = choose(took_new, ", new value taken", ", old value taken");
+    $display("rearm_edges: word %0d, delay %0d: write on %s (%0d), loaded %0d cycle(s) after the bank sampled it, start %0d cycles after phy_clk was let go%s",
+             word, delay, edge_case, offset, latency, int'($floor((probe_start_ns - release_ns) / core_period_ns + 0.5)), taken);
+  endtask
+
+  task automatic run_rearm_edges();
+    logic [31:0] repeat_old;
+    logic [31:0] repeat_new;
+    logic [31:0] word0;
+    logic [31:0] mask;
+    logic [15:0] last_mask;
+    bit          took_new;
+    bit          low_new;
+    bit          high_new;
+    int          low;
+    int          high;
+    int          middle;
+    int          superblocks;
+    string       case_name [3];
+    int          extra_delays [3];
+    int          d;
+
+    if (!probe_present) begin
+      fail("rearm_edges: the edge probe is not compiled in, so no trial can be given its case");
+      return;
+    end
+    case_name  = '{"the edge before", "the same edge as", "the edge after"};
+    repeat_old = {16'd3, 11'd0, 5'd1};
+    repeat_new = {16'd7, 11'd0, 5'd1};
+    foreach (edge_hits[k, c])
+      edge_hits[k][c] = 0;
+    edge_trials = 0;
+
+    // Rule 6 has period 0 and hits super-block 0 of every run, so each
+    // start must re-arm it. Rule 7 starts in super-block 5 or 6 and never
+    // hits, so its state holds for the readback.
+    setup_tables_a();
+    set_rule(EDGE_MASK_RULE, KIND_DATA, 4'hF, 0,  20, 2, 0, 0, 0, 16'h0F0F);
+    set_rule(EDGE_RULE,      KIND_DATA, 4'h1, 2, 100, 1, 3, 5, 1, 16'h0001);
+    register_write(ADDR_CONTROL, {29'd0, 1'b1, four_lanes, 1'b1});
+    wait_words(1, 20000.0);
+
+    // The delay at which the new repeat is first taken is sought from the
+    // ports alone.
+    edge_trial(1, repeat_old, repeat_new, 1, low_new);
+    edge_trial(1, repeat_old, repeat_new, EDGE_DELAY_MAX, high_new);
+    if (low_new || !high_new) begin
+      fail($sformatf("rearm_edges: the new repeat is taken %s at delay 1 and %s at delay %0d, so no change of outcome lies between",
+                     choose(low_new, "already", "not yet"), choose(high_new, "also", "not even"), EDGE_DELAY_MAX));
+    end else begin
+      low  = 1;
+      high = EDGE_DELAY_MAX;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        edge_trial(1, repeat_old, repeat_new, middle, took_new);
+        if (took_new)
+          high = middle;
+        else
+          low = middle;
+      end
+      $display("rearm_edges: the new repeat is taken from delay %0d on", high);
+      if (high < 6 || high > EDGE_DELAY_MAX - 3)
+        fail($sformatf("rearm_edges: delay %0d leaves no room for the trials around it", high));
+
+      // Every word around that delay, wide enough that the three edges are
+      // met even where the change of outcome lies an edge off. The search
+      // has tried high - 1 and high already.
+      extra_delays = '{high - 3, high - 2, high + 1};
+      foreach (extra_delays[i]) begin
+        d = extra_delays[i];
+        edge_trial(1, repeat_old, repeat_new, d, took_new);
+        if (took_new != (d >= high))
+          fail($sformatf("rearm_edges: delay %0d gives %s repeat, but delay %0d is the first to take the new one", d,
+                         choose(took_new, "the new", "the old"), high));
+      end
+      for (d = high - 3; d <= high + 1; d++) begin
+        edge_trial(2, {16'd1, 16'd5}, {16'd2, 16'd6}, d, took_new);
+        if (took_new != (d >= high))
+          fail($sformatf("rearm_edges: delay %0d gives %s first_sb, but delay %0d is the first to take the new repeat", d,
+                         choose(took_new, "the new", "the old"), high));
+      end
+      word0 = {7'd0, 9'd100, 6'd0, 2'd2, 4'h1, 3'(KIND_DATA), 1'b0};
+      for (d = high - 4; d <= high + 2; d++)
+        edge_trial(0, word0 | 32'(d % 2 == 0), word0 | 32'(d % 2 != 0), d, took_new);
+      // a new mask each trial, so that the write edge shows in the rule
+      last_mask = 16'h0F0F;
+      for (d = high - 3; d <= high + 1; d++) begin
+        do
+          mask = random32() | 32'h1;
+        while (mask[15:0] == last_mask);
+        last_mask = mask[15:0];
+        edge_trial(3, '0, {16'd0, mask[15:0]}, d, took_new);
+      end
+    end
+
+    register_write(ADDR_CONTROL, {29'd0, 1'b1, four_lanes, 1'b0});
+    wait_stopped(3.0 * SB_WORDS * phy_period_ns * 1.5 + 5000.0);
+    superblocks = board.end_sequence(1);
+    check_rule_state("rearm_edges");
+
+    $display("rearm_edges: %0d trials", edge_trials);
+    for (int k = 0; k < 4; k++) begin
+      $display("rearm_edges: word %0d writes before, on and after the re-arm edge: %0d %0d %0d", k, edge_hits[k][0],
+               edge_hits[k][1], edge_hits[k][2]);
+      for (int c = 0; c < 3; c++)
+        if (edge_hits[k][c] == 0)
+          fail($sformatf("rearm_edges: no word %0d write fell on %s the re-arm edge", k, case_name[c]));
+    end
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -2208,7 +2794,8 @@
 
     csr_read(ADDR_CONFIG, config_word);
     rule_count = int'(config_word[7:0]);
-    if (config_word[31:12] !== 20'd0 || config_word[11:8] !== 4'd4 || rule_count < 12 || rule_count > 56) begin
+    if (config_word[31:16] !== 16'd0 || config_word[15:12] !== 4'd1 || config_word[11:8] !== 4'd4 || rule_count < 12 ||
+        rule_count > 56) begin
       fail($sformatf("CONFIG reads %h", config_word));
       if (rule_count < 12 || rule_count > 56)
         rule_count = 12;
@@ -2230,6 +2817,8 @@
       "capture":     run_capture();
       "registers":   run_registers();
       "scan":        run_scan();
+      "rearm":       run_rearm();
+      "rearm_edges": run_rearm_edges();
       default:       fail({"unknown run ", test_name});
     endcase
 
diff -ruN a/tb/frltx_tb_board_pkg.sv b/tb/frltx_tb_board_pkg.sv
--- a/tb/frltx_tb_board_pkg.sv
+++ b/tb/frltx_tb_board_pkg.sv
@@ -37,6 +37,15 @@
     int     resync_limit;
     int     skipped_words;
 
+    // start while the lanes stop: the next run is taken at the first
+    // super-block boundary whose word matches it and not the old run
+    bit          restart_pending;
+    int          restart_table;
+    int          restart_superblocks;
+    int          restart_rule [$];
+    int          restart_word [$];
+    logic [31:0] restart_data [$];
+
     logic [39:0] received [LANES][SB_WORDS];
     logic [16:0] rx_chars [SB_BLOCKS][BLOCK_CHARS];
     logic [BLOCK_CHARS-1:0] changed_positions [LANES];
@@ -66,6 +75,7 @@
       identical_lanes = 1'b0;
       swap_watch      = 1'b0;
       resync          = 1'b0;
+      restart_pending = 1'b0;
       errors          = 0;
       printed         = 0;
       words_checked   = 0;
@@ -114,6 +124,40 @@
       resync_limit = limit;
     endfunction
 
+    // Rule -1 in the action list stands for the re-arm of every rule.
+    function void expect_restart(int table_index, bit rearm);
+      restart_pending = 1'b1;
+      restart_table   = table_index;
+      restart_rule.delete();
+      restart_word.delete();
+      restart_data.delete();
+      if (rearm)
+        restart_action(-1, 0, '0, 1'b0);
+    endfunction
+
+    function void restart_action(int rule, int word, logic [31:0] data, bit at_front);
+      if (at_front) begin
+        restart_rule.push_front(rule);
+        restart_word.push_front(word);
+        restart_data.push_front(data);
+      end else begin
+        restart_rule.push_back(rule);
+        restart_word.push_back(word);
+        restart_data.push_back(data);
+      end
+    endfunction
+
+    // A rule write that meets a pending start, placed before or after its re-arm
+    function void restart_write(int rule, int word, logic [31:0] data, bit before_rearm);
+      if (!restart_pending) begin
+        if (before_rearm)
+          error($sformatf("rule %0d word %0d: the new run was taken before the write was placed", rule, word));
+        main_ref.write_rule(rule, word, data);
+        return;
+      end
+      restart_action(rule, word, data, before_rearm);
+    endfunction
+
     // Called once the PHY is quiet after a stop. Returns the super-blocks sent.
     function int end_sequence(int minimum);
       int superblocks;
@@ -126,6 +170,9 @@
         error($sformatf("reference generated %0d super-blocks, the PHY received %0d", main_ref.generated, superblocks));
       if (swap_watch)
         error("a running swap was never seen in the stream");
+      if (restart_pending)
+        error("a start while stopping never reached the stream");
+      restart_pending = 1'b0;
       running = 1'b0;
       return superblocks;
     endfunction
@@ -175,6 +222,11 @@
         if (broken)
           return;
       end
+      if (restart_pending && word_index % SB_WORDS == 0) begin
+        take_restart(data);
+        if (broken)
+          return;
+      end
 
       superblock = int'(word_index / SB_WORDS);
       position   = int'(word_index % SB_WORDS);
@@ -214,6 +266,63 @@
         end_superblock(superblock);
     endfunction
 
+    // The candidate run starts from the rule state that the old run left.
+    function void take_restart(logic [159:0] data);
+      int    superblock;
+      int    generated_before;
+      bit    new_match;
+      bit    old_match;
+      string matched;
+
+      superblock = int'(word_index / SB_WORDS);
+      alt_ref.copy_from(main_ref);
+      alt_ref.active_lanes = active_lanes;
+      alt_ref.start(restart_table);
+      foreach (restart_rule[i]) begin
+        if (restart_rule[i] < 0)
+          alt_ref.rearm_rules();
+        else
+          alt_ref.write_rule(restart_rule[i], restart_word[i], restart_data[i]);
+      end
+      alt_ref.generate_superblock();
+
+      generated_before = main_ref.generated;
+      while (main_ref.generated <= superblock)
+        main_ref.generate_superblock();
+      new_match = 1'b1;
+      old_match = 1'b1;
+      for (int l = 0; l < active_lanes; l++) begin
+        if (data[40 * l +: 40] !== alt_ref.words[0][l][0])
+          new_match = 1'b0;
+        if (data[40 * l +: 40] !== main_ref.words[superblock % RING][l][0])
+          old_match = 1'b0;
+      end
+      if (new_match == old_match) begin
+        matched = "neither the old nor the new run";
+        if (new_match)
+          matched = "both the old and the new run";
+        error($sformatf("word %0d after a start while stopping matches %s", word_index, matched));
+        broken = 1'b1;
+        return;
+      end
+      if (old_match)
+        return;
+
+      if (generated_before != superblock)
+        error($sformatf("reference generated %0d super-blocks, the PHY received %0d before the new run",
+                        generated_before, superblock));
+      if (verbose)
+        $display("%0.3f ns: new run taken after %0d super-blocks", $realtime, superblock);
+      main_ref.copy_from(alt_ref);
+      restart_superblocks = superblock;
+      restart_pending = 1'b0;
+      word_index      = 0;
+      current_sb      = -1;
+      swap_watch      = 1'b0;
+      alt_live        = 1'b0;
+      swap_superblock = -1;
+    endfunction
+
     function void begin_superblock(int superblock, bit from_start);
       sb_complete = from_start;
       alt_live    = 1'b0;
diff -ruN a/tb/frltx_tb_probe.sv b/tb/frltx_tb_probe.sv
--- a/tb/frltx_tb_probe.sv
+++ b/tb/frltx_tb_probe.sv
@@ -0,0 +1,87 @@
+// =============================================================================
+// frltx_tb_probe.sv - start and rule-write edges for the timed re-arm run
+// =============================================================================
+
+// Only the simulator's file list names this file. A bench run at sign-off or
+// on a netlist must not reach inside the design, so its file list leaves
+// this out, and the run that needs it then fails.
+
+module frltx_tb_probe_start (
+  input logic running
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import frltx_tb_ref_pkg::*;
+
+  initial
+    probe_present = 1'b1;
+
+  // the core_clk edge that sets STATUS.running
+  always @(posedge running) begin
+    probe_starts++;
+    probe_start_ns = $realtime;
+  end
+
+endmodule
+
+module frltx_tb_probe_write (
+  input logic        clk,
+  input logic        write_enable,
+  input logic [8:0]  address,
+  input logic [31:0] data
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import frltx_tb_ref_pkg::*;
+
+  // the core_clk edge at which the bank samples a rule write
+  always @(posedge clk) begin
+    if (write_enable === 1'b1) begin
+      probe_writes++;
+      probe_sample_ns     = $realtime;
+      probe_write_address = address;
+      probe_write_data    = data;
+    end
+  end
+
+endmodule
+
+module frltx_tb_probe_rule (
+  input logic [87:0] configuration
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import frltx_tb_ref_pkg::*;
+
+  // The write edge is the edge at which a rule's configuration takes the
+  // written value, whatever register stages lie before it. Several fields
+  // can change on one edge, so an edge is counted once.
+  always @(configuration) begin
+    if ($realtime != probe_load_ns) begin
+      probe_loads++;
+      probe_load_ns = $realtime;
+    end
+  end
+
+endmodule
+
+bind frltx_csr_regs frltx_tb_probe_start u_tb_probe_start (
+  .running (running)
+);
+
+bind frltx_rule_bank frltx_tb_probe_write u_tb_probe_write (
+  .clk          (clk),
+  .write_enable (rule_wr_en),
+  .address      (rule_addr),
+  .data         (rule_wdata)
+);
+
+bind frltx_fault_rule frltx_tb_probe_rule u_tb_probe_rule (
+  .configuration ({enable, kind, lane_mask, block_index, first_char, burst, repeat_count, first_sb, period, mask})
+);
diff -ruN a/tb/frltx_tb_ref_pkg.sv b/tb/frltx_tb_ref_pkg.sv
--- a/tb/frltx_tb_ref_pkg.sv
+++ b/tb/frltx_tb_ref_pkg.sv
@@ -40,6 +40,22 @@
   localparam int SEG_TRAINING = 3;
 
   // ===========================================================================
+  // Edges inside the design
+  // ===========================================================================
+
+  // Set only where the probe file is compiled in. The timed re-arm run takes
+  // from them which case a trial fell into, and never an expected value.
+  bit          probe_present = 1'b0;
+  int          probe_starts  = 0;
+  real         probe_start_ns;
+  int          probe_writes  = 0;
+  real         probe_sample_ns;
+  logic [8:0]  probe_write_address;
+  logic [31:0] probe_write_data;
+  int          probe_loads   = 0;
+  real         probe_load_ns = -1.0;
+
+  // ===========================================================================
   // Field arithmetic and scrambler
   // ===========================================================================
 
@@ -394,6 +410,18 @@
       end
     endfunction
 
+    function void arm_rule(int rule);
+      rule_armed[rule]     = rule_word[rule][0][0];
+      rule_next_sb[rule]   = rule_word[rule][2][15:0];
+      rule_remaining[rule] = rule_word[rule][1][31:16];
+    endfunction
+
+    // A start with CONTROL.rearm set, as a write of every word 0 as it stands
+    function void rearm_rules();
+      for (int r = 0; r < rule_count; r++)
+        arm_rule(r);
+    endfunction
+
     function logic [31:0] read_rule(int rule, int word);
       if (rule >= rule_count)
         return '0;
