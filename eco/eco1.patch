Release 1.3's functional change, applied by make to a copy (eco/eco1.mk: make eco1-source, into
build/eco1/src with patch -p1 --no-backup-if-mismatch); rtl/, model/ and tb/ stay release 1.2's.

1. RTL: the partition drops the LMS update at every clk_half edge of a save's beats (sc_tapio
   save_window, sc_lms update, tceq_sc wiring); the specification, Tap save and restore, item 5 and
   Save edges.
2. Model: a save at a stream position holds the updates due before it and drops those due in its
   edges (model/partition.py Partition.save); the case save_adapt; its self-test check.
3. Partition bench: the run save_adapt.

Generated in the copy, not held here: tb/vectors/save_adapt.* (rx, dec, tx, len, taps, saves,
beats), written by the patched model, python3 model/gen_vectors.py --case save_adapt, which
eco/eco1.mk runs in build/eco1/src after the patch.

diff -ru a/rtl/sc_lms.sv b/rtl/sc_lms.sv
--- a/rtl/sc_lms.sv	2026-12-21 05:37:34.537587982 +0000
+++ b/rtl/sc_lms.sv	2026-12-21 05:37:34.780637100 +0000
@@ -19,6 +19,7 @@
   input  logic [2:0]                  step,
   input  logic                        restore_notice,
   input  logic                        restore_hold,
+  input  logic                        save_window,
   input  logic [TAPS*BEAT_BITS-1:0]   restore_taps,
   output logic                        write_valid,
   output logic                        write_half,
@@ -94,7 +95,7 @@
   assign take = half_enable && (err_early || (err_valid && enable));
 
   // control
-  assign update = corr_valid && half_enable && !frozen && !restore_notice && !restore_hold;
+  assign update = corr_valid && half_enable && !frozen && !save_window && !restore_notice && !restore_hold;
 
   always_ff @(posedge control_clk) begin
     if (!half_rst_n) begin
diff -ru a/rtl/sc_tapio.sv b/rtl/sc_tapio.sv
--- a/rtl/sc_tapio.sv	2026-12-21 05:37:34.537730258 +0000
+++ b/rtl/sc_tapio.sv	2026-12-21 05:37:34.780373766 +0000
@@ -20,7 +20,8 @@
   output logic                      restore_armed,
   output logic                      restore_load,
   output logic                      restore_notice,
-  output logic                      restore_hold
+  output logic                      restore_hold,
+  output logic                      save_window
 );
 
   localparam int INDEX_BITS = $clog2(TAPS);
@@ -38,6 +39,10 @@
   assign send = half_rst_n && (saving || tap_cmd_save);
   assign beat_index = saving ? save_index : '0;
 
+  // the clk_half edges of a save's beats, at which the lms drops its updates, so that every beat
+  // holds the taps as at the first; in reset the lms registers take their reset values anyway
+  assign save_window = saving || tap_cmd_save;
+
   always_ff @(posedge clk_half) begin
     if (!half_rst_n) begin
       saving <= 1'b0;
diff -ru a/rtl/tceq_sc.sv b/rtl/tceq_sc.sv
--- a/rtl/tceq_sc.sv	2026-12-21 05:37:34.538055376 +0000
+++ b/rtl/tceq_sc.sv	2026-12-21 05:43:11.275139909 +0000
@@ -56,6 +56,7 @@
   logic                      restore_load;
   logic                      restore_notice;
   logic                      restore_hold;
+  logic                      save_window;
   logic [TAPS*BEAT_BITS-1:0] restore_taps;
   logic [TAPS*BEAT_BITS-1:0] taps;
 
@@ -218,6 +219,7 @@
     .step           (step),
     .restore_notice (restore_notice),
     .restore_hold   (restore_hold),
+    .save_window    (save_window),
     .restore_taps   (restore_taps),
     .write_valid    (write_valid),
     .write_half     (write_half),
@@ -244,7 +246,8 @@
     .restore_armed   (restore_armed),
     .restore_load    (restore_load),
     .restore_notice  (restore_notice),
-    .restore_hold    (restore_hold)
+    .restore_hold    (restore_hold),
+    .save_window     (save_window)
   );
 
   // final decisions
@@ -282,7 +285,7 @@
     (restore_armed || restore_notice) |-> $stable(restore_taps));
 
   no_load_in_save : assert property (@(posedge clk_dsp) disable iff (!rst_sync_n || !rst_n)
-    restore_load |-> !tap_out_valid);
+    restore_load |-> !tap_out_valid && !tap_cmd_save);
 
   settings_phase : assert property (@(posedge clk_dsp)
     ($changed(freeze) || $changed(step)) |-> !$past(half_phase));
