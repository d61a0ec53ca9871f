Revision 1 model: the new reset values, and every case sets run before its first frame.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 89f1fa0..ff5fc67 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -192,10 +192,16 @@ def fitting_frames(rows, scan_cols=None, minimum=30):
     return frames
 
 
-def power_up(scenario, line=300, ro=300, apb=300):
+def set_run(scenario):
+    scenario.write(m.REG_CONTROL, scenario.regs.control | 1)
+
+
+def power_up(scenario, line=300, ro=300, apb=300, run=True):
     scenario.reset(line=line, ro=ro, apb=apb, phase_ps=200)
     scenario.wait_ns(300)
     scenario.read_id()
+    if run:
+        set_run(scenario)
 
 
 def full_memory_rows(rng):
@@ -296,7 +302,7 @@ def case_random():
         len(counts.halfwords), counts.counts.space_drops)
     sc.quiet()
     sc.check_registers()
-    sc.write(m.REG_CONTROL, m.CONTROL_RESET)
+    sc.write(m.REG_CONTROL, 0xF3)
     sc.read_model(m.REG_CONTROL)
 
     # Every position, window, pair and overflow of each scanner, then random rows
@@ -307,7 +313,7 @@ def case_random():
         end_chain(sc, record)
         assert not any(bank.counts.space_drops for bank in record.result.banks)
         sc.quiet()
-        sc.write(m.REG_CONTROL, m.CONTROL_RESET)
+        sc.write(m.REG_CONTROL, 0xF3)
     sc.check_registers()
     return sc
 
@@ -315,13 +321,14 @@ def case_random():
 # FRAME SYNC POSITIONS
 def case_sync():
     sc = Scenario("sync", seed=303, watchdog_us=600)
-    power_up(sc)
+    power_up(sc, run=False)
     sparse = [0] * 15 + [2]
 
-    # frame_sync with CONTROL.run clear starts nothing
-    sc.write(m.REG_CONTROL, 0xF2)
+    # Reset values, then a frame_sync before software sets run starts nothing
+    sc.check_registers()
     sc.start_without_run(300)
-    sc.write(m.REG_CONTROL, 0xF3)
+    sc.check_registers()
+    set_run(sc)
 
     # Row 100 gives a truncated 101-row frame, then frames back to back
     f0 = sc.frame(random_rows(sc, 101, sparse), end=(100, 7), double_sync=True)
@@ -339,6 +346,10 @@ def case_sync():
     assert outcomes == ["handed"] * 4 + ["discarded"] * 2 + ["handed"] * 2, outcomes
     sc.quiet()
     sc.check_registers()
+
+    # frame_sync after software has cleared run starts nothing either
+    sc.start_without_run(300)
+    sc.check_registers()
     sc.write(m.REG_CONTROL, 0xF3)
 
     # A two-cycle frame_sync from idle gives a one-row frame
@@ -643,6 +654,7 @@ def case_clockstop():
     sc.read_model(m.REG_LATENCY)
     sc.write(m.REG_MASK_BASE + 4 * 3, 0x0000_0300)       # bank 0 columns 104 and 105
     sc.read_model(m.REG_MASK_BASE + 4 * 3)
