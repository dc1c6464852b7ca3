--- a/model/frltx_model.py
+++ b/model/frltx_model.py
@@ -49,10 +49,13 @@
 TABLE_PACKET     = 1
 TABLE_SEQUENCE   = 2
 
+ADDR_CONFIG      = 0x0001
 ADDR_CONTROL     = 0x0002
 ADDR_COMMAND     = 0x0003
 ADDR_RULE_BASE   = 0x0800
 DEFAULT_RULES    = 48
+LANES_BUILT      = 4
+DESIGN_REVISION  = 1
 
 # -----------------------------------------------------------------------------
 # GF(2^8) and Reed-Solomon parity
@@ -393,10 +396,13 @@
     def write(self, word, data):
         self.words[word] = data & 0xFFFFFFFF
         if word == 0:
-            config = self.config
-            self.armed = config.enable
-            self.next_sb = config.first_sb
-            self.remaining = config.repeat
+            self.arm()
+
+    def arm(self):
+        config = self.config
+        self.armed = config.enable
+        self.next_sb = config.first_sb
+        self.remaining = config.repeat
 
     def read(self, word):
         if word < 4:
@@ -551,6 +557,7 @@
         self.rules = [Rule() for _ in range(rule_count)]
         self.run = False
         self.four_lanes = True
+        self.rearm = False
         self.swap_pending = False
         self.sequencer = Sequencer(self.tables)
         self.loader_state = "header"
@@ -618,8 +625,12 @@
             run = bool(data & 1)
             if not self.run:
                 self.four_lanes = bool(data & 2)
+            self.rearm = bool(data & 4)
             if run and not self.run:
                 self._restart()
+                if self.rearm:
+                    for rule in self.rules:
+                        rule.arm()
             self.run = run
         elif address == ADDR_COMMAND:
             if data & 1:
@@ -632,6 +643,10 @@
                 self.rules[offset // 8].write(offset % 8, data)
 
     def csr_read(self, address):
+        if address == ADDR_CONFIG:
+            return (DESIGN_REVISION << 12) | (LANES_BUILT << 8) | (self.rule_count & 0xFF)
+        if address == ADDR_CONTROL:
+            return int(self.run) | (int(self.four_lanes) << 1) | (int(self.rearm) << 2)
         if ADDR_RULE_BASE <= address < ADDR_RULE_BASE + 8 * self.rule_count:
             offset = address - ADDR_RULE_BASE
             return self.rules[offset // 8].read(offset % 8)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -448,6 +448,80 @@
             assert changes == ({40: 0xA5C3, 41: 0xA5C3} if hit else {})
 
 
+@pytest.mark.parametrize("rearm", [False, True])
+def test_rearm_at_start(rearm):
+    instance = filled_model(sequence=PATTERN_ONLY, rule_count=33)
+    counted = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=1, first_char=5,
+                         burst=1, repeat=2, first_sb=0, period=1, mask=0x0004)
+    single = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x2, block=2, first_char=6,
+                        burst=1, repeat=0, first_sb=1, period=0, mask=0x0008)
+    disabled = RuleConfig(enable=False, kind=model.KIND_DATA, lane_mask=0x4, block=0, first_char=7,
+                          burst=1, repeat=0, first_sb=0, period=1, mask=0x0010)
+    running = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x8, block=3, first_char=8,
+                         burst=1, repeat=0, first_sb=1, period=2, mask=0x0020)
+    for index, config in [(0, counted), (1, single), (2, disabled), (32, running)]:
+        instance.write_rule(index, config)
+    control = 0x3 | (0x4 if rearm else 0)
+    base = model.ADDR_RULE_BASE
+
+    def states():
+        return [(instance.csr_read(base + 8 * r + 4), instance.csr_read(base + 8 * r + 5))
+                for r in (0, 1, 2, 32)]
+
+    instance.csr_write(model.ADDR_CONTROL, control)
+    instance.run_superblocks(4)
+    after_first = states()
+    assert after_first == [(2 << 16, 0), (1 << 16, 0), (0, 0), (1 | 5 << 16, 0)]
+
+    # a stop, then a second start: only rearm brings the first state back
+    instance.csr_write(model.ADDR_CONTROL, control & ~1)
+    instance.csr_write(model.ADDR_CONTROL, control)
+    if rearm:
+        assert states() == [(1, 2), (1 | 1 << 16, 0), (0, 0), (1 | 1 << 16, 0)]
+    else:
+        assert states() == after_first
+    instance.run_superblocks(2)
+    hits = [bool(b.applied) for b in instance.blocks[0] if b.block == 1]
+    assert hits == ([True, True] if rearm else [False, False])
+    assert instance.csr_read(model.ADDR_CONTROL) == control
+    assert instance.csr_read(model.ADDR_CONFIG) == 1 << 12 | 4 << 8 | 33
+
+
+def test_rearm_takes_words_written_between_runs():
+    instance = filled_model(sequence=PATTERN_ONLY)
+    rule = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=2, first_char=11,
+                      burst=1, repeat=1, first_sb=0, period=0, mask=0x0080)
+    start(instance, [(0, rule)])
+    instance.csr_write(model.ADDR_CONTROL, 0x7)
+    instance.run_superblocks(2)
+    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 0
+
+    # a completed stop, new repeat, first_sb and period, and no word 0 write
+    instance.csr_write(model.ADDR_CONTROL, 0x6)
+    instance.csr_write(model.ADDR_RULE_BASE + 1, 2 << 16 | 1)
+    instance.csr_write(model.ADDR_RULE_BASE + 2, 1 << 16 | 1)
+    instance.csr_write(model.ADDR_CONTROL, 0x7)
+    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 1 | 1 << 16
+    assert instance.csr_read(model.ADDR_RULE_BASE + 5) == 2
+    instance.run_superblocks(4)
+    hits = [bool(b.applied) for b in instance.blocks[0] if b.block == 2]
+    assert hits == [False, True, True, False]
+
+
+def test_rearm_written_while_running_applies_at_next_start():
+    instance = filled_model(sequence=PATTERN_ONLY)
+    rule = RuleConfig(enable=True, kind=model.KIND_DATA, lane_mask=0x1, block=0, first_char=3,
+                      burst=1, repeat=1, first_sb=0, period=1, mask=0x0040)
+    start(instance, [(0, rule)])
+    instance.run_superblocks(2)
+    instance.csr_write(model.ADDR_CONTROL, 0x7)
+    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 1 << 16
+    instance.csr_write(model.ADDR_CONTROL, 0x6)
+    instance.csr_write(model.ADDR_CONTROL, 0x7)
+    assert instance.csr_read(model.ADDR_RULE_BASE + 4) == 1
+    assert instance.csr_read(model.ADDR_RULE_BASE + 5) == 1
+
+
 # -----------------------------------------------------------------------------
 # Gearbox and fault log
 # -----------------------------------------------------------------------------