@@ -295,8 +298,9 @@
 
   // sample to updated tap: the port register edge counts as cycle 1 (e0), the tap register edge as
   // cycle 28 (T = e0 + 27). A marked symbol with its pair's first symbol before it and three valid
-  // symbols after it must see a write-back in T - 24 .. T, unless a disable, a freeze or a restore
-  // (busy up to 32 cycles before e0, which covers the 28 cycles without updates) intervenes.
+  // symbols after it must see a write-back in T - 24 .. T, unless a disable, a freeze, a restore
+  // (busy up to 32 cycles before e0, which covers the 28 cycles without updates) or a save (its beats,
+  // tap_out_valid, follow the edges whose updates it drops) intervenes.
   // For the first pair after an enable no earlier write-back is in flight, so the bound is exact there.
   // The windows below are written out for TAP_LATENCY = 28.
   let ever4(x, n) = $past(x, n) || $past(x, n + 1) || $past(x, n + 2) || $past(x, n + 3);
@@ -311,7 +315,8 @@
     ($past(smp_valid, TAP_LATENCY) && $past(marked, TAP_LATENCY - 1)
       && $past(smp_valid, TAP_LATENCY - 2) && $past(smp_valid, TAP_LATENCY - 3) && $past(smp_valid, TAP_LATENCY - 4)
       && adapting && !ever28(!adapting)
-      && !sts_busy && !ever28(sts_busy) && !ever16(sts_busy, 29) && !ever16(sts_busy, 45))
+      && !sts_busy && !ever28(sts_busy) && !ever16(sts_busy, 29) && !ever16(sts_busy, 45)
+      && !tap_out_valid && !ever28(tap_out_valid))
     |-> tap_write || ever16(tap_write, 1) || ever8(tap_write, 17));
 
 endmodule
diff -u a/model/partition.py b/model/partition.py
--- a/model/partition.py
+++ b/model/partition.py
@@ -22,6 +22,14 @@
 CYCLES = "cycles"
 STEP_TO_TAP_LINES = (17, 16)
 
+# tap save (the specification, Tap save and restore, Save edges): E0, the clk_half edge at which a
+# save is taken, is the port register edge of position S (a symbol, or a stream line where the
+# delay counts core cycles). Its edges E0 to E(TAPS-1) are positions S to S + 2*(TAPS-1), one clk_half
+# cycle of two core cycles apart. An update at edge U writes its taps at the next core edge, so it
+# is due (serves the FIR) from position U + 1: every beat holds the updates due before S, and the
+# save drops the updates due at S + 1 to S + 2*TAPS - 1.
+SAVE_EDGE_SPACING = 2
+
 
 def nearest(y, parity):
     if parity == 0:
@@ -110,6 +118,8 @@
         self.spread = 0
         self.candidate_spread = 0
         self.order_faults = 0
+        self.save_windows = []
+        self.dropped = 0
         self.enable()
 
     def enable(self):
@@ -127,10 +137,35 @@
         self.errors = []
 
     def disable(self):
-        while self.pending:
-            self._apply(self.pending.popleft()[1])
+        self._settle(None)
         self.enable()
 
+    def _in_save_window(self, due):
+        return any(first + 1 <= due <= last + 1 for first, last in self.save_windows)
+
+    def _settle(self, now):
+        """Applies the pending updates due at now or before (all of them for None); an update due in
+        a save window is dropped: its accumulators keep their values and no tap write follows."""
+        while self.pending and (now is None or self.pending[0][0] <= now):
+            due, increments = self.pending.popleft()
+            if self._in_save_window(due):
+                self.dropped += 1
+            else:
+                self._apply(increments)
+
+    def save(self, position):
+        """A save whose edge E0 is the port register edge of position: the taps that all its beats
+        hold, those of every update due before position; None where E0 lies in an earlier save's
+        edges, which ignore the command. Call it after the push of every symbol before position and
+        before the push of the symbol at position."""
+        if any(first <= position <= last for first, last in self.save_windows):
+            return None
+        if any(due == position for due, _ in self.pending):
+            raise ValueError("save at position %d: an update is due there, so E0 is no clk_half edge" % position)
+        self._settle(position - 1)
+        self.save_windows.append((position, position + SAVE_EDGE_SPACING * (self.taps - 1)))
+        return self.taps_now()
+
     def taps_now(self):
         return [[[tuple(c) for c in self.coefficients[p][q]] for q in range(2)] for p in range(2)]
 
