Model switch and partition testbench run for the saturating preamble accumulate, written with diff -ruN
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-27 01:18:41.436081851 +0000
+++ b/model/README.rst	2026-12-27 01:18:41.439360124 +0000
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
--- a/model/rx.py	2026-12-27 01:18:41.442908383 +0000
+++ b/model/rx.py	2026-12-27 01:18:41.446405740 +0000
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
--- a/model/selftest.py	2026-12-27 01:18:41.449931796 +0000
+++ b/model/selftest.py	2026-12-27 01:18:41.453278397 +0000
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
--- a/model/system.py	2026-12-27 01:18:41.456840689 +0000
+++ b/model/system.py	2026-12-27 01:18:41.460161921 +0000
@@ -520,7 +520,7 @@
         self.check_slip_lanes(d)
         if self.slip_at.get(d, 0) > 0 and t == 1:
             self.forward_slip_lanes(d)
-        new = rx.accumulate(self.pre_set, t, x, d - self.track_origin < SYMBOL)
+        new = rx.accumulate(self.pre_set, t, x, d - self.track_origin < SYMBOL, rx.PREAMBLE_SATURATES)
         code = self.code
         for lane in self.lanes:
             offset = (t - lane.lag) % SYMBOL
diff -ruN a/tb/rbb_rx_tb.sv b/tb/rbb_rx_tb.sv
--- a/tb/rbb_rx_tb.sv	2026-12-27 01:18:41.463802694 +0000
+++ b/tb/rbb_rx_tb.sv	2026-12-27 01:18:41.467172855 +0000
@@ -96,6 +96,7 @@
   string  test_name = "";
   int     failures = 0;
   longint core_cycle = 0;
+  longint watchdog_limit = WATCHDOG_CYCLES;
   int     adc_words = 0;
   bit     adc_running = 1'b0;
   bit     adc_random = 1'b0;
@@ -139,7 +140,7 @@
 
   always @(posedge core_clk) begin
     core_cycle++;
-    if (core_cycle > WATCHDOG_CYCLES) begin
+    if (core_cycle > watchdog_limit) begin
       fail("watchdog");
       finish_run();
     end
@@ -871,6 +872,269 @@
     check_boundary(origin, origin - 1, origin + 2 * SYMBOL + 300, sample_i, sample_q);
   endtask
 
