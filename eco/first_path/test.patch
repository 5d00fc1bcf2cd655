Model switch, top-level testbench checks and ECO cases for the leading-edge ratio test, written with diff -ruN
diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -33,6 +33,7 @@
    python3 -m model.generate --out tests/cases --only workload
    python3 -m model.selftest                       # unit tests, non-zero exit on failure
    RBB_REVISION=eco python3 -m model.selftest      # the same for the ECO revision
+   RBB_REVISION=eco python3 -m model.generate --out tests/cases   # the ECO copy's cases
 
 A full regeneration takes about two minutes on one thread.
 
@@ -40,8 +41,14 @@
 unless ``RBB_REVISION=eco`` is set. In the ECO revision the preamble accumulate
 saturates at +/-32,767 per rail instead of wrapping, and an exact -32,768 also
 reads -32,767. The acquisition set sums only eight symbols, so it never reaches
-the limit in either revision. The cases come out the same in both revisions,
-because none of their taps reaches the limit.
+the limit in either revision, and no case's preamble taps reach it.
+
+The ECO revision's first-path search also records a position m only if its
+original W[m] exceeds W[pk] >> (2 + fp_ratio), with fp_ratio in ``CTRL`` [3:2].
+When that moves fp, the FRAME has bit 2 of word 4 set and ``STATUS[5]`` is set.
+The model finds the move by running the search again without the condition.
+Since fp_ratio is 0 after reset, the condition acts in every case, and the ECO
+copy's cases are written in that revision. Test cases lists where they differ.
 
 The lane count is the single constant ``LANES`` in rx.py and equals the
 partition's default of 24. The search passes (43, the last holding lags 1,008
diff -ruN a/model/firstpath.py b/model/firstpath.py
--- a/model/firstpath.py
+++ b/model/firstpath.py
@@ -1,17 +1,21 @@
 # First path search by template subtraction
 
 
-def first_path(window, threshold, iterations):
-    """Template subtraction on the working window; returns (fp, peak, no_path)."""
+def first_path(window, threshold, iterations, ratio=None):
+    """Template subtraction on the working window; returns (fp, peak, no_path). With a ratio (the
+    ECO revision's CTRL.fp_ratio), m is recorded only if its original exceeds the peak's
+    original >> (2 + ratio)."""
     original = [int(v) for v in window]
     peak = max(range(len(original)), key=lambda i: (original[i], -i))
+    floor = None if ratio is None else original[peak] >> (2 + ratio)
     residual = list(original)
     recorded = []
     for _ in range(max(1, iterations)):
         m = max(range(len(residual)), key=lambda i: (residual[i], -i))
         if residual[m] < threshold:
             break
-        recorded.append(m)
+        if floor is None or original[m] > floor:
+            recorded.append(m)
         centre = residual[m]
         for d, shift in ((-2, 3), (-1, 1), (0, 0), (1, 1), (2, 3)):
             if 0 <= m + d < len(residual):
diff -ruN a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -70,6 +70,13 @@
 LATE_ABORT = 10
 BLOCK_END_ABORT = 12
 
+# CTRL.fp_ratio by case in the ECO revision. At the reset value 0 (a quarter of the peak) the first
+# path moves in the cases without a sweep whose weak path lies below it. workload and dr01 program 1,
+# because their provisional first path would move too and leave no room for the STS after one empty
+# symbol. dr03_outside programs 2, so its weak first path is still found, outside the STS window.
+# dr10_core_reset programs 1 before its reset only, and its frame after the reset moves.
+FP_RATIOS = {"workload": 1, "dr01": 1, "dr03_outside": 2, "dr10_core_reset": 1} if rx.FP_RATIO_TEST else {}
+
 # Sample forced at an acquisition start, where the rotator phase is set: a Q of -32 has the
 # largest negative multiplier digit, so a wrong sine of the set phase moves I' by 4
 MARKER = (0, -32)
@@ -263,7 +270,7 @@
     used = [s for s in sim.sweeps if s[0] < bnd - SWEEP_MARGIN]
     if not used:
         return 96, None
-    fp, _, _ = first_path(used[-1][3], threshold, iterations)
+    fp, _, _ = first_path(used[-1][3], threshold, iterations, used[-1][4])
     return fp, used[-1][3]
 
 
@@ -415,6 +422,8 @@
                               frame["slips"], frame["freq"] & 0xFFFF, frame["sts_base"]))
         phases = frame["phases"]
         differences = [((phases[a] - phases[0] + 32768) % 65536 - 32768) * 360.0 / 65536 for a in range(8)]
+        if frame["moved"]:
+            case.checks.append("  fp_ratio moved the first path")
         case.checks.append("  phases relative to antenna 0 (degrees): "
                            + " ".join("%.1f" % v for v in differences))
         channel = plan.channel()
@@ -438,13 +447,14 @@
 
 @case
 def workload():
-    plan = FramePlan(seed=11, control=0x31, sweep=True)
+    ratio = FP_RATIOS.get("workload", 0) << 2
+    plan = FramePlan(seed=11, control=0x31 | ratio, sweep=True)
 
     def extra(case, plan, info):
-        case.write_top(TRACK_ORIGIN + 2000, 0x00, [0x30])
+        case.write_top(TRACK_ORIGIN + 2000, 0x00, [0x30 | ratio])
         if "frame" in info:
             x = info["frame"]["latest"] + 300
-            case.write_top(x, 0x00, [0x32])
+            case.write_top(x, 0x00, [0x32 | ratio])
             case.cfg(x, [header(3, 8, 0, 1)])
             case.end_at = x + 200
 