@@ -247,8 +282,7 @@
         if self.delay == CYCLES and line is None:
             raise ValueError("an update delay in cycles needs each symbol's stream line")
         now = line if self.delay == CYCLES else symbol
-        while self.pending and self.pending[0][0] <= now:
-            self._apply(self.pending.popleft()[1])
+        self._settle(now)
 
         x_on, x_off, y_on, y_off = unpack_symbol(smp_data)
         self.line = [[x_off, x_on] + self.line[0][:2], [y_off, y_on] + self.line[1][:2]]
diff -u a/model/tceq_model.py b/model/tceq_model.py
--- a/model/tceq_model.py
+++ b/model/tceq_model.py
@@ -27,7 +27,7 @@
 
 
 def rtl_delay(case):
-    return RTL_CYCLES if case["gap_probability"] else RTL_DELAY
+    return RTL_CYCLES if case["gap_probability"] or case.get("idle") or case.get("saves") else RTL_DELAY
 
 
 def package_taps():
@@ -55,9 +55,23 @@
     # decisions are compared from check_from on, after the taps have converged at any update delay
     "converge": dict(symbols=3000, frames=[0, 1024, 2048], gap_probability=0.0,
                      step=BENCH_STEP, freeze=0x00, seed=104, channel=CONVERGE_CHANNEL, check_from=1000),
+    # saves of an adapting subcarrier at the largest step (the specification, Tap save and restore):
+    # saves holds the stream line of each tap_cmd_save's edge E0, all on clk_half edges (even lines,
+    # line 0 on the benches' stream parity), and the delay counts core cycles. One idle line after
+    # symbol 750 moves the marks from odd lines (update delay 20 symbols) to even lines (19). In each
+    # part the first update that a save drops is of pair parity 0 at one save and 1 at another
+    # (200 and 302, 900 and 1002). 608 is the edge E(TAPS) of the save at 600, which starts a new
+    # save; 1404 lies in the edges of the save at 1402, which ignore it.
+    "save_adapt": dict(symbols=1500, frames=[0, 512, 1024], gap_probability=0.0, idle=[750],
+                       step=7, freeze=0x00, seed=105,
+                       saves=[200, 302, 600, 608, 900, 1002, 1300, 1402, 1404]),
 }
 
 