+  // Run: the saturating preamble accumulate, reached through the ports alone. Even samples carry
+  // I 31 and Q -32 and odd samples the opposite signs, so with DC removal off and phase 0 every
+  // tap moves by a fixed step per rail and symbol until it reaches the limits. In the symbol after
+  // that, two backward slips and three pattern switches turn the sign that each tap meets, so
+  // taps stay at the limit, leave it, and take a repeated sample on a clamped sum. The expected
+  // taps come from the recorded samples.
+  localparam int TAP_LIMIT = 32767;
+
+  task automatic note_case(ref int seen [string], input string name);
+    if (seen.exists(name))
+      seen[name]++;
+    else
+      seen[name] = 1;
+  endtask
+
+  // Stream wait, coarse steps first
+  task automatic wait_sample(int index);
+    while (sample_estimate() < index - 200)
+      cycles(100);
+    while (sample_estimate() < index)
+      cycles(1);
+  endtask
+
+  // Preamble taps summed from origin to the boundary with backward slips at slips, each rail held
+  // within +/-TAP_LIMIT. Every clamp, hold and release is counted in seen by rail and side.
+  task automatic saturating_sums(int origin, int slips [2], int switches [$], int boundary,
+                                 ref int sums [SYMBOL][2], ref int seen [string]);
+    string rail_name [2] = '{"I", "Q"};
+    string clamped [2];
+    int    tap;
+
+    tap = 0;
+    clamped = '{"", ""};
+    for (int index = origin; index < boundary; index++) begin
+      int  step [2];
+      bit  repeated;
+      repeated = index == slips[0] || index == slips[1];
+      if (index != origin && !repeated)
+        tap = (tap + 1) % SYMBOL;
+      rotate(0, recorded_rail(index, 1'b0), recorded_rail(index, 1'b1), step[0], step[1]);
+
+      if (index - origin < SYMBOL) begin
+        sums[tap] = step;
+        continue;
+      end
+
+      for (int rail = 0; rail < 2; rail++) begin
+        int    value;
+        int    sum;
+        string side;
+        value = sums[tap][rail];
+        sum = value + step[rail];
+        side = (sum > TAP_LIMIT) ? "high" : ((sum < -TAP_LIMIT) ? "low" : "");
+        if (side != "")
+          note_case(seen, {rail_name[rail], " clamp ", side});
+        if (sum == -TAP_LIMIT - 1)
+          note_case(seen, {rail_name[rail], " exact -32,768"});
+
+        // At the limit: held, or back off it after the latest slip or pattern switch
+        if (value == TAP_LIMIT || value == -TAP_LIMIT) begin
+          string limit;
+          limit = (value > 0) ? "high" : "low";
+          if (side == limit) begin
+            note_case(seen, {rail_name[rail], " held ", limit});
+          end else begin
+            int latest_slip;
+            int latest_switch;
+            latest_slip = -1;
+            latest_switch = -1;
+            foreach (slips[k])
+              if (slips[k] <= index && slips[k] > latest_slip)
+                latest_slip = slips[k];
+            foreach (switches[k])
+              if (switches[k] <= index && switches[k] > latest_switch)
+                latest_switch = switches[k];
+            note_case(seen, {rail_name[rail], " off ", limit, " after a ",
+                             (latest_switch > latest_slip) ? "pattern switch" : "slip"});
+          end
+        end
+
+        // The repeated sample adds to the sum that the sample before it formed
+        if (repeated && clamped[rail] != "")
+          note_case(seen, {rail_name[rail], " repeated on clamped ", clamped[rail]});
+
+        clamped[rail] = side;
+        sums[tap][rail] = (sum > TAP_LIMIT) ? TAP_LIMIT : ((sum < -TAP_LIMIT) ? -TAP_LIMIT : sum);
+      end
+    end
+  endtask
+
+  task automatic run_saturation();
+    int          origin;
+    int          step_up;
+    int          step_down;
+    int          clamp_symbols;
+    int          last_start;
+    int          slips [2];
+    int          switches [$];
+    int          boundary;
+    int          wrong;
+    longint      waited;
+    longint      started;
+    int          sums [SYMBOL][2];
+    int          seen [string];
+    string       required [$];
+    string       missing;
+    string       counts;
+    string       rail_names [2] = '{"I", "Q"};
+    string       sides [2] = '{"high", "low"};
+    logic [31:0] taps [SYMBOL];
+    localparam int PROMPT = 300;
+    localparam int BASE = 701;
+    localparam int POSITIVE = 31;
+    localparam int NEGATIVE = -32;
+    localparam logic [23:0] PATTERN = {6'(POSITIVE), 6'(NEGATIVE), 6'(NEGATIVE), 6'(POSITIVE)};
+    localparam logic [23:0] SWAPPED = {6'(NEGATIVE), 6'(POSITIVE), 6'(POSITIVE), 6'(NEGATIVE)};
+    localparam int FIRST_SLIP = 150;
+    localparam int SECOND_SLIP = 750;
+    localparam int SWITCH_AT [3] = '{300, 450, 600};
+
+    // Steps per symbol from the rotator at phase 0, and the symbols until both pass the limit
+    rotate(0, POSITIVE, NEGATIVE, step_up, step_down);
+    clamp_symbols = TAP_LIMIT / step_up + 1;
+    if (TAP_LIMIT / -step_down + 1 > clamp_symbols)
+      clamp_symbols = TAP_LIMIT / -step_down + 1;
+
+    adc_constant = PATTERN;
+    adc_record.delete();
+    adc_recording = 1'b1;
+    reset_partition();
+    cycles(40);
+    for (int word = 0; word < 8; word++)
+      request(OP_WRITE, 16'(16'h10 + word), CODE[word]);
+    request(OP_WRITE, 16'h0000, 32'd0);
+    cycles(40);
+
+    // The repeated taps are 149 (odd) and 748 (even), so they meet both limits on both rails.
+    // Whether a repeat takes the sum just formed or the one registered after a cycle without a
+    // sample depends on where those cycles fall, which the ports do not show. At 0.8903 ns the
+    // first slip takes the registered sum and the second the new one.
+    origin = (sample_estimate() + 400) & ~1;
+    last_start = origin + clamp_symbols * SYMBOL;
+    slips = '{last_start + FIRST_SLIP, last_start + SECOND_SLIP};
+    boundary = last_start + SYMBOL + 2;
+
+    // The watchdog allows for the long stream, at nine core cycles per eight samples
+    watchdog_limit = core_cycle + WATCHDOG_CYCLES + longint'(boundary - sample_estimate()) * 9 / 8;
+    started = core_cycle;
+    request(OP_TRACK_START, 16'(PROMPT), 32'(origin));
+    request(OP_WINDOW, 16'(BASE), '0);
+    request(OP_FREQ, '0, 32'(origin));
+    request(OP_PHASE, '0, 32'(origin));
+    request(OP_SLIP, 16'd0, 32'(slips[0]));
+    $display("[%s] steps %0d and %0d per symbol, %0d symbols to pass the limits, last symbol from %0d", test_name,
+             step_up, step_down, clamp_symbols, last_start);
+
+    // Sign changes in the last symbol
+    foreach (SWITCH_AT[k]) begin
+      wait_sample(last_start + SWITCH_AT[k]);
+      adc_constant = (k % 2 == 0) ? SWAPPED : PATTERN;
+      if (k == 0)
+        request(OP_SLIP, 16'd0, 32'(slips[1]));
+    end
+
+    wait_sample(boundary - 200);
+    @(posedge core_clk);
+    bnd_valid <= 1'b1;
+    bnd_index <= 32'(boundary);
+    @(posedge core_clk);
+    bnd_valid <= 1'b0;
+    wait_flag(3, 6 * PASS_CYCLES + 2000, waited);
+    $display("[%s] %0d samples accumulated in %0d core cycles", test_name, boundary - origin, core_cycle - started);
+
+    // Switch indexes as the port carried them
+    for (int word = origin / 2 + 1; word < boundary / 2; word++)
+      if (adc_record[word] != adc_record[word - 1])
+        switches.push_back(2 * word);
+    if (switches.size() != 3)
+      fail($sformatf("%0d pattern switches in the recorded stream, expected 3", switches.size()));
+    saturating_sums(origin, slips, switches, boundary, sums, seen);
+
+    // Every tap by TAPREQ
+    wrong = 0;
+    for (int tap = 0; tap < SYMBOL; tap++) begin
+      logic [31:0] expected;
+      read_tap(1'b1, tap, taps[tap]);
+      expected = tap_word(sums[tap][0], sums[tap][1]);
+      if (taps[tap] !== expected) begin
+        wrong++;
+        if (wrong <= 5)
+          fail($sformatf("preamble tap %0d is %08h (%0d, %0d), expected %08h (%0d, %0d)", tap, taps[tap],
+                         $signed(taps[tap][15:0]), $signed(taps[tap][31:16]), expected, sums[tap][0],
+                         sums[tap][1]));
+      end
+    end
+    if (wrong > 0)
+      fail($sformatf("%0d of %0d preamble taps differ", wrong, SYMBOL));
+    foreach (slips[k]) begin
+      int tap;
+      tap = (k == 0) ? FIRST_SLIP - 1 : SECOND_SLIP - 2;
+      $display("[%s] repeated tap %0d reads (%0d, %0d), expected (%0d, %0d)", test_name, tap,
+               $signed(taps[tap][15:0]), $signed(taps[tap][31:16]), sums[tap][0], sums[tap][1]);
+    end
+    $display("[%s] tap 0 reads (%0d, %0d), tap 1 (%0d, %0d), tap 500 (%0d, %0d), tap 1015 (%0d, %0d)", test_name,
+             $signed(taps[0][15:0]), $signed(taps[0][31:16]), $signed(taps[1][15:0]), $signed(taps[1][31:16]),
+             $signed(taps[500][15:0]), $signed(taps[500][31:16]), $signed(taps[1015][15:0]),
+             $signed(taps[1015][31:16]));
+
+    // Every tap's power by SUM_LAG pulls, back to back
+    recorded.delete();
+    recording = 1'b1;
+    for (int tap = 0; tap < SYMBOL; tap++) begin
+      @(posedge core_clk);
+      rpt_in_valid <= 1'b1;
+      rpt_in_kind <= KIND_SUM_LAG;
+      rpt_in_tag <= {1'b1, 1'b0, 10'(tap)};
+      rpt_in_data <= '0;
+    end
+    @(posedge core_clk);
+    rpt_in_valid <= 1'b0;
+    cycles(HOP + 2);
+    recording = 1'b0;
+    wrong = 0;
+    if (recorded.size() != SYMBOL)
+      fail($sformatf("%0d pulls at the frozen preamble set, %0d words returned", SYMBOL, recorded.size()));
+    foreach (recorded[tap]) begin
+      longint power;
+      power = longint'(sums[tap][0]) * sums[tap][0] + longint'(sums[tap][1]) * sums[tap][1];
+      if (recorded[tap] !== 36'(power)) begin
+        wrong++;
+        if (wrong <= 5)
+          fail($sformatf("pull at preamble tap %0d added %0d, expected the power %0d", tap, recorded[tap], power));
+      end
+    end
+    if (wrong > 0)
+      fail($sformatf("%0d of %0d pulls differ", wrong, SYMBOL));
+
+    check_results(0, 128, taps, "final CIR of the saturated set", 1'b0, BASE);
+
+    // Every case must be in the stimulus
+    foreach (rail_names[rail]) begin
+      required.push_back({rail_names[rail], " exact -32,768"});
+      foreach (sides[side]) begin
+        required.push_back({rail_names[rail], " clamp ", sides[side]});
+        required.push_back({rail_names[rail], " held ", sides[side]});
+        required.push_back({rail_names[rail], " off ", sides[side], " after a pattern switch"});
+        required.push_back({rail_names[rail], " off ", sides[side], " after a slip"});
+        required.push_back({rail_names[rail], " repeated on clamped ", sides[side]});
+      end
+    end
+    missing = "";
+    counts = "";
+    foreach (seen[name])
+      counts = (counts.len() > 0) ? $sformatf("%s, %s %0d", counts, name, seen[name])
+                                  : $sformatf("%s %0d", name, seen[name]);
+    foreach (required[k])
+      if (!seen.exists(required[k]))
+        missing = (missing.len() > 0) ? {missing, ", ", required[k]} : required[k];
+    if (missing != "")
+      fail({"the stimulus misses ", missing});
+    $display("[%s] %0d taps read and pulled, final CIR checked; cases %s", test_name, SYMBOL, counts);
+  endtask
+
   // Run: adc_rst_n alone just after the boundary. The reset falls once the bench has driven
   // stop_word words, and the reader's last sample before it is 2 stop_word - 3, so the boundary
   // sample and three after it leave the FIFO. The writes of the two samples before the boundary then
@@ -2218,6 +2482,7 @@
       "reset_boundary": run_reset_boundary();
       "slip_edges":     run_slip_edges();
       "window_pulls":   run_window_pulls();
+      "saturation":     run_saturation();
       default: begin
         fail({"unknown test ", test_name});
         finish_run();