+    set_run(sc)
     rows = [Row(pattern=pattern({0: [100, 104, 105, 110], 1: [7], 2: [130, 131, 132], 3: [255]})),
             Row(densities=(20, 20, 20, 20)),
             Row(pattern=seven_states()),
@@ -659,6 +671,7 @@ def case_clockstop():
     # its last write. No stale result of the row may count after the reset.
     overflow = overflow_row()
     for cycle in range(1, 23):
+        set_run(sc)
         record = sc.frame([Row(pattern=overflow)], outcome="lost")
         sc.start(record)
         sc.wait_row(record, 0, record.latency + 3 + cycle)
@@ -751,6 +764,12 @@ def case_reset_line():
     sc.check_registers()
     for k in (5, 6):
         sc.read_model(m.REG_MASK_BASE + 4 * k)
+
+    # frame_sync after the reset and before run is set starts nothing
+    sc.start_without_run(100)
+    sc.read_model(m.REG_FRAMES_STARTED)
+    sc.read_model(m.REG_STATUS)
+    set_run(sc)
     f1 = sc.frame(random_rows(sc, 51, sparse), end=(50, 0))
     sc.start(f1)
     end_chain(sc, f1)
@@ -770,6 +789,7 @@ def case_reset_line():
     # Reset in each cycle of the hand-over of a short frame
     for k in range(-4, 13):
         sc.write(m.REG_MASK_BASE + 4 * 7, 0x100 + k + 10)
+        set_run(sc)
         if k < 0:
             outcome = "lost"
         elif k < 10:
@@ -892,13 +912,14 @@ def case_reset_apb():
 
 def case_reset_all():
     sc = Scenario("reset_all", seed=1111, watchdog_us=800)
-    power_up(sc, line=RESET_LINE_NS, ro=RESET_RO_NS, apb=RESET_APB_NS)
+    power_up(sc, line=RESET_LINE_NS, ro=RESET_RO_NS, apb=RESET_APB_NS, run=False)
     sc.check_registers()
 
     # All three together inside a drain, at the common minimum length and at each one's own
     for lengths in ((RESET_LINE_NS, RESET_LINE_NS, RESET_LINE_NS),
                     (RESET_LINE_NS, RESET_RO_NS, RESET_APB_NS)):
         rows = [Row(densities=(30, 30, 30, 30)) for _ in range(30)] + [Row()] * 11
+        set_run(sc)
         first = sc.frame(rows, end=(40, 0))
         sc.start(first)
         second = sc.frame([], follows=True, outcome="lost")
@@ -911,6 +932,7 @@ def case_reset_all():
         sc.wait_ns(300)
         sc.quiet()
         sc.check_registers()
+        set_run(sc)
         last = sc.frame(marker_rows(lengths[1]), end=(9, 0))
         sc.start(last)
         sc.wait_row(last, 2)
@@ -927,6 +949,7 @@ def case_reset_all():
         cut = sc.rng.randrange(1, 4)
         cut_row = sc.rng.randrange(0, counts[cut])
         cut_cycle = cut_row * m.SLOT_CYCLES + sc.rng.randrange(0, 24)
+        set_run(sc)
         chain = []
         for position, count in enumerate(counts):
             rows = marker_rows(10 * episode + position, rows=count)
diff --git a/model/scenario.py b/model/scenario.py
index cac4f04..3cecd5a 100644
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -449,6 +449,7 @@ class Scenario:
 
     def _begin(self, record, previous):
         regs = self.regs
+        assert regs.run, f"{self.name}: frame {record.index} starts with CONTROL.run clear"
         if previous is None:
             self.applied_latency = regs.latency
             record.start = Interval(5 * self.line_ns, 6 * self.line_ns)
diff --git a/model/test_model.py b/model/test_model.py
index 12da3a2..48b2f33 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -267,6 +267,30 @@ def row_columns(scan):
     return columns
 
 
+class RegistersTest(unittest.TestCase):
+
+    def assert_reset_values(self, regs):
+        self.assertEqual(regs.read(m.REG_ID), 0x5A5E_0002)
+        self.assertEqual(regs.read(m.REG_CONTROL), 0x0000_00F2)
+        self.assertEqual(regs.read(m.REG_LATENCY), 24)
+        self.assertFalse(regs.run)
+        self.assertTrue(regs.readout_enable)
+        self.assertEqual(regs.bank_enables, (True,) * 4)
+
+    def test_reset_values(self):
+        self.assert_reset_values(m.Registers())
+
+    def test_reset_after_writes(self):
+        regs = m.Registers()
+        self.assertTrue(regs.write(m.REG_CONTROL, 0xFFFF_FFFF))
+        self.assertEqual(regs.read(m.REG_CONTROL), 0xF3)
+        self.assertTrue(regs.run)
+        self.assertTrue(regs.write(m.REG_ID, 0))
+        self.assertTrue(regs.write(m.REG_LATENCY, 40))
+        regs.reset()
+        self.assert_reset_values(regs)
+
+
 class GeneratorTest(unittest.TestCase):
 
     def test_xorshift_reference_values(self):
diff --git a/model/zse_model.py b/model/zse_model.py
index 872ce97..63e36c1 100644
--- a/model/zse_model.py
+++ b/model/zse_model.py
@@ -35,8 +35,9 @@ BANK_STRAY_BEATS = 0x08
 BANK_SCANNER_OVERFLOWS = 0x0C
 BANK_ROW_OVERFLOWS = 0x10
 REG_MASK_BASE = 0x400
-ID_VALUE = 0x5A5E_0001
-CONTROL_RESET = 0x0000_00F3
+# Reset values of metal revision 1
+ID_VALUE = 0x5A5E_0002
+CONTROL_RESET = 0x0000_00F2
 LATENCY_RESET = 24
 LATENCY_MIN = 2
 LATENCY_MAX = 48