+# the figures' cases: those without saves, which run at any delay in symbols
+FIGURE_CASES = [name for name, case in CASES.items() if not case.get("saves")]
+
+
 def bench_channels(settings=BENCH_CHANNEL):
     rng = np.random.default_rng(settings["seed"])
     return [Channel.draw(rng, settings["rotation"], settings["phase"], settings["echo"], settings["beta"])
@@ -77,7 +91,8 @@
     return decisions, entries, smp_words(samples), clip_rate
 
 
-def schedule(count, frames, gap_probability, seed, gap_max=7):
+def schedule(count, frames, gap_probability, seed, gap_max=7, idle=()):
+    """Stream lines (symbol or None, frame start); idle lists the symbols followed by one idle line."""
     rng = np.random.default_rng(seed)
     starts = set(frames)
     cycles = []
@@ -85,6 +100,8 @@
         cycles.append((n, n in starts))
         if n + 1 < count and gap_probability > 0 and rng.uniform() < gap_probability:
             cycles.extend([(None, False)] * int(rng.integers(1, gap_max + 1)))
+        if n in idle:
+            cycles.append((None, False))
     return cycles
 
 
@@ -93,7 +110,7 @@
     count = case["symbols"]
     channels = channels or bench_channels(case.get("channel", BENCH_CHANNEL))
     subcarriers = [subcarrier_stream(channels[i], count, [case["seed"], i], esn0_db) for i in range(SUBCARRIERS)]
-    cycles = schedule(count, case["frames"], case["gap_probability"], [case["seed"], 99])
+    cycles = schedule(count, case["frames"], case["gap_probability"], [case["seed"], 99], idle=case.get("idle", ()))
     return dict(name=name, case=case, cycles=cycles,
                 decisions=[s[0] for s in subcarriers], entries=[s[1] for s in subcarriers],
                 words=[s[2] for s in subcarriers], clip_rate=max(s[3] for s in subcarriers))
@@ -124,22 +141,42 @@
 
 
 def run_case(built, taps=None, delay=DEFAULT_DELAY, lms_sign=1, trace=False, step=None, freeze=None):
+    """Every subcarrier's partition and decisions; with the case's saves (stream lines of E0, the
+    delay in core cycles), each partition's saved taps are in its saved list, None for a save that
+    an earlier save's edges ignore."""
     case = built["case"]
     taps = taps or package_taps()
     step = case["step"] if step is None else step
     freeze = case["freeze"] if freeze is None else freeze
+    saves = sorted(case.get("saves", ()))
+    if saves and delay != CYCLES:
+        raise ValueError("saves are stream lines: they need the delay in core cycles")
+    # updates are due on odd lines (STEP_TO_TAP_LINES), so the clk_half edges are the even lines
+    if any(line % 2 for line in saves):
+        raise ValueError("a save's edge E0 is a clk_half edge, an even stream line: %s" % saves)
     partitions = [Partition(taps=taps, step=step, freeze=bool((freeze >> i) & 1), delay=delay,
                             lms_sign=lms_sign, trace=trace) for i in range(SUBCARRIERS)]
+    for partition in partitions:
+        partition.saved = []
     delivered = [[] for _ in range(SUBCARRIERS)]
+
+    def save_before(line):
+        while saves and (line is None or saves[0] <= line):
+            position = saves.pop(0)
+            for partition in partitions:
+                partition.saved.append(partition.save(position))
+
     for n, odd, half, line in pair_marks(built["cycles"]):
+        save_before(line)
         for i in range(SUBCARRIERS):
             d = partitions[i].push(built["words"][i][n], odd, half, line)
             if d is not None:
                 delivered[i].append(d)
+    save_before(None)
     return partitions, delivered
 
 
-def run_rx_lines(lines, steps, freeze, taps=None, delay=DEFAULT_DELAY):
+def run_rx_lines(lines, steps, freeze, taps=None, delay=DEFAULT_DELAY, saves=()):
     cycles = []
     words = [[] for _ in range(SUBCARRIERS)]
     for line in lines:
@@ -150,7 +187,7 @@
         cycles.append((len(words[0]), bool(frame)))
         for i in range(SUBCARRIERS):
             words[i].append(symbols[i])
-    built = dict(case=dict(step=steps, freeze=freeze), cycles=cycles, words=words)
+    built = dict(case=dict(step=steps, freeze=freeze, saves=list(saves)), cycles=cycles, words=words)
     return run_case(built, taps=taps, delay=delay)
 
 
@@ -215,17 +252,19 @@
     args = parser.parse_args(argv)
 
     built = build_case(args.case)
-    partitions, delivered = run_case(built, taps=args.taps, delay=args.delay)
+    case = built["case"]
+    # a case with saves counts the delay in core cycles, as the rtl's
+    delay = RTL_CYCLES if case.get("saves") else args.delay
+    partitions, delivered = run_case(built, taps=args.taps, delay=delay)
     expected = expected_decisions(built)
     lines = rx_words(built)
-    case = built["case"]
-    print("case %s: %d rx lines, %d symbols, TAPS %d, STEP %d, FREEZE 0x%02x, delay %d symbols"
+    print("case %s: %d rx lines, %d symbols, TAPS %d, STEP %d, FREEZE 0x%02x, %s"
           % (args.case, len(lines), case["symbols"], partitions[0].taps, case["step"], case["freeze"],
-             args.delay))
+             "delay in core cycles" if delay == RTL_CYCLES else "delay %d symbols" % delay))
     for i in range(SUBCARRIERS):
         errors = sum(a != b for a, b in zip(delivered[i], expected[i]))
-        print("subcarrier %d: %d decisions, %d differ from the transmitted bits, %d updates"
-              % (i, len(delivered[i]), errors, partitions[i].updates))
+        print("subcarrier %d: %d decisions, %d differ from the transmitted bits, %d updates, %d dropped by saves"
+              % (i, len(delivered[i]), errors, partitions[i].updates, partitions[i].dropped))
         if args.print_taps:
             for row in format_taps(partitions[i].taps_now()):
                 print("  " + row)
diff -u a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -6,7 +6,7 @@
     sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
 
 from model import tceq_model
-from model.formats import SUBCARRIERS, rx_line
+from model.formats import SUBCARRIERS, rx_line, tap_beat
 
 ROOT = Path(__file__).resolve().parents[1]
 OUTPUT = ROOT / "tb" / "vectors"
@@ -46,6 +46,19 @@
     for i in range(SUBCARRIERS):
         files["%s.taps%d.hex" % (name, i)] = [head + ", taps of subcarrier %d after the stream, TAPWORD0 first" % i] + [
             "%08x" % word for word in tceq_model.tap_words(tceq_model.final_taps(partitions[i]))]
