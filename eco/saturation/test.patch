Model switch and partition testbench run for the saturating preamble accumulate, written with diff -ruN
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -32,9 +32,17 @@
    python3 -m model.generate --out tests/cases     # every case, deterministic
    python3 -m model.generate --out tests/cases --only workload
    python3 -m model.selftest                       # unit tests, non-zero exit on failure
+   RBB_REVISION=eco python3 -m model.selftest      # the same for the ECO revision
 
 A full regeneration takes about two minutes on one thread.
 
+Both revisions of the design ship, and the model follows the base revision
+unless ``RBB_REVISION=eco`` is set. In the ECO revision the preamble accumulate
+saturates at +/-32,767 per rail instead of wrapping, and an exact -32,768 also
+reads -32,767. The acquisition set sums only eight symbols, so it never reaches
+the limit in either revision. The cases come out the same in both revisions,
+because none of their taps reaches the limit.
+
 The lane count is the single constant ``LANES`` in rx.py and equals the
 partition's default of 24. The search passes (43, the last holding lags 1,008
 to 1,015), the final CIR passes (6), the tracking window lanes (21) and their
diff -ruN a/model/rx.py b/model/rx.py
--- a/model/rx.py
+++ b/model/rx.py
@@ -1,4 +1,6 @@
 # Receive partition datapath pieces that act on whole arrays
+import os
+
 import numpy as np
 
 from .fixed import wrap, saturate, sine, cosine
@@ -8,6 +10,14 @@
 LANES = 24
 WINDOW = 128
 
+# Both revisions ship. RBB_REVISION=eco selects the ECO revision, whose preamble accumulate
+# saturates instead of wrapping.
+REVISION = os.environ.get("RBB_REVISION", "base")
+if REVISION not in ("base", "eco"):
+    raise ValueError("RBB_REVISION is %r, expected base or eco" % REVISION)
+PREAMBLE_SATURATES = REVISION == "eco"
+TAP_LIMIT = 32767
+
 # Lane geometry
 SEARCH_PASSES = -(-SYMBOL // LANES)
 FINAL_PASSES = -(-WINDOW // LANES)
@@ -149,9 +159,15 @@
     return total, peak, best
 
 
-def accumulate(taps, tap, sample, first):
-    """One read-modify-write step on a set: returns the written value."""
-    new = sample.copy() if first else wrap(taps[:, tap, :] + sample, 16)
+def accumulate(taps, tap, sample, first, saturating=False):
+    """One read-modify-write step on a set: returns the written value. A saturating set holds
+    each rail within +/-TAP_LIMIT, so an exact -32,768 also reads -32,767."""
+    if first:
+        new = sample.copy()
+    elif saturating:
+        new = np.clip(taps[:, tap, :] + sample, -TAP_LIMIT, TAP_LIMIT)
+    else:
+        new = wrap(taps[:, tap, :] + sample, 16)
     taps[:, tap, :] = new
     return new
 
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -118,6 +118,64 @@
 
 
 @test
+def accumulate_saturation():
+    # Pushes of 31 and -32 per rail on taps set near the limits
+    taps = np.zeros((1, rx.SYMBOL, 2), dtype=np.int64)
+
+    def push(tap, i, q):
+        return rx.accumulate(taps, tap, np.array([[i, q]]), False, saturating=True)[0].tolist()
+
+    taps[0, 3] = [32757, -32757]
+    assert push(3, 31, -32) == [32767, -32767]
+    assert push(3, 31, -32) == [32767, -32767], "a tap at the limit must stay there"
+    assert push(3, -32, 31) == [32735, -32736], "a sample of the other sign must bring the tap back"
+
+    taps[0, 4] = [-32736, -32736]
+    assert push(4, -32, -32) == [-32767, -32767], "an exact -32,768 must read -32,767"
+    assert push(4, 31, 31) == [-32736, -32736]
+
+    taps[0, 5] = [32767, -32767]
+    assert push(5, 31, -32) == [32767, -32767], "a tap already at the limit must stay there"
+
+    # exact limits by addition are kept, and the wrapping set is unchanged
+    taps[0, 6] = [32736, -32735]
+    assert push(6, 31, -32) == [32767, -32767]
+    taps[0, 7] = [32757, -32736]
+    assert rx.accumulate(taps, 7, np.array([[31, -32]]), False)[0].tolist() == [-32748, -32768]
+    assert rx.accumulate(taps, 7, np.array([[5, 6]]), True, saturating=True)[0].tolist() == [5, 6]
+
+
+@test
+def preamble_set_revision():
+    # Tracks a constant sample with preamble tap 100 set near the limits after the first symbol.
+    # The ECO revision holds the tap at +/-32,767 and the base revision wraps it.
+    from .system import Simulation, TOP_RESET, ANTENNAS
+    sim = Simulation.__new__(Simulation)
+    sim.registers = dict(TOP_RESET)
+    sim.code = PREAMBLE_CODE
+    sim.pre_set = np.zeros((ANTENNAS, SYMBOL, 2), dtype=np.int64)
+    sim.acq_set = np.zeros_like(sim.pre_set)
+    sim.power_estimate = np.zeros(ANTENNAS, dtype=np.int64)
+    sim.boundary = None
+    sim.notes = []
+    sim.trace = {}
+    sim.line0 = 0
+    sim.phantom_lanes = True
+    sim.origin = 0
+    sim.track_setup(300, 0)
+    sample = np.tile([31, -32], (ANTENNAS, 1))
+    for d in range(3 * SYMBOL):
+        if d == SYMBOL:
+            sim.pre_set[:, 100, :] = [32757, -32704]
+        sim.tap = d % SYMBOL
+        sim.track_sample(d, sample)
+
+    expected = [32767, -32767] if rx.PREAMBLE_SATURATES else [-32717, -32768]
+    assert sim.pre_set[:, 100, :].tolist() == [expected] * ANTENNAS, (rx.REVISION, sim.pre_set[0, 100])
+    assert sim.pre_set[:, 99, :].tolist() == [[93, -96]] * ANTENNAS
+
+
+@test
 def slips():
     tap = 1014
     forward = []
@@ -668,6 +726,7 @@
         except Exception as error:
             failures += 1
             print("FAIL %s: %s: %s" % (function.__name__, type(error).__name__, error))
+    print("revision %s" % rx.REVISION)
     print("%d of %d tests failed" % (failures, len(TESTS)) if failures else "all %d tests passed" % len(TESTS))
     return 1 if failures else 0
 
diff -ruN a/model/system.py b/model/system.py
--- a/model/system.py
+++ b/model/system.py
@@ -515,7 +515,7 @@
         self.check_slip_lanes(d)
         if self.slip_at.get(d, 0) > 0 and t == 1:
             self.forward_slip_lanes(d)
-        new = rx.accumulate(self.pre_set, t, x, d - self.track_origin < SYMBOL)
+        new = rx.accumulate(self.pre_set, t, x, d - self.track_origin < SYMBOL, rx.PREAMBLE_SATURATES)
         code = self.code
         for lane in self.lanes:
             offset = (t - lane.lag) % SYMBOL