@@ -485,8 +495,8 @@
     # tracked from another index or lag.
     for scale in (1.0, 1.2, 1.5):
         plan = FramePlan(seed=21, ppm=0.0, paths=[(0.0, 0.5, 0.2, -10.0), (5.5, 1.0, 1.1, -10.0)],
-                         timing_scale=scale, control=0x33, sweep=True, antenna_gain=FADED_ANTENNAS,
-                         fade_until=TRACK_ORIGIN)
+                         timing_scale=scale, control=0x33 | FP_RATIOS.get("dr01", 0) << 2, sweep=True,
+                         antenna_gain=FADED_ANTENNAS, fade_until=TRACK_ORIGIN)
         try:
             built = build_frame_case("dr01", "tracking at a half-sample timing offset with a low slip "
                                      "threshold, antenna 3 20 dB down until the tracking start: slips both "
@@ -574,11 +584,17 @@
 
 @case
 def dr03_outside():
-    plan = FramePlan(seed=43, paths=[(0.0, 0.35, 0.1, 10.0), (14.0, 1.0, 1.4, 10.0)], control=0x31, sweep=True,
+    plan = FramePlan(seed=43, paths=[(0.0, 0.35, 0.1, 10.0), (14.0, 1.0, 1.4, 10.0)],
+                     control=0x31 | FP_RATIOS.get("dr03_outside", 0) << 2, sweep=True,
                      abort=("block", BLOCK_END_ABORT))
+
+    def extra(case, plan, info):
+        if "frame" in info and rx.FP_RATIO_TEST:
+            case.read_top(info["frame"]["latest"] + 300, 0x00, 2)
+
     built = build_frame_case("dr03_outside", "ABORT as the first tracking's window block 0 is written, then a "
                              "frame whose first path is found only in the final CIR, outside the STS window",
-                             plan, fp_rule="between")
+                             plan, extra=extra, fp_rule="between")
     abort_checks(built[0])
     frame_checks(built[0], plan)
     if not built[0].frame_info[-1]["outside"]:
@@ -622,8 +638,8 @@
     reset_at = TRACK_ORIGIN + reset_offset
     line0 = (reset_at >> 1) + line_shift
     track = TRACK_START_STROBE if strobe_at_start else TRACK_SHORT
-    plan = FramePlan(seed=seed, sync_symbols=60 + shift // SYMBOL, control=0x33, sof_lead=sof_lead,
-                     sync_end=2 * line0 + shift + TRACK_ORIGIN + track, markers=markers,
+    plan = FramePlan(seed=seed, sync_symbols=60 + shift // SYMBOL, control=0x33 | FP_RATIOS.get(name, 0) << 2,
+                     sof_lead=sof_lead, sync_end=2 * line0 + shift + TRACK_ORIGIN + track, markers=markers,
                      strobe_at_start=strobe_at_start)
     cut_boundary = ceil_multiple(reset_at + 300, 8)
 
@@ -643,7 +659,8 @@
         for antenna in range(8):
             for which, first, count in reads:
                 case.cfg(again, [header(3, 8, 0, 2), (antenna << 29) | (which << 28) | (count << 16) | first])
-        case.write_top(2 * line0 + shift + ENABLE_AT, 0x00, [plan.control])
+        # A core reset returns fp_ratio to 0, and the configuration sent again leaves it there
+        case.write_top(2 * line0 + shift + ENABLE_AT, 0x00, [plan.control & ~0x0C if reconfigure else plan.control])
         case.event(again, STS_START, 0)
 
     built = build_frame_case(name, summary, plan, extra=extra, line0=line0)
@@ -749,6 +766,10 @@
             case.event(hold_from, READY_LOW, cycles)
             case.event(second_strobe, SOF)
             case.read_top(release + 200, 0x01, 1)
+            if rx.FP_RATIO_TEST:
+                # STATUS[5] from the FRAME, cleared alone and read again
+                case.write_top(release + 260, 0x01, [0x20])
+                case.read_top(release + 320, 0x01, 1)
             info["restart"] = origin
             info["end"] = origin + 8 * SYMBOL + SEARCH_SAMPLES
 
diff -ruN a/model/rx.py b/model/rx.py
--- a/model/rx.py
+++ b/model/rx.py
@@ -11,11 +11,12 @@
 WINDOW = 128
 
 # Both revisions ship. RBB_REVISION=eco selects the ECO revision, whose preamble accumulate
-# saturates instead of wrapping.
+# saturates instead of wrapping, and whose first-path search also tests CTRL.fp_ratio.
 REVISION = os.environ.get("RBB_REVISION", "base")
 if REVISION not in ("base", "eco"):
     raise ValueError("RBB_REVISION is %r, expected base or eco" % REVISION)
 PREAMBLE_SATURATES = REVISION == "eco"
+FP_RATIO_TEST = REVISION == "eco"
 TAP_LIMIT = 32767
 
 # Lane geometry
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -292,6 +292,55 @@
 
 
 @test
+def first_path_ratio():
+    # Peak 1000, so fp_ratio 0, 1 and 2 need a recorded original above 250, 125 and 62
+    window = [0] * 128
+    window[96], window[95], window[97], window[88] = 1000, 400, 380, 150
+    assert first_path(window, 100, 4, 0) == (96, 96, False), "150 is below a quarter of the peak"
+    assert first_path(window, 100, 4, 1) == (88, 96, False)
+    assert first_path(window, 100, 4, 2) == (88, 96, False)
+    assert first_path(window, 100, 4, None) == first_path(window, 100, 4)
+
+    window[88] = 250
+    assert first_path(window, 100, 4, 0)[0] == 96, "an original equal to the limit must not be recorded"
+    window[88] = 251
+    assert first_path(window, 100, 4, 0)[0] == 88
+
+    # 95 is taken with a residual of 200 after the peak, and its original of 700 decides
+    window[88] = 0
+    window[95] = 700
+    assert first_path(window, 100, 4)[0] == 95
+    assert first_path(window, 100, 4, 0)[0] == 95, "the test must use the original, not the residual"
+
+    # An empty window records position 0 without the test, and nothing with it
+    assert first_path([0] * 128, 0, 4) == (0, 0, False)
+    assert first_path([0] * 128, 0, 4, 0) == (0, 0, True)
+
+
+@test
+def ratio_registers():
+    # CTRL.fp_ratio and STATUS[5] exist in the ECO revision alone
+    from .system import Simulation, TOP_RESET
+    sim = Simulation.__new__(Simulation)
+    sim.registers = dict(TOP_RESET)
+    sim.state = "idle"
+    sim.notes = []
+    sim.write_register(0x00, 0x08, 0)
+    sim.registers[0x01] = 0x3F
+    sim.write_register(0x01, 0x20, 0)
+    if rx.FP_RATIO_TEST:
+        assert sim.read_register(0x00) == 0x08 and sim.fp_ratio() == 2 and not sim.notes
+        assert sim.read_register(0x01) == 0x1F
+        sim.registers[0x01] = 0x3F
+        sim.write_register(0x01, 0x01, 0)
+        assert sim.read_register(0x01) == 0x3E
+    else:
+        assert sim.read_register(0x00) == 0 and sim.fp_ratio() is None
+        assert sim.notes == ["write outside the fields of 0x00"]
+        assert sim.read_register(0x01) == 0x1F
+
+
+@test
 def adc_words():
     rng = np.random.default_rng(3)
     samples = rng.integers(-32, 32, size=(8, 64, 2))
@@ -354,6 +403,15 @@
     assert np.array_equal(final, sim.frame["final"])
     assert sim.frame["fp"] == sim.trace["frames"][0]["fp"]
 
+    # The weak first path lies below a quarter of the peak, so at fp_ratio 0 the ECO revision
+    # moves it to a later position and reports that in FRAME word 4 and STATUS[5]
+    base_fp = first_path(list(sim.frame["window"]), 0, 4)[0]
+    status = sim.frame["payload"][3]
+    assert sim.frame["moved"] == rx.FP_RATIO_TEST, (rx.REVISION, sim.frame["fp"], base_fp)
+    assert (sim.frame["fp"] > base_fp) == rx.FP_RATIO_TEST
+    assert bool(status & 4) == rx.FP_RATIO_TEST and not status & 1
+    assert bool(sim.registers[0x01] & 0x20) == rx.FP_RATIO_TEST
+
     # window blocks come one symbol plus the 21-lag move apart (a slip adds or takes one sample),
     # and the last block, holding positions 126 and 127 only, ends with its second lane
     assert sim.track_origin == 1024 + ACQ_SYMBOLS * SYMBOL
diff -ruN a/model/system.py b/model/system.py
--- a/model/system.py
+++ b/model/system.py
@@ -14,7 +14,9 @@
 
 TOP_RESET = {0x00: 0, 0x01: 0, 0x02: 0xFFFFFFFF, 0x03: 0, 0x04: 4, 0x05: 64, 0x06: 2032,
              0x07: 64, 0x08: 0x0404, 0x09: 0x00100000, 0x0A: 0, 0x0B: 0, 0x0C: 0}
-TOP_MASK = {0x00: 0x33, 0x02: 0xFFFFFFFF, 0x03: 0xFFFFFFFF, 0x04: 0xF, 0x05: 0x3FF,
+CTRL_MASK = 0x3F if rx.FP_RATIO_TEST else 0x33
+STATUS_MASK = 0x3F if rx.FP_RATIO_TEST else 0x1F
+TOP_MASK = {0x00: CTRL_MASK, 0x02: 0xFFFFFFFF, 0x03: 0xFFFFFFFF, 0x04: 0xF, 0x05: 0x3FF,
             0x06: 0xFFFF, 0x07: 0xFFF, 0x08: 0xFFF, 0x09: 0xFFFFFFFF, 0x0A: 0xFFFF}
 RX_RESET = {0x00: 1, 0x01: 10}
 
@@ -120,14 +122,14 @@
     def read_register(self, address):
         value = self.registers.get(address, 0)
         if address == 0x00:
-            value &= 0x33
+            value &= CTRL_MASK
         if address == 0x01:
-            value &= 0x1F
+            value &= STATUS_MASK
         return value
 
     def write_register(self, address, value, time):
         if address == 0x01:
-            self.registers[0x01] &= ~value & 0x1F
+            self.registers[0x01] &= ~value & STATUS_MASK
             return
         if address in (0x0B, 0x0C) or address not in TOP_MASK:
             return
@@ -138,9 +140,15 @@
         if address == 0x00:
             if self.state != "idle" and (value ^ old) & 0x30:
                 self.note("loop enables changed during a frame")
+            if self.state != "idle" and (value ^ old) & 0x0C:
+                self.note("fp_ratio changed during a frame")
             if (value & 1) and not (old & 1) and self.state == "idle":
                 self.start_acquisition(time)
 
+    def fp_ratio(self):
+        """CTRL.fp_ratio in the ECO revision; the base revision has no ratio test."""
+        return (self.registers[0x00] >> 2) & 3 if rx.FP_RATIO_TEST else None
+
     def set_status(self, bit):
         self.registers[0x01] |= 1 << bit
 
@@ -592,8 +600,10 @@
         for p, value in zip(positions, power):
             self.window_original[p] = int(value) & 0xFFFFFFFF
         if block == self.blocks - 1:
-            fp, peak, no_path = first_path(self.window_original, self.registers[0x03], min(self.registers[0x04] & 15, 8))
-            self.sweeps.append((d, fp, no_path, list(self.window_original)))
+            ratio = self.fp_ratio()
+            iterations = min(self.registers[0x04] & 15, 8)
+            fp, peak, no_path = first_path(self.window_original, self.registers[0x03], iterations, ratio)
+            self.sweeps.append((d, fp, no_path, list(self.window_original), ratio))
 
     def discriminator(self, late, d):
         early = self.last_epl.get("E")
@@ -696,7 +706,10 @@
         final = rx.final_cir(self.pre_set, self.code, self.window_base)
         self.acq_set[:, :128, :] = final
         window = (rx.tap_power(final).sum(axis=0) >> 3) & 0xFFFFFFFF
-        fp, peak, no_path = first_path(list(window), self.registers[0x03], min(self.registers[0x04] & 15, 8))
+        threshold = self.registers[0x03]
+        iterations = min(self.registers[0x04] & 15, 8)
+        fp, peak, no_path = first_path(list(window), threshold, iterations, self.fp_ratio())
+        moved = fp != first_path(list(window), threshold, iterations)[0]
         if self.disc_outputs and bnd - DISC_MARGIN <= self.disc_outputs[-1] < bnd:
             self.note("last disc result within %d of the boundary" % DISC_MARGIN)
         used = [s for s in self.sweeps if s[0] < bnd - SWEEP_MARGIN]
@@ -722,7 +735,7 @@
         tracked = min(sum(1 for o in self.disc_outputs if o < bnd), 1023)
         self.frame = {
             "bnd": bnd, "symbol_start": symbol_start, "final": final, "window": window,
-            "fp": fp, "peak": peak, "no_path": no_path, "provisional": provisional,
+            "fp": fp, "peak": peak, "no_path": no_path, "moved": moved, "provisional": provisional,
             "sts_base": base, "sts_len": sts_len, "sts_end": base + 8 * (sts_len - 1) + 31,
             "freq": in_use, "tracked": tracked, "power": self.array_power,
             "slips": self.slips_sent, "strobe": self.strobe_index,
@@ -749,7 +762,7 @@
             i_part, q_part = (int(v) for v in frame["final"][a, fp])
             phases.append(phase_of_tap(i_part, q_part))
         outside = not (frame["provisional"] - 8 <= fp <= frame["provisional"] + 23)
-        status = int(frame["no_path"]) | (int(outside) << 1)
+        status = int(frame["no_path"]) | (int(outside) << 1) | (int(frame["moved"]) << 2)
         status |= (frame["slips"] & 0xFF) << 8
         status |= (frame["freq"] & 0xFFFF) << 16
         payload = [frame["bnd"] & 0xFFFFFFFF, timestamp & 0xFFFFFFFF,
@@ -780,6 +793,8 @@
         else:
             sent = (hold, hold + 60)
         self.emit(FRAME, payload, sent[0], sent[1], "FRAME")
+        if frame["moved"]:
+            self.set_status(5)
         self.registers[0x0C] = (self.registers[0x0C] + 1) & 0xFFFFFFFF
         frame["sent"] = sent
         if hold is not None:
diff -ruN a/tb/rbb_top_tb.sv b/tb/rbb_top_tb.sv
--- a/tb/rbb_top_tb.sv
+++ b/tb/rbb_top_tb.sv
@@ -204,6 +204,11 @@
   int          frames_with_path = 0;
   int          frames_with_underrun = 0;
   int          frames_outside_window = 0;
+  int          frames_moved = 0;
+  int          frames_ratio_kept = 0;
+  bit          moved_since_clear = 1'b0;
+  int          status_moved_reads = 0;
+  int          status_cleared_reads = 0;
   int          strobes_open = 0;
   logic [31:0] header_sample = '0;
   longint      last_stall_cycle = -1;
@@ -229,6 +234,7 @@
     logic [15:0]  errors_high;
     logic         flag_low;
     logic         flag_high;
+    logic         moved;
   } read_request_t;
   read_request_t read_requests [$];
   int            tap_requests [$];
@@ -409,7 +415,8 @@
       "dr10_core_reset", "sof_early", "sof_late", "backpressure", "malformed_cfg": ;
       default: fail({"unknown test ", test_name});
     endcase
-    case_folder = {"tests/cases/", test_name};
+    // Runs start at the project root, and the ECO revision's cases are those of its patched copy
+    case_folder = {"build/eco_first_path/src/tests/cases/", test_name};
     load_case();
     $display("[%s] case %s: %0d adc words, %0d events, %0d cfg lines, %0d sts lines, %0d expected words",
              test_name, case_folder, adc_count, event_count, cfg_count, sts_count, expected_count);
@@ -506,7 +513,7 @@
   // stored bits of each writable register
   function automatic logic [31:0] store_mask(int address);
     case (address)
-      0: return 32'h0000_0033;
+      0: return 32'h0000_003F;
       2, 3, 9: return 32'hFFFF_FFFF;
       4: return 32'h0000_000F;
       5: return 32'h0000_03FF;
@@ -622,6 +629,8 @@
               logic [31:0] value;
               address = int'(word[15:0]) + i;
               value = cfg_lines[cfg_start + 1 + i][31:0];
+              if (address == 1 && value[5])
+                moved_since_clear = 1'b0;
               if (address == 1 && value[0]) begin
                 malformed_since_clear = 0;
                 unknown_since_clear = 0;
@@ -639,6 +648,7 @@
           request.errors_high = saturate16(malformed_sent + unknown_sent);
           request.flag_low = (malformed_since_clear > 0);
           request.flag_high = (malformed_since_clear + unknown_since_clear > 0);
+          request.moved = moved_since_clear;
           read_requests.push_back(request);
         end
         default: ;
@@ -675,6 +685,7 @@
     sts_frame_words = 0;
     sts_stream_words = 0;
     frame_left = 1'b0;
+    moved_since_clear = 1'b0;
     reset_top_registers();
   endfunction
 
@@ -894,8 +905,9 @@
 
   function automatic void check_status();
     status_packets++;
-    if (payload[0][5] != 1'b0)
-      fail($sformatf("STATUS packet %0d: reserved bit 5 set (%08h)", packets, payload[0]));
+    if (payload[0][5] != moved_since_clear)
+      fail($sformatf("STATUS packet %0d: %08h, bit 5 should be %0d from the FRAME packets since the last clear",
+                     packets, payload[0], moved_since_clear));
     if (payload[0][1] && adc_reset_events > 0)
       abandon_status_after_adc_reset++;
   endfunction
@@ -919,8 +931,13 @@
       wanted = request.registers[32*address +: 32];
       case (address)
         1: begin
-          if (value[5])
-            fail($sformatf("READ STATUS %08h: reserved bit 5 set", value));
+          if (value[5] != request.moved)
+            fail($sformatf("READ STATUS %08h: bit 5 should be %0d from the FRAME packets since the last clear",
+                           value, request.moved));
+          else if (value[5])
+            status_moved_reads++;
+          else if (status_moved_reads > 0)
+            status_cleared_reads++;
           if (value[0] != request.flag_low && request.flag_low == request.flag_high)
             fail($sformatf("READ STATUS %08h: cfg error bit should be %0d", value, request.flag_low));
         end
@@ -991,8 +1008,18 @@
     // field ranges
     if (payload[2][31:26] != 0 || payload[2][15:8] != 0 || lambda >= SYMBOL)
       fail($sformatf("FRAME %0d: word 3 %08h out of range", frames, payload[2]));
-    if (payload[3][2] || payload[3][7:5] != 0)
+    if (payload[3][7:5] != 0)
       fail($sformatf("FRAME %0d: reserved status bits set in word 4 %08h", frames, payload[3]));
+
+    // A first path moved by fp_ratio is a recorded one, so the no-path bit stays clear
+    if (payload[3][2] && payload[3][0])
+      fail($sformatf("FRAME %0d: first path moved by fp_ratio, but no path found (word 4 %08h)", frames, payload[3]));
+    if (payload[3][2]) begin
+      frames_moved++;
+      moved_since_clear = 1'b1;
+    end else if (top_registers[0][3:2] != 0) begin
+      frames_ratio_kept++;
+    end
     if (payload[16][31:26] != 0 || payload[16][15:10] != 0 || payload[16][9:0] >= SYMBOL)
       fail($sformatf("FRAME %0d: word 17 %08h out of range", frames, payload[16]));
 
@@ -1283,9 +1310,12 @@
           if (sts_accepted == 0)
             fail("no STS word was taken");
         end
-        "dr03_outside":
+        "dr03_outside": begin
           if (frames_outside_window == 0)
             fail("no FRAME reports the first path outside the STS window");
+          if (frames_ratio_kept == 0)
+            fail("no FRAME with fp_ratio programmed and its first path kept");
+        end
         "dr04_taps":
           if (taps_packets == 0)
             fail("no TAPS packet");
@@ -1304,6 +1334,8 @@
           check_reset_coverage(core_reset_events);
           if (frames_after_last_reset == 0)
             fail("no FRAME after the last reset");
+          if (frames_moved == 0)
+            fail("no FRAME whose first path fp_ratio moved after the reset");
         end
         "backpressure": begin
           if (stall_cycles == 0)
@@ -1312,6 +1344,10 @@
             fail("no FRAME");
           if (restart_checks == 0)
             fail("no ACQ packet after the held FRAME, so the restart was not checked");
+          if (frames_moved == 0)
+            fail("no FRAME whose first path fp_ratio moved");
+          if (status_moved_reads == 0 || status_cleared_reads == 0)
+            fail("STATUS[5] was not read set and then cleared");
         end
         "malformed_cfg": begin
           if (malformed_sent == 0 && cfg_error_checks == 0)
@@ -1333,6 +1369,8 @@
              test_name, boundary_checks, tracked_checks, acq_timing_checks, cfg_error_checks);
     $display("[%s] checked: %0d STS word counts, %0d acquisition starts after a FRAME", test_name, sts_count_checks,
              restart_checks);
+    $display("[%s] first path moved by fp_ratio in %0d FRAME packets, kept under a programmed fp_ratio in %0d",
+             test_name, frames_moved, frames_ratio_kept);
     if (core_reset_events + adc_reset_events > 0)
       $display("[%s] resets mid-frame %0d, mid-traffic %0d, first-cycle offers cfg %0d sts %0d",
                test_name, resets_mid_frame, resets_mid_traffic, first_cycle_cfg, first_cycle_sts);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -287,3 +287,37 @@
                                   antenna 0's acquisition taps 760 to 1015 are read last, which
                                   keeps the run going to about 72,000 cycles.
 ================  =======  =====  ==============================================================
+
+ECO revision
+------------
+
+The ECO copy of this folder (``make eco-first-path-src`` writes it under
+build/eco_first_path/src) is generated with ``RBB_REVISION=eco``, and the ECO
+testbench reads its cases from there. Its first-path search records a position
+only if the original there lies above the peak's original >> (2 + fp_ratio). At
+fp_ratio 0, the reset value, that moves the first path of five frames from a
+weak path at position 90 to the peak at 96, and the FRAME then has word 4 bit 2
+and ``STATUS[5]`` set. The preamble taps never reach the saturation limit, so
+the other late change leaves every case as it is.
+
+================  ==========  =================================================================
+case              fp_ratio    first path in the ECO revision
+================  ==========  =================================================================
+dr04_taps         0           moved, 61 against a limit of 70 (peak 283)
+sof_early         0           moved, 73 against 84
+dr10_adc_reset    0           moved, 76 against 81
+backpressure      0           moved, 71 against 81. STATUS is read after the FRAME (0x24), bit 5
+                              is cleared alone, and a second READ gives 0x04.
+dr10_core_reset   1, then 0   1 before the core reset, which returns it to 0. The frame after the
+                              reset moves, because its path holds exactly 4 against a peak of 16
+                              and a value equal to the limit is not recorded.
+dr02_phase        0           kept, 207 against 201
+workload, dr01    1           kept in the sweep and in the final CIR, where the weak paths hold
+                              0.16 to 0.25 of the peak. At 0 the provisional first path would
+                              move too, and the STS would need a second empty symbol.
+dr03_outside      2           kept, 268 against 143, so it stays outside the STS window (at 1 the
+                              limit is 287). CTRL and STATUS are read after the FRAME (0x39, 0).
+dr03_sts          0           kept, the first path holds about half the peak
+sof_late          0           kept, the same
+malformed_cfg     0           no FRAME
+================  ==========  =================================================================
diff -ruN a/tests/cases/backpressure/cfg.hex b/tests/cases/backpressure/cfg.hex
--- a/tests/cases/backpressure/cfg.hex
+++ b/tests/cases/backpressure/cfg.hex
@@ -20,3 +20,6 @@
 018010000
 100000033
 128010001
+018010001
+100000020
+128010001
diff -ruN a/tests/cases/backpressure/checks.txt b/tests/cases/backpressure/checks.txt
--- a/tests/cases/backpressure/checks.txt
+++ b/tests/cases/backpressure/checks.txt
@@ -4,10 +4,12 @@
   seq 0 ACQ, 3 words, sent between samples 19099 and 20128
   seq 1 FRAME, 18 words, sent between samples 29133 and 29193
   seq 2 READ 0x01, 1 words, sent between samples 29332 and 29432
-  seq 3 ACQ, 3 words, sent between samples 47771 and 48800
+  seq 3 READ 0x01, 1 words, sent between samples 29452 and 29552
+  seq 4 ACQ, 3 words, sent between samples 47771 and 48800
 acquisition after the held FRAME from 29696
-frame 0: bnd 24032, Sb 23376, P 258, W0 162, fp 90 (lag 252), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 24636
-  phases relative to antenna 0 (degrees): 0.0 49.5 132.9 -147.8 -72.2 -13.8 42.9 157.4
+frame 0: bnd 24032, Sb 23376, P 258, W0 162, fp 96 (lag 258), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 24636
+  fp_ratio moved the first path
+  phases relative to antenna 0 (degrees): 0.0 46.0 122.2 -159.4 -75.8 -8.4 47.8 145.8
   channel phase of the first path (degrees):   0.0 50.1 123.4 -154.6 -73.3 -6.6 48.3 146.8
   STS peak lags: 14 14 14 14 14 14 14 14
   slip decisions (disc, apply index, direction): 
diff -ruN a/tests/cases/backpressure/events.hex b/tests/cases/backpressure/events.hex
--- a/tests/cases/backpressure/events.hex
+++ b/tests/cases/backpressure/events.hex
@@ -6,4 +6,6 @@
 00005e6a050015ce
 0000703c02000000
 0000729401000015
+000072d001000016
+0000730c01000018
 0000ba9bff000000
diff -ruN a/tests/cases/backpressure/expected.hex b/tests/cases/backpressure/expected.hex
--- a/tests/cases/backpressure/expected.hex
+++ b/tests/cases/backpressure/expected.hex
@@ -4,13 +4,13 @@
 1000006b0
 010010012
 000005de0
-000171300
-000fc0000
-007b90000
-0f541d207
-068e53083
-0c8339eb1
-041eff083
+000171480
+001020000
+007b90004
+032b91205
+0a0ab68e5
+00c05dc27
+079b533ff
 0000007ce
 00000084e
 0000007ee
@@ -22,8 +22,10 @@
 000030102
 10003f00c
 030020001
+100000024
+030030001
 100000004
-020030003
+020040003
 000007400
 000000000
 100000000
diff -ruN a/tests/cases/dr01/cfg.hex b/tests/cases/dr01/cfg.hex
--- a/tests/cases/dr01/cfg.hex
+++ b/tests/cases/dr01/cfg.hex
@@ -18,9 +18,9 @@
 000365037
 10000ff06
 018010000
-100000033
+100000037
 018010000
-100000032
+100000036
 038000002
 1100203f7
 038000002
diff -ruN a/tests/cases/dr03_outside/cfg.hex b/tests/cases/dr03_outside/cfg.hex
--- a/tests/cases/dr03_outside/cfg.hex
+++ b/tests/cases/dr03_outside/cfg.hex
@@ -18,5 +18,6 @@
 00115463c
 100000349
 018010000
-100000031
+100000039
 138000003
+128020000
diff -ruN a/tests/cases/dr03_outside/checks.txt b/tests/cases/dr03_outside/checks.txt
--- a/tests/cases/dr03_outside/checks.txt
+++ b/tests/cases/dr03_outside/checks.txt
@@ -2,6 +2,7 @@
 
 Expected packets, in order:
   seq 0 FRAME, 18 words, sent between samples 53823 and 57188
+  seq 1 READ 0x00, 2 words, sent between samples 57488 and 57588
 first tracking from 20328 at lag 470, ABORT at 21742, next acquisition from 22528
 frame 0: bnd 52688, Sb 51992, P 302, W0 206, fp 82 (lag 288), provisional 96, tracked 10, slips 0, freq word 0x043a, STS base 53288
   phases relative to antenna 0 (degrees): 0.0 67.3 70.9 113.0 142.9 -171.1 -169.3 -151.6
diff -ruN a/tests/cases/dr03_outside/events.hex b/tests/cases/dr03_outside/events.hex
--- a/tests/cases/dr03_outside/events.hex
+++ b/tests/cases/dr03_outside/events.hex
@@ -4,4 +4,5 @@
 000054ee01000015
 0000cd9202000000
 0000cd9206000000
-0000d23fff000000
+0000e09001000016
+0000e158ff000000
diff -ruN a/tests/cases/dr03_outside/expected.hex b/tests/cases/dr03_outside/expected.hex
--- a/tests/cases/dr03_outside/expected.hex
+++ b/tests/cases/dr03_outside/expected.hex
@@ -17,3 +17,6 @@
 000000876
 0000a012e
 10003cad6
+030010002
+000000039
+100000000
diff -ruN a/tests/cases/dr04_taps/checks.txt b/tests/cases/dr04_taps/checks.txt
--- a/tests/cases/dr04_taps/checks.txt
+++ b/tests/cases/dr04_taps/checks.txt
@@ -6,8 +6,9 @@
   seq 2 TAPS, 4 words, sent between samples 28832 and 29532
   seq 3 TAPS, 4 words, sent between samples 28832 and 29532
 own acquisition power at the detected lag per antenna: 29286477 28557288 28595029 354580 28547929 27670450 27535109 27350485
-frame 0: bnd 24032, Sb 23376, P 258, W0 162, fp 90 (lag 252), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 24636
-  phases relative to antenna 0 (degrees): 0.0 65.4 169.3 -95.5 -53.2 12.3 65.4 -150.3
+frame 0: bnd 24032, Sb 23376, P 258, W0 162, fp 96 (lag 258), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 24636
+  fp_ratio moved the first path
+  phases relative to antenna 0 (degrees): 0.0 74.4 171.6 -127.0 -54.9 23.0 74.4 -157.0
   channel phase of the first path (degrees):   0.0 68.5 164.6 -120.5 -56.8 19.6 68.6 -163.9
   STS peak lags: 14 14 14 14 14 14 14 14
   slip decisions (disc, apply index, direction): 
diff -ruN a/tests/cases/dr04_taps/expected.hex b/tests/cases/dr04_taps/expected.hex
--- a/tests/cases/dr04_taps/expected.hex
+++ b/tests/cases/dr04_taps/expected.hex
@@ -1,12 +1,12 @@
 010000012
 000005de0
-000171300
-000fc0000
-007b90000
-0eb6dbce3
-078fb3545
-0c5a59713
-05205eb6d
+000171480
+001020000
+007b90004
+02df9f911
+09ec3730f
+00975d207
+089752df9
 00000084e
 00000082e
 00000084e
diff -ruN a/tests/cases/dr10_adc_reset/checks.txt b/tests/cases/dr10_adc_reset/checks.txt
--- a/tests/cases/dr10_adc_reset/checks.txt
+++ b/tests/cases/dr10_adc_reset/checks.txt
@@ -16,8 +16,9 @@
   seq 12 FRAME, 18 words, sent between samples 69347 and 72708
 strobe at 22418 before the reset gives boundary 22928 after it
 window blocks before the reset: 0@22007; disc results before it: 1
-frame 0: bnd 45536, Sb 44880, P 258, W0 162, fp 90 (lag 252), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 46140
-  phases relative to antenna 0 (degrees): 0.0 82.8 132.5 -148.2 -47.5 1.9 107.9 155.0
+frame 0: bnd 45536, Sb 44880, P 258, W0 162, fp 96 (lag 258), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 46140
+  fp_ratio moved the first path
+  phases relative to antenna 0 (degrees): 0.0 91.8 139.6 -139.3 -45.7 5.4 116.9 162.7
   channel phase of the first path (degrees):   0.0 90.7 138.9 -143.7 -48.9 3.4 115.0 159.6
   STS peak lags: 14 14 14 14 14 14 14 14
   slip decisions (disc, apply index, direction): 
diff -ruN a/tests/cases/dr10_adc_reset/expected.hex b/tests/cases/dr10_adc_reset/expected.hex
--- a/tests/cases/dr10_adc_reset/expected.hex
+++ b/tests/cases/dr10_adc_reset/expected.hex
@@ -188,13 +188,13 @@
 1000006b8
 0100c0012
 00000b1e0
-0002c1300
-000fc0000
-007b90000
-0d99b9eb1
-03545fce3
-0a0057ce3
-00cf1eb6d
+0002c1480
+001020000
+007b90004
+0199bd855
+075413ba1
+0dc27b7cd
+04c052b6d
 00000094e
 00000086e
 00000086e
diff -ruN a/tests/cases/dr10_core_reset/cfg.hex b/tests/cases/dr10_core_reset/cfg.hex
--- a/tests/cases/dr10_core_reset/cfg.hex
+++ b/tests/cases/dr10_core_reset/cfg.hex
@@ -18,7 +18,7 @@
 000055bb8
 100000349
 018010000
-100000033
+100000037
 01f080010
 07c3cc041
 001177044
diff -ruN a/tests/cases/dr10_core_reset/checks.txt b/tests/cases/dr10_core_reset/checks.txt
--- a/tests/cases/dr10_core_reset/checks.txt
+++ b/tests/cases/dr10_core_reset/checks.txt
@@ -16,8 +16,9 @@
 strobe at 20410 before the reset gives boundary 21128 after it
 window blocks before the reset: ; disc results before it: 0
 strobe of the frame at 43298, tracking start 43288: the top's sample time at the strobe is 1 to 7 samples past the tracking start
-frame 0: bnd 23104, Sb 22376, P 532, W0 436, fp 90 (lag 526), provisional 96, tracked 0, slips 0, freq word 0x0349, STS base 24926
-  phases relative to antenna 0 (degrees): 0.0 134.0 -180.0 -128.8 0.0 79.2 141.2 -151.5
+frame 0: bnd 23104, Sb 22376, P 532, W0 436, fp 96 (lag 532), provisional 96, tracked 0, slips 0, freq word 0x0349, STS base 24926
+  fp_ratio moved the first path
+  phases relative to antenna 0 (degrees): 0.0 97.1 162.0 -129.4 -14.3 44.0 97.1 -180.0
   channel phase of the first path (degrees):   0.0 113.7 177.3 -122.1 -14.5 45.9 113.1 -167.9
   STS peak lags: 14 14 14 14 14 14 14 14
   slip decisions (disc, apply index, direction): 
diff -ruN a/tests/cases/dr10_core_reset/expected.hex b/tests/cases/dr10_core_reset/expected.hex
--- a/tests/cases/dr10_core_reset/expected.hex
+++ b/tests/cases/dr10_core_reset/expected.hex
@@ -35,13 +35,13 @@
 1000006eb
 0100a0012
 000005a40
-000165d80
-0020e0000
-003490000
-07e111ec3
-0c3259ec3
-0571b1ec3
-0b30f8325
+000165f00
+002140000
+003490004
+0adfb68ed
+00cf1dc27
+088335ec3
+0e8edadfb
 0000007ee
 00000084e
 00000090e
diff -ruN a/tests/cases/sof_early/checks.txt b/tests/cases/sof_early/checks.txt
--- a/tests/cases/sof_early/checks.txt
+++ b/tests/cases/sof_early/checks.txt
@@ -4,8 +4,9 @@
   seq 0 ACQ, 3 words, sent between samples 19099 and 20128
   seq 1 ACQ, 3 words, sent between samples 38403 and 39432
   seq 2 FRAME, 18 words, sent between samples 44475 and 47836
-frame 0: bnd 43336, Sb 42680, P 258, W0 162, fp 90 (lag 252), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 43940
-  phases relative to antenna 0 (degrees): 0.0 77.7 146.7 -137.5 -47.5 7.2 107.4 167.7
+frame 0: bnd 43336, Sb 42680, P 258, W0 162, fp 96 (lag 258), provisional 96, tracked 3, slips 0, freq word 0x07b9, STS base 43940
+  fp_ratio moved the first path
+  phases relative to antenna 0 (degrees): 0.0 67.0 131.6 -146.5 -52.9 4.9 94.9 151.6
   channel phase of the first path (degrees):   0.0 64.8 132.8 -142.3 -50.0 6.5 95.3 153.7
   STS peak lags: 14 14 14 14 14 14 14 14
   slip decisions (disc, apply index, direction): 
diff -ruN a/tests/cases/sof_early/expected.hex b/tests/cases/sof_early/expected.hex
--- a/tests/cases/sof_early/expected.hex
+++ b/tests/cases/sof_early/expected.hex
@@ -8,13 +8,13 @@
 1000006ba
 010020012
 00000a948
-00029ed00
-000fc0000
-007b90000
-03ce305a5
-0a3d76df9
-00abfe3d7
-07ce35207
+00029ee80
+001020000
+007b90004
+079154975
+0e14fa707
+04cf123d9
+0b5418cf1
 00000078e
 00000082e
 0000007ee
diff -ruN a/tests/cases/workload/cfg.hex b/tests/cases/workload/cfg.hex
--- a/tests/cases/workload/cfg.hex
+++ b/tests/cases/workload/cfg.hex
@@ -18,9 +18,9 @@
 000af413a
 100000349
 018010000
-100000031
+100000035
 018010000
-100000030
+100000034
 018010000
-100000032
+100000036
 138000001