+    # a case with saves: the stream line of each tap_cmd_save's edge E0, and each subcarrier's beats
+    # of the saves that are taken, beat 0 first, as tap_out_data carries them
+    saves = case.get("saves", ())
+    if saves:
+        taken = [saved for saved in partitions[0].saved if saved is not None]
+        files["%s.saves.hex" % name] = [head + ", saves: commands, saves taken, then the stream line of each "
+                                        "command's edge E0"] + ["%08x" % len(saves), "%08x" % len(taken)] + [
+            "%08x" % line for line in saves]
+        for i in range(SUBCARRIERS):
+            files["%s.beats%d.hex" % (name, i)] = [head + ", beats of subcarrier %d's saves, the taps at each "
+                                                   "save's edge E0, beat 0 first" % i] + [
+                "%014x" % tap_beat(saved, k) for saved in partitions[i].saved if saved is not None
+                for k in range(taps)]
     # at the rtl's update delay the model's decisions are exact from the first on
     files["%s.len.hex" % name] = [head + ", rx lines, decisions of subcarriers 0 to 7, first checked decision"] + [
         "%08x" % len(lines)] + ["%08x" % len(delivered[i]) for i in range(SUBCARRIERS)] + ["%08x" % 0]
@@ -57,7 +70,8 @@
 def replay_rx(name, files):
     case = tceq_model.CASES[name]
     lines = [line for line in files["%s.rx.hex" % name] if not line.startswith("//")]
-    _, delivered = tceq_model.run_rx_lines(lines, case["step"], case["freeze"], delay=tceq_model.rtl_delay(case))
+    _, delivered = tceq_model.run_rx_lines(lines, case["step"], case["freeze"], delay=tceq_model.rtl_delay(case),
+                                           saves=case.get("saves", ()))
     differ = 0
     for i in range(SUBCARRIERS):
         expected = [int(line, 16) for line in files["%s.dec%d.hex" % (name, i)] if not line.startswith("//")]
diff -u a/model/figures.py b/model/figures.py
--- a/model/figures.py
+++ b/model/figures.py
@@ -203,10 +203,10 @@
     command = commands.add_parser("sign")
     command.add_argument("--cases", nargs="+", default=["workload", "gaps"])
     command = commands.add_parser("robust")
-    command.add_argument("--cases", nargs="+", default=list(tceq_model.CASES))
+    command.add_argument("--cases", nargs="+", default=tceq_model.FIGURE_CASES)
     command.add_argument("--delays", type=int, nargs="+", default=[4, 12, 24, 36, 48])
     command = commands.add_parser("bench")
-    command.add_argument("--cases", nargs="+", default=list(tceq_model.CASES))
+    command.add_argument("--cases", nargs="+", default=tceq_model.FIGURE_CASES)
     command.add_argument("--head", type=int, default=100)
     command.add_argument("--tail", type=int, default=1000)
     args = parser.parse_args(argv)
diff -u a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -9,9 +9,9 @@
     sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
 
 from model import code4d, formats
-from model.partition import FINAL_DEPTH, METRIC, Partition, ideal, reduce_error, subset_metrics
+from model.partition import CYCLES, FINAL_DEPTH, METRIC, Partition, ideal, reduce_error, subset_metrics
 
-INJECTIONS = ("label", "trellis", "format")
+INJECTIONS = ("label", "trellis", "format", "save")
 
 
 class Check:
@@ -225,6 +225,24 @@
                     more[1:len(more) - FINAL_DEPTH + 1])
 
 
+def save_window(check, inject):
+    """A save at stream line S (its edge E0) holds the updates due before S and drops those due at
+    S + 1 to S + 2*TAPS - 1; a command at its edges is ignored, one at E(TAPS) starts a new save
+    (the specification, Tap save and restore, Save edges)."""
+    partition = Partition(taps=4, step=0, delay=CYCLES)
+    # one update of hXX[0].re by one tap unit due at each odd line from 1 to 21
+    for due in range(1, 22, 2):
+        partition.pending.append((due, [(0, 0, 0, 1 << 13, 0)]))
+    first = 12 if inject == "save" else 10
+    taps = partition.save(first)
+    check.equal("taps at E0: the updates due at lines 1 to 9", taps[0][0][0], (5, 0))
+    check.equal("a command at E(TAPS-1) is ignored", partition.save(16), None)
+    partition._settle(None)
+    check.equal("taps after the window: lines 11 to 17 dropped", partition.coefficients[0][0][0], [7, 0])
+    check.equal("updates dropped", partition.dropped, 4)
+    check.true("a command at E(TAPS) starts a save", partition.save(18) is not None)
+
+
 TESTS = [
     ("worked example", worked_example),
     ("set partition", set_partition),
@@ -233,6 +251,7 @@
     ("datapath units", datapath_units),
     ("formats", formats_layout),
     ("noiseless decoding", noiseless_decoding),
+    ("save window", save_window),
 ]
 
 
