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
diff -ruN a/tb/rbb_rx_tb.sv b/tb/rbb_rx_tb.sv
--- a/tb/rbb_rx_tb.sv
+++ b/tb/rbb_rx_tb.sv
@@ -868,6 +868,187 @@
     check_boundary(origin, origin - 1, origin + 2 * SYMBOL + 300, sample_i, sample_q);
   endtask
 
+  // Run: the saturating preamble accumulate. After the first symbol the bench writes taps near
+  // the limits straight into the preamble banks, then lets three more symbols and a backward
+  // slip at S_3 accumulate on them. Even samples carry I 31 and Q -32, odd samples the opposite
+  // signs, so a tap meets one sign per rail until the slip and the other after it. The checked
+  // values come from the recorded samples.
+  localparam int SATURATION_TAPS = 10;
+  localparam int TAP_LIMIT = 32767;
+  localparam int PRELOAD_MARGIN = 200;
+
+  // Tap t of a set lives in bank t mod 4 at word t/4, and set 1 is the preamble set. The stream
+  // must not be near the word, because a read-modify-write in flight would write over it.
+  task automatic preload_tap(int tap, int value_i, int value_q);
+    logic [31:0] word;
+    word = tap_word(value_i, value_q);
+    case (tap % 4)
+      0: dut.u_sets.g_set[1].g_bank[0].u_bank.u_ram.memory[tap / 4] = word;
+      1: dut.u_sets.g_set[1].g_bank[1].u_bank.u_ram.memory[tap / 4] = word;
+      2: dut.u_sets.g_set[1].g_bank[2].u_bank.u_ram.memory[tap / 4] = word;
+      default: dut.u_sets.g_set[1].g_bank[3].u_bank.u_ram.memory[tap / 4] = word;
+    endcase
+  endtask
+
+  // Tap of a sample with a backward slip at index slip
+  function automatic int slipped_tap(int origin, int slip, int index);
+    if (index < origin)
+      return -1;
+    if (index < slip)
+      return (index - origin) % SYMBOL;
+    return (index - origin - 1) % SYMBOL;
+  endfunction
+
+  task automatic run_saturation();
+    int          origin;
+    int          slip;
+    int          boundary;
+    int          cut;
+    longint      waited;
+    int          high [2];
+    int          low [2];
+    int          exact [2];
+    int          held;
+    int          released;
+    int          repeated;
+    int          checked [$];
+    int          preloaded_taps [SATURATION_TAPS] = '{600, 601, 602, 603, 604, 605, 606, 607, 608, 1015};
+    int          preload_i [SATURATION_TAPS] = '{32757, -32757, 32767, -32704, -32767, 32767, 32705, -32703,
+                                                 32737, -32727};
+    int          preload_q [SATURATION_TAPS] = '{-32757, 32757, -32704, 32767, 32767, -32767, -32703, 32705,
+                                                 -32737, 32727};
+    string       cases;
+    localparam int PROMPT = 300;
+    localparam int BASE = 701;
+    localparam int POSITIVE = 31;
+    localparam int NEGATIVE = -32;
+
+    adc_constant = {6'(POSITIVE), 6'(NEGATIVE), 6'(NEGATIVE), 6'(POSITIVE)};
+    adc_record.delete();
+    adc_recording = 1'b1;
+    reset_partition();
+    cycles(40);
+    for (int word = 0; word < 8; word++)
+      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
+    request(OP_WRITE, 16'h0000, 32'd0);
+    cycles(40);
+
+    origin = (sample_estimate() + 400) & ~1;
+    slip = origin + 3 * SYMBOL;
+    boundary = origin + 4 * SYMBOL + 800;
+    request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
+    request(OP_WINDOW, 16'(BASE), '0);
+    request(OP_FREQ, '0, 32'(origin));
+    request(OP_PHASE, '0, 32'(origin));
+    request(OP_SLIP, 16'd0, 32'(slip));
+
+    // Preload in symbol 1, with the stream near tap 300
+    while (sample_estimate() < origin + SYMBOL + 300)
+      cycles(1);
+    cut = sample_estimate();
+    for (int index = cut - PRELOAD_MARGIN; index <= cut + PRELOAD_MARGIN; index++)
+      foreach (preloaded_taps[k])
+        if (slipped_tap(origin, slip, index) == preloaded_taps[k])
+          fail($sformatf("preload of tap %0d at sample %0d, but sample %0d uses that tap", preloaded_taps[k], cut,
+                         index));
+    foreach (preloaded_taps[k])
+      preload_tap(preloaded_taps[k], preload_i[k], preload_q[k]);
+    $display("[%s] %0d preamble taps preloaded at about sample %0d (S_1 + %0d), backward slip at S_3", test_name,
+             SATURATION_TAPS, cut, cut - origin - SYMBOL);
+
+    while (sample_estimate() < boundary - 200)
+      cycles(50);
+    @(posedge core_clk);
+    bnd_valid <= 1'b1;
+    bnd_index <= 32'(boundary);
+    @(posedge core_clk);
+    bnd_valid <= 1'b0;
+    wait_flag(3, 6 * PASS_CYCLES + 2000, waited);
+
+    // The preloaded taps, their neighbours in each bank, and the taps around the slip
+    for (int tap = 596; tap <= 612; tap++)
+      checked.push_back(tap);
+    for (int tap = 1008; tap < SYMBOL; tap++)
+      checked.push_back(tap);
+    for (int tap = 0; tap < 4; tap++)
+      checked.push_back(tap);
+
+    high = '{0, 0};
+    low = '{0, 0};
+    exact = '{0, 0};
+    held = 0;
+    released = 0;
+    repeated = 0;
+    foreach (checked[c]) begin
+      int          tap;
+      int          preload;
+      int          value [2];
+      int          pushes;
+      string       added;
+      logic [31:0] expected;
+      logic [31:0] word;
+      tap = checked[c];
+      preload = -1;
+      foreach (preloaded_taps[k])
+        if (preloaded_taps[k] == tap)
+          preload = k;
+      value = '{0, 0};
+      pushes = 0;
+      added = "";
+      for (int index = origin; index < boundary; index++) begin
+        int sample [2];
+        if (slipped_tap(origin, slip, index) != tap)
+          continue;
+        rotate(0, recorded_rail(index, 1'b0), recorded_rail(index, 1'b1), sample[0], sample[1]);
+        if (index - origin < SYMBOL) begin
+          value = sample;
+          continue;
+        end
+        if (preload >= 0 && index < cut)
+          continue;
+        if (preload >= 0 && pushes == 0)
+          value = '{preload_i[preload], preload_q[preload]};
+        pushes++;
+        added = {added, $sformatf(" (%0d, %0d)", sample[0], sample[1])};
+        if (index == slip)
+          added = {added, " repeated"};
+        for (int rail = 0; rail < 2; rail++) begin
+          int sum;
+          bit at_limit;
+          sum = value[rail] + sample[rail];
+          at_limit = value[rail] == TAP_LIMIT || value[rail] == -TAP_LIMIT;
+          high[rail] += int'(sum > TAP_LIMIT);
+          low[rail] += int'(sum < -TAP_LIMIT);
+          exact[rail] += int'(sum == -TAP_LIMIT - 1);
+          held += int'(at_limit && (sum > TAP_LIMIT || sum < -TAP_LIMIT));
+          released += int'(at_limit && sum <= TAP_LIMIT && sum >= -TAP_LIMIT);
+          repeated += int'(at_limit && index == slip);
+          value[rail] = (sum > TAP_LIMIT) ? TAP_LIMIT : ((sum < -TAP_LIMIT) ? -TAP_LIMIT : sum);
+        end
+      end
+
+      expected = tap_word(value[0], value[1]);
+      read_tap(1'b1, tap, word);
+      if (preload >= 0)
+        $display("[%s] tap %0d preloaded (%0d, %0d), added%s: reads (%0d, %0d), expected (%0d, %0d)", test_name, tap,
+                 preload_i[preload], preload_q[preload], added, $signed(word[15:0]), $signed(word[31:16]), value[0],
+                 value[1]);
+      if (word !== expected)
+        fail($sformatf("preamble tap %0d is %08h (%0d, %0d), expected %08h (%0d, %0d)", tap, word,
+                       $signed(word[15:0]), $signed(word[31:16]), expected, value[0], value[1]));
+    end
+
+    // every case must still be in the stimulus
+    cases = {$sformatf("high clamp I %0d Q %0d, low clamp I %0d Q %0d, exact -32,768 I %0d Q %0d, ", high[0], high[1],
+                       low[0], low[1], exact[0], exact[1]),
+             $sformatf("held at the limit %0d, back off the limit %0d, repeated tap on a clamped value %0d", held,
+                       released, repeated)};
+    if (high[0] == 0 || high[1] == 0 || low[0] == 0 || low[1] == 0 || exact[0] == 0 || exact[1] == 0 || held == 0
+        || released == 0 || repeated == 0)
+      fail({"the stimulus misses a case: ", cases});
+    $display("[%s] %0d preamble taps checked; %s", test_name, checked.size(), cases);
+  endtask
+
   // Run: adc_rst_n alone just after the boundary. The reset falls once the bench has driven
   // stop_word words, and the reader's last sample before it is 2 stop_word - 3, so the boundary
   // sample and three after it leave the FIFO. The writes of the two samples before the boundary then
@@ -1978,6 +2159,7 @@
       "preamble_pulls": run_preamble_pulls();
       "reset_boundary": run_reset_boundary();
       "slip_edges":     run_slip_edges();
+      "saturation":     run_saturation();
       default: begin
         fail({"unknown test ", test_name});
         finish_run();
