--- a/model/README.rst
+++ b/model/README.rst
@@ -28,7 +28,7 @@
 
 ``FrltxModel(rule_count)`` is loaded with ``load_beats`` (pairs of tlast and tdata) and ``csr_write``, and a write of CONTROL with run set starts it. ``run_superblocks(n)`` then sends n super-blocks and returns the new words of each lane. Every lane block sent is kept in ``blocks`` with its clean characters, the values on the wire and the rules applied at each position, and ``log`` holds the fault log records in the order they are posted. ``receive(words, lane)`` decodes a lane's words as a sink would and gives each block's outcome (clean, corrected or uncorrectable) and its descrambled content.
 
-The model works in whole super-blocks and has no notion of cycles. Holds, FIFO levels, the stop sequence and register or table writes during a run are not modelled. A sequence swap issued while running takes effect at the next super-block that ``run_superblocks`` sends.
+A read of STATUS gives ``running`` (as ``run``), ``swap_pending``, the active table and ``rearmed``, with the fault log and PHY bits 0. Clearing ``run`` completes the stop at once, so the model has no cancelled stop, and a CONTROL write after it is taken as one made while stopped, ``four_lanes`` included. A new model stands for the core reset, which in the design keeps the tables. The model works in whole super-blocks and has no notion of cycles. Holds, FIFO levels, the stop sequence and register or table writes during a run are not modelled. A sequence swap issued while running takes effect at the next super-block that ``run_superblocks`` sends.
 
 3. Reference values
 ===================
--- a/model/frltx_model.py
+++ b/model/frltx_model.py
@@ -52,10 +52,11 @@
 ADDR_CONFIG      = 0x0001
 ADDR_CONTROL     = 0x0002
 ADDR_COMMAND     = 0x0003
+ADDR_STATUS      = 0x0004
 ADDR_RULE_BASE   = 0x0800
 DEFAULT_RULES    = 48
 LANES_BUILT      = 4
-DESIGN_REVISION  = 1
+DESIGN_REVISION  = 2
 
 # -----------------------------------------------------------------------------
 # GF(2^8) and Reed-Solomon parity
@@ -558,6 +559,7 @@
         self.run = False
         self.four_lanes = True
         self.rearm = False
+        self.rearmed = False
         self.swap_pending = False
         self.sequencer = Sequencer(self.tables)
         self.loader_state = "header"
@@ -628,6 +630,7 @@
             self.rearm = bool(data & 4)
             if run and not self.run:
                 self._restart()
+                self.rearmed = self.rearm
                 if self.rearm:
                     for rule in self.rules:
                         rule.arm()
@@ -647,6 +650,9 @@
             return (DESIGN_REVISION << 12) | (LANES_BUILT << 8) | (self.rule_count & 0xFF)
         if address == ADDR_CONTROL:
             return int(self.run) | (int(self.four_lanes) << 1) | (int(self.rearm) << 2)
+        if address == ADDR_STATUS:
+            return (int(self.run) | (int(self.swap_pending) << 1) | (self.tables.active << 2)
+                    | (int(self.rearmed) << 6))
         if ADDR_RULE_BASE <= address < ADDR_RULE_BASE + 8 * self.rule_count:
             offset = address - ADDR_RULE_BASE
             return self.rules[offset // 8].read(offset % 8)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -484,7 +484,39 @@
     hits = [bool(b.applied) for b in instance.blocks[0] if b.block == 1]
     assert hits == ([True, True] if rearm else [False, False])
     assert instance.csr_read(model.ADDR_CONTROL) == control
-    assert instance.csr_read(model.ADDR_CONFIG) == 1 << 12 | 4 << 8 | 33
+    assert instance.csr_read(model.ADDR_CONFIG) == 2 << 12 | 4 << 8 | 33
+
+
+def test_rearmed_follows_each_start():
+    instance = filled_model(sequence=PATTERN_ONLY)
+    assert instance.csr_read(model.ADDR_STATUS) == 0
+
+    # set by a re-arming start, kept over its stop and a rearm write; the
+    # model completes a stop at once
+    instance.csr_write(model.ADDR_CONTROL, 0x7)
+    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6 | 1
+    instance.run_superblocks(1)
+    instance.csr_write(model.ADDR_CONTROL, 0x6)
+    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6
+    instance.csr_write(model.ADDR_CONTROL, 0x2)
+    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6
+
+    # cleared by a start without re-arm, kept by a rearm write while running
+    instance.csr_write(model.ADDR_CONTROL, 0x3)
+    assert instance.csr_read(model.ADDR_STATUS) == 1
+    instance.csr_write(model.ADDR_CONTROL, 0x7)
+    assert instance.csr_read(model.ADDR_STATUS) == 1
+    instance.csr_write(model.ADDR_CONTROL, 0x6)
+    instance.csr_write(model.ADDR_CONTROL, 0x7)
+    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6 | 1
+
+    # a swap while stopped leaves it
+    instance.csr_write(model.ADDR_CONTROL, 0x6)
+    instance.csr_write(model.ADDR_COMMAND, 0x1)
+    assert instance.csr_read(model.ADDR_STATUS) == 1 << 6 | 1 << 2
+
+    # a new model is the core reset
+    assert model.FrltxModel().csr_read(model.ADDR_STATUS) == 0
 
 
 def test_rearm_takes_words_written_between_runs():