diff -u a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -83,6 +83,18 @@
 6. A disable applies the updates already computed, then clears the trellis,
    the FIR's fill state and the marks in flight.
    The taps and accumulators keep their values.
+7. A save (specification, Tap save and restore, Save edges) is taken at a
+   position ``S``, a symbol or, where the delay counts core cycles, a stream
+   line: the position whose port register edge is the save's edge ``E0``.
+   Its edges ``E0`` to ``E(TAPS-1)`` are positions ``S`` to
+   ``S + 2*(TAPS-1)``.
+   An update at edge ``U`` serves the FIR from position ``U + 1``, so every
+   beat holds the taps of the updates due before ``S``, and the save drops
+   the updates due at ``S + 1`` to ``S + 2*TAPS - 1``: their accumulators
+   keep their values.
+   A save at a position in an earlier save's edges is ignored.
+   In a stream that counts the delay in core cycles the updates are due on
+   odd lines, so the clk_half edges, and every save, are on even lines.
 
 Channel
 -------
@@ -140,6 +152,7 @@
 workload  4,500    4,500     0, 1024, 2048, 3072, 4096                   none                 5     0x00    4,484
 gaps      1,500    4,548     0, 256, 557, 1000, 1256, 1497, 1498, 1499   753, 1 to 7 cycles   5     0x00    1,484
 frozen    1,500    1,500     0, 512, 1024                                none                 5     0xFF    1,484
+save_a.   1,500    1,501     0, 512, 1024                                one after 750        7     0x00    1,484
 ========  =======  ========  ==========================================  ===================  ====  ======  =========
 
 1. ``STEP`` is written as 0x00B6DB6D (5 in every field).
@@ -158,6 +171,18 @@
 5. The decisions of every case equal the transmitted bits for ``TAPS`` 2, 3
    and 4 and for ``D`` from 4 to 48 symbols (figure ``robust``), so the
    files hold for any ``TAPS`` and any RTL update latency.
+6. ``save_adapt`` (``save_a.`` above; partition bench only, release 1.3)
+   saves the taps at the stream lines 200, 302, 600, 608, 900, 1002, 1300,
+   1402 and 1404 (each the line of the command's edge ``E0``) and counts
+   the delay in core cycles.
+   The idle line after symbol 750 moves the marks from odd to even lines.
+   The save at 608 starts at the edge ``E(TAPS)`` of the save at 600; the
+   command at 1404 falls in the save at 1402 and is ignored.
+   Eight saves drop 32 updates per subcarrier (``tceq_model.py --case
+   save_adapt``), and the decisions equal the transmitted bits.
+   Its files are generated in the copy that the release 1.3 patch makes.
+   The figures ``robust`` and ``bench`` leave it out, since its saves need
+   the delay in core cycles.
 
 Vector formats
 --------------
@@ -183,6 +208,11 @@
                         applied, as a save after the stream reads them: the tap store word
                         ``{beat TAPS-1, ..., beat 0}`` in 32-bit words, ``TAPWORD0`` first
                         (7 lines for ``TAPS = 4``), 8 hex digits each; every case
+``NAME.saves.hex``      a case with saves: line 0 the number of save commands, line 1 the number
+                        of saves taken, then the stream line of each command's edge ``E0``, 8 hex
+                        digits each
+``NAME.beats<i>.hex``   a case with saves: the beats of subcarrier ``i``'s saves taken, ``TAPS``
+                        a save, beat 0 first, 14 hex digits each, the taps at the save's ``E0``
 ======================  ==========================================================================
 
 ``rx_data[48i+47:48i]`` is subcarrier ``i`` in the ``smp_data`` format.
@@ -354,10 +384,15 @@
    equal to the transmitted bits of symbols 1 to 284, then after a disable
    and an enable 84 decisions of 100 symbols, equal to those of symbols 1
    to 84.
+8. the save window: with one update due at each odd line from 1 to 21, a
+   save at line 10 holds the 5 updates due at lines 1 to 9, a command at
+   line 16 is ignored, the updates due at lines 11 to 17 are dropped, and a
+   command at line 18 starts a save.
 
 ``--inject label`` (flips ``u1`` of the worked example), ``--inject
-trellis`` (a wrong next-state rule) and ``--inject format`` (the valid bit
-moved to the frame bit) each make one check fail and the command exit 1.
+trellis`` (a wrong next-state rule), ``--inject format`` (the valid bit
+moved to the frame bit) and ``--inject save`` (the save at line 12) each make
+one check fail and the command exit 1.
 
 Convergence case
 ----------------
diff -u a/tb/tceq_sc_tb.sv b/tb/tceq_sc_tb.sv
--- a/tb/tceq_sc_tb.sv
+++ b/tb/tceq_sc_tb.sv
@@ -824,6 +824,156 @@
       fail($sformatf("limits: %0d decisions", count));
   endtask
 
+  // run save_adapt (release 1.3; the specification, Tap save and restore, item 5, Save edges and
+  // How a save meets other events): saves of an adapting subcarrier (enabled, not frozen, step 7)
+  // under continuous traffic. The model's case save_adapt names the stream line of each command's
+  // edge E0 (save_adapt.saves.hex) and gives the taps at each save's E0 as its beats
+  // (save_adapt.beatsN.hex); it drops the updates of each save's edges E0 to E(TAPS-1), as the
+  // partition must. Every clk_half edge of the gapless stream carries an update, and step 7 makes
+  // nearly every update move a tap, so a beat registered after a write of the window differs from
+  // the model. The saves meet marks on odd lines (update delay 20 symbols) and, after one idle line,
+  // on even lines (19): both clk_dsp parities of the samples against clk_half. In each part the
+  // first dropped update is of pair parity 0 at one save and 1 at another. One save starts at the
+  // edge E(TAPS) of the one before it, and one command falls in a save's edges and is ignored.
+  // Checked: every beat of every save against the model's taps at E0; the decisions after each
+  // save, and the taps after the stream, against the model.
+  // The earlier runs save after reset, after the stream has drained, while frozen or while
+  // disabled: no update falls in their saves' edges, so their expectations are release 1.2's.
+  localparam int MAX_SAVES = 16;
+
+  int save_commands = 0;
+  int saves_listed = 0;
+  int save_lines [MAX_SAVES];
+  logic [31:0] save_file [MAX_SAVES + 2];
+  logic [BEAT_BITS-1:0] model_beats [MAX_SAVES * TAPS];
+  logic [BEAT_BITS-1:0] adapt_beats [MAX_SAVES * TAPS];
+  int adapt_beat_count = 0;
+  bit adapt_capture = 1'b0;
+
+  always @(negedge clk_dsp) begin
+    if (adapt_capture && half_edge_next() && tap_out_valid) begin
+      if (adapt_beat_count < MAX_SAVES * TAPS) adapt_beats[adapt_beat_count] = tap_out_data;
+      adapt_beat_count++;
+    end
+  end
+
+  task automatic load_saves(input string name);
+    string base;
+    base = {vector_dir, "/", name};
+    for (int i = 0; i < MAX_SAVES + 2; i++) save_file[i] = 'x;
+    $readmemh({base, ".saves.hex"}, save_file);
+    save_commands = save_file[0];
+    saves_listed = save_file[1];
+    if ($isunknown(save_file[0]) || save_commands <= 0 || save_commands > MAX_SAVES)
+      fail($sformatf("vectors %s: %0d save commands", name, save_commands));
+    for (int i = 0; i < save_commands && i < MAX_SAVES; i++) begin
+      save_lines[i] = save_file[i + 2];
+      if ($isunknown(save_file[i + 2])) fail($sformatf("vectors %s: save %0d has no line", name, i));
+    end
+    for (int i = 0; i < MAX_SAVES * TAPS; i++) model_beats[i] = 'x;
+    $readmemh($sformatf("%s.beats%0d.hex", base, lane), model_beats);
+    for (int i = 0; i < saves_listed * TAPS; i++)
+      if ($isunknown(model_beats[i])) fail($sformatf("vectors %s: beat %0d of subcarrier %0d missing", name, i, lane));
+  endtask
+
+  // the stream, with tap_cmd_save as the top's clk_half register gives it: high from just after the
+  // clk_half edge before a command's E0 to just after E0, so that the partition takes it at E0 alone
+  task automatic stream_saves(input int first, input int last);
+    int line;
+    bit command;
+    wait_dsp(1);
+    stream_position = first;
+    stream_end = last;
+    while (stream_position < stream_end) begin
+      wait_dsp(1);
+      // the line just driven enters the port register at the next clk_dsp edge
+      line = stream_position - 1;
+      command = 1'b0;
+      for (int i = 0; i < save_commands; i++) begin
+        if (line == save_lines[i] - 1 || line == save_lines[i]) command = 1'b1;
+        if (line == save_lines[i] && !half_edge_next())
+          fail($sformatf("save_adapt: the edge of line %0d is no clk_half edge", line));
+      end
+      tap_cmd_save = command;
+    end
+    wait_dsp(1);
+    tap_cmd_save = 1'b0;
+  endtask
+
+  task automatic run_save_adapt();
+    logic [BEAT_BITS-1:0] got [TAPS];
+    logic [BEAT_BITS-1:0] expected [TAPS];
+    int taken [MAX_SAVES];
+    int taken_count;
+    int symbol_line [MAX_DECISIONS + 1];
+    int symbols;
+    int from;
+    int to;
+    int count;
+    load_vectors("save_adapt");
+    load_saves("save_adapt");
+    reset_partition();
+    save(got);
+    reset_pattern(expected);
+    expect_pattern(got, expected, "save_adapt: save after reset");
+
+    // a command at an edge E1 to E(TAPS-1) of a save is ignored
+    taken_count = 0;
+    for (int i = 0; i < save_commands; i++)
+      if (taken_count == 0 || save_lines[i] > taken[taken_count - 1] + 2 * (TAPS - 1)) begin
+        taken[taken_count] = save_lines[i];
+        taken_count++;
+      end
+    if (taken_count != saves_listed)
+      fail($sformatf("save_adapt: %0d saves taken of %0d commands, the model takes %0d", taken_count, save_commands,
+                     saves_listed));
+
+    configure(1'b0, 3'd7);
+    set_enable(1'b1);
+    align_stream();
+    adapt_beat_count = 0;
+    adapt_capture = 1'b1;
+    stream_saves(0, line_count);
+    wait_dsp(DRAIN_CYCLES);
+    adapt_capture = 1'b0;
+
+    // every beat against the model's taps at its save's E0
+    if (adapt_beat_count != taken_count * TAPS)
+      fail($sformatf("save_adapt: %0d beats, expected %0d (%0d saves)", adapt_beat_count, taken_count * TAPS,
+                     taken_count));
+    for (int i = 0; i < taken_count; i++)
+      for (int k = 0; k < TAPS; k++)
+        if (TAPS * i + k < adapt_beat_count && adapt_beats[TAPS * i + k] !== model_beats[TAPS * i + k])
+          fail($sformatf("save_adapt: save %0d (E0 at line %0d), beat %0d is %014h, the model's taps at E0 %014h",
+                         i, taken[i], k, adapt_beats[TAPS * i + k], model_beats[TAPS * i + k]));
+    $display("save_adapt: %0d saves, %0d beats compared with the model's taps at each save's E0", taken_count,
+             adapt_beat_count);
+
+    // the decisions after each save against the model: decision k is that of valid symbol k + 1
+    symbols = 0;
+    for (int l = 0; l < line_count; l++)
+      if (rx_lines[l][RX_BITS] && symbols <= MAX_DECISIONS) begin
+        symbol_line[symbols] = l;
+        symbols++;
+      end
+    if (seen_count != model_count)
+      fail($sformatf("save_adapt: %0d decisions, the model has %0d", seen_count, model_count));
+    count = seen_count < model_count ? seen_count : model_count;
+    from = 0;
+    for (int i = 0; i <= taken_count; i++) begin
+      to = from;
+      while (to < count && (i == taken_count || symbol_line[to + 1] < taken[i])) to++;
+      if (to > from)
+        compare(from, from, to - from, 1'b0, i == 0 ? "save_adapt: decisions before the first save"
+                : $sformatf("save_adapt: decisions after save %0d (E0 at line %0d)", i - 1, taken[i - 1]));
+      from = to;
+    end
+    compare(0, 0, count, 1'b1, "save_adapt against the encoder");
+    check_history("save_adapt");
+    save(got);
+    expect_model_taps(got, "save_adapt: taps after the stream");
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("lane=%d", lane)) lane = 0;
@@ -840,6 +990,7 @@
       "gaps": run_gaps();
       "taps": run_taps();
       "limits": run_limits();
+      "save_adapt": run_save_adapt();
       default: fail($sformatf("unknown test %s", test));
     endcase
     $display("FIGURE cycles %0d", dsp_cycle);
