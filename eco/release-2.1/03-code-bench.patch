diff --git a/model/generate_cases.py b/model/generate_cases.py
index 2ec5148..eb2ee65 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -13,8 +13,9 @@ import numpy as np
 if __package__ in (None, ""):
     sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
 
+import model.channel
 from model.analysis import output_instants
-from model.channel import CONTROL_RESET, IDLE_LIMIT, NOMINAL_RESET, Control, TrackChannel
+from model.channel import CONTROL_RESET, IDLE_LIMIT, NOMINAL_RESET, OUTPUT_TAP, Control, Detector, TrackChannel
 from model.engine import BUFFER_WORDS, GAP_LIMIT, MARKER, VALID_DELAY, WORD_SAMPLES, BufferWriter, retime
 from model.readback import make_track
 
@@ -76,8 +77,15 @@ ERASURE_SPACING = (50, 110)
 ERASURE_SERIES_START = 2000
 ACCESS_LINES = 170
 
-# soft*.hex: bit 7 of a word marks an erasure
+# soft*.hex: bit 7 of a word marks an erasure, bit 6 a detected output whose reliability was 0 before the floor
 ERASURE_FLAG = 1 << 7
+FLOOR_FLAG = 1 << 6
+
+# kind*.hex: what each pass output is in the model
+KIND_DETECTED = 0
+KIND_FLOORED = 1
+KIND_ERASURE = 2
+KIND_PADDING = 3
 
 # passes.hex flags: a reset that the bench applies while the pass replays its longest run of markers, and a
 # request that the bench times to reach the writer at its line
@@ -157,6 +165,37 @@ class PassOutcome:
     mark: int = 0
     alternatives: list = field(default_factory=list)
     clamped: list = field(default_factory=list)
+    kinds: list = field(default_factory=list)
+
+
+# reliability before the floor
+
+class RecordingDetector(Detector):
+    """The detector, keeping the reliability of every valid output as it stood before the floor of release 2.1
+    (a detected output of reliability 0 leaves with 1)."""
+
+    log = None
+
+    def entry(self, position):
+        valid, bit, reliability, line = super().entry(position)
+        if position == OUTPUT_TAP and valid and RecordingDetector.log is not None:
+            RecordingDetector.log.append(reliability)
+        return valid, bit, reliability, line
+
+
+def logged(function, *args, **kwargs):
+    """Runs function with the detector's log on, and returns its result and the reliabilities of its outputs."""
+    RecordingDetector.log = []
+    try:
+        return function(*args, **kwargs), RecordingDetector.log
+    finally:
+        RecordingDetector.log = None
+
+
+def logged_retime(*args, **kwargs):
+    result, raw = logged(retime, *args, **kwargs)
+    result.raw = raw
+    return result
 
 
 # gap placement
@@ -825,6 +864,56 @@ def retime_corners_case():
     )
 
 
+# the erasure code against detected outputs
+
+CODE_LENGTHS = (1, 2, 64, 65, 1, 2, 64, 65, 3, 63)
+CODE_SPACING = (90, 160)
+CODE_STOPS = {0: 2600, 1: 2700, 2: 2800}
+CODE_NOISE = 11.0
+
+
+def erasure_code_case(seed=14000):
+    speeds = (1.0, 0.995, 1.005, 1.0)
+    tracks = [TrackSpec(seed=seed + 10 * t, speed=speeds[t]) for t in range(TRACKS)]
+    rng = np.random.default_rng(seed)
+
+    # dropouts of 1, 2, 64 and 65 cycles, twice each, with a few of other lengths, in an order of each track's own
+    for spec in tracks:
+        line = 300 + int(rng.integers(0, 40))
+        while line < CODE_STOPS[2] - 200 or (spec is tracks[3] and line < 9000):
+            for length in rng.permutation(CODE_LENGTHS):
+                spec.gaps.append((line, int(length)))
+                line += int(length) + int(rng.integers(*CODE_SPACING))
+        spec.gaps = [(first, length) for first, length in spec.gaps
+                     if spec is tracks[3] or first + length + 100 < CODE_STOPS[tracks.index(spec)]]
+
+    # tracks 0 to 2 stop and a pass is requested for each, with priors on track 0 and without on the others, and
+    # track 1's pass asks for more symbols than its segment gives, so that padding follows its last erasures
+    passes, engine_free = [], 0
+    for t, priors, count in ((0, True, "full"), (1, False, "over"), (2, False, "full")):
+        line = CODE_STOPS[t] + REQUEST_DELAY
+        start = max(line + RING_LATENCY, engine_free)
+        engine_free = start + CODE_STOPS[t] + GAP_LIMIT + PASS_OVERHEAD
+        passes.append(PassSpec(line=line, track=t, priors=priors, count=count))
+    lines = engine_free + RESUME_MARGIN + FLUSH_LINES
+    for t in CODE_STOPS:
+        tracks[t].gaps.append((CODE_STOPS[t], lines - CODE_STOPS[t]))
+    tracks[3].gaps = [(first, min(length, lines - FLUSH_LINES - first)) for first, length in tracks[3].gaps
+                      if first < lines - FLUSH_LINES - 100]
+
+    return CaseSpec(
+        name="erasure_code",
+        summary=(f"Tracks 0 to 3 at tape speed nominal, -0.5%, +0.5% and nominal, with noise of {CODE_NOISE} LSB rms, "
+                 f"so that detected outputs of reliability 0 before the floor come more often than at the nominal "
+                 f"noise. Every track has dropouts of 1, 2, 64 and 65 cycles, and of 3 and 63, each length twice "
+                 f"in a series and the series repeated, in an order of its own. Tracks 0, 1 and 2 stop at lines "
+                 f"{CODE_STOPS[0]}, {CODE_STOPS[1]} and {CODE_STOPS[2]}, and a pass is requested for each, with "
+                 f"priors on track 0 and without on tracks 1 and 2. Track 1's pass asks for more symbols than its "
+                 f"segment gives, so that it ends on padding after the erasures of its stop. Track 3 runs on."),
+        lines=lines, speed=1.0, tracks=tracks, passes=passes, noise=CODE_NOISE,
+    )
+
+
 def check_ring_clearance(name, passes, ops):
     """The bench sends a timing read at the start of its window and holds the ring for a timed write or request, so
     pass requests keep clear of them."""
@@ -860,6 +949,7 @@ def case_specs():
         retime_dropouts_case(),
         retime_capacity_case(),
         retime_corners_case(),
+        erasure_code_case(),
     ]
 
 
@@ -940,6 +1030,7 @@ class TrackRun:
     instants: list
     resets: list
     tables: dict
+    floored: list = None
 
 
 def run_track(spec, number, signal, track, late):
@@ -1031,7 +1122,40 @@ def longest_erasure_run(order, count):
     return best
 
 
+def floored_outputs(outputs, raw):
+    """For each output, whether it is a detected output whose reliability was 0 before the floor."""
+    reliabilities = iter(raw)
+    flags = [False if output.erasure else next(reliabilities) == 0 for output in outputs]
+    if next(reliabilities, None) is not None:
+        raise RuntimeError("more detected outputs in the detector's log than left the channel")
+    return flags
+
+
+def pass_kinds(result, segment, count):
+    """kind*.hex words of a pass: each output's kind, and for an erasure the line of the marker whose step lost
+    its symbol."""
+    reliabilities = iter(result.raw)
+    lost = iter(result.lost)
+    words = []
+    for erasure in result.order[:count]:
+        if erasure:
+            position, _ = next(lost)
+            words.append((segment.lines[position] & 0xFFFFFF) << 8 | KIND_ERASURE)
+        else:
+            words.append(KIND_FLOORED if next(reliabilities) == 0 else KIND_DETECTED)
+    words += [KIND_PADDING] * (count - len(words))
+    return words
+
+
 def run_case(spec):
+    model.channel.Detector = RecordingDetector
+    try:
+        return record_case(spec)
+    finally:
+        model.channel.Detector = Detector
+
+
+def record_case(spec):
     signals = [make_track(track.seed, spec.lines, speed=track_speed(spec, track), amplitude=AMPLITUDE,
                           noise=spec.noise, steps=track.steps, gaps=track.gaps) for track in spec.tracks]
     for signal, track in zip(signals, spec.tracks):
@@ -1043,7 +1167,8 @@ def run_case(spec):
     check_ops(spec, signals)
     runs = []
     for number, (signal, track) in enumerate(zip(signals, spec.tracks)):
-        run = run_track(spec, number, signal, track, late=False)
+        run, raw = logged(run_track, spec, number, signal, track, late=False)
+        run.floored = floored_outputs(run.channel.soft, raw)
         if any(op.kind in ("write", "aimed") and op.track == number for op in spec.ops):
             late = run_track(spec, number, signal, track, late=True)
             if late.taps != run.taps or late.reads != run.reads or late.channel.soft != run.channel.soft \
@@ -1147,7 +1272,7 @@ def run_case(spec):
                 base = index
         live = run.instants[base + segment.valid:]
 
-        results = [retime(candidate, 2) for candidate in segments]
+        results = [logged_retime(candidate, 2) for candidate in segments]
         count = None
         for _ in range(8):
             # priors steer the timing loop, so the symbol count is settled with them applied
@@ -1162,10 +1287,11 @@ def run_case(spec):
                 result = results[0]
                 own = output_instants(signal.times, result.order, result.record, result.lost, segment.lines)
                 priors = make_priors(rng, signal.bits, own, count)
-            results = [retime(candidate, count, priors if pass_spec.priors else None) for candidate in segments]
+            results = [logged_retime(candidate, count, priors if pass_spec.priors else None)
+                       for candidate in segments]
         else:
             raise RuntimeError(f"{spec.name}: symbol count of pass {number} does not settle")
-        result = results[segments.index(segment)] if segment in segments else retime(
+        result = results[segments.index(segment)] if segment in segments else logged_retime(
             segment, count, priors if pass_spec.priors else None)
         if any(other.outputs != result.outputs for other in results):
             raise RuntimeError(f"{spec.name}: pass {number} gives different outputs for different freezes")
@@ -1188,7 +1314,8 @@ def run_case(spec):
         alternatives = [(candidate.words, candidate.last_word_samples, int(other.short), tail_markers(candidate))
                         for candidate, other in zip(segments, results)] if pass_spec.freeze_window else []
         outcomes.append(PassOutcome(pass_spec, segment, count, result.interpolants, result.short, priors,
-                                    result.outputs, end, result.erasures, aligned, mark, alternatives, clamped))
+                                    result.outputs, end, result.erasures, aligned, mark, alternatives, clamped,
+                                    pass_kinds(result, segment, count)))
     return signals, runs, outcomes
 
 
@@ -1249,10 +1376,11 @@ def write_case(spec, signals, runs, outcomes, root):
         words.append(word)
     write_lines(folder / "samples.hex", words, 9)
 
-    for track, channel in enumerate(channels):
+    for track, (channel, run) in enumerate(zip(channels, runs)):
         write_lines(folder / f"soft{track}.hex",
-                    [(output.line & 0xFFFFFF) << 8 | (ERASURE_FLAG if output.erasure else 0) | output.value
-                     for output in channel.soft], 8)
+                    [(output.line & 0xFFFFFF) << 8 | (ERASURE_FLAG if output.erasure else 0)
+                     | (FLOOR_FLAG if floored else 0) | output.value
+                     for output, floored in zip(channel.soft, run.floored)], 8)
 
     write_lines(folder / "control.hex", [track.control for track in spec.tracks], 4)
     state = []
@@ -1272,6 +1400,7 @@ def write_case(spec, signals, runs, outcomes, root):
         write_lines(folder / f"prior{number}.hex", [prior & 0x3F for prior in outcome.priors], 2)
         write_lines(folder / f"rt{number}.hex", outcome.outputs, 2)
         write_lines(folder / f"align{number}.hex", outcome.aligned, 1)
+        write_lines(folder / f"kind{number}.hex", outcome.kinds, 8)
         if outcome.alternatives:
             write_lines(folder / f"freeze{number}.hex",
                         [words | real << 12 | short << 16 | markers << 20
@@ -1311,7 +1440,8 @@ def describe(spec, signals, channels, outcomes):
                 "track's GAIN, INTEG, PHASE and SYMBOLS once the case has run out.")
     text.append("")
     text.append("soft*.hex holds every soft output of a track in order, one word a line: bits 31:8 the sample line "
-                "(24-bit two's complement), bit 7 set for an erasure, bits 5:0 the soft output. A detected "
+                "(24-bit two's complement), bit 7 set for an erasure, bit 6 set for a detected output whose "
+                "reliability was 0 before the floor that makes it leave with 1, bits 5:0 the soft output. A detected "
                 "output's line is that of the sample that was x0 when its interpolant was made. An erasure's line "
                 "is that of the sample that would have been x0 in the cycle of the lost carry, so every output "
                 "leaves at the same latency from its line. A track whose first sample is in line 0 starts with "
@@ -1331,7 +1461,10 @@ def describe(spec, signals, channels, outcomes):
                     "Each buffered dropout of L cycles holds min(L, 64) marker bytes, the stop before a request "
                     "included, and each marker after the segment's first sample is a step of the engine's "
                     "accumulator whose carry leaves as an erasure (00). prior*.hex and rt*.hex hold the N priors "
-                    "and outputs of each pass. align*.hex has a digit for each output: 1 when its symbol instant "
+                    "and outputs of each pass. kind*.hex has a word for each "
+                    "output: bits 1:0 0 for a detected output, 1 for one whose reliability was 0 before the floor, "
+                    "2 for an erasure and 3 for padding, and for an erasure bits 31:8 the line of the marker whose "
+                    "step lost its symbol. align*.hex has a digit for each output: 1 when its symbol instant "
                     "lies within half a symbol of that of the live output it stands for, "
                     "the (SEG_VALID + k)-th valid output since srst_n for the k-th, 0 when not, and 2 for padding. "
                     "An output's symbol instant is where its accumulator carried, between the ADC times of x2 and "
diff --git a/tb/yachats_tr_tb.sv b/tb/yachats_tr_tb.sv
index 69ef48a..ef6d89f 100644
--- a/tb/yachats_tr_tb.sv
+++ b/tb/yachats_tr_tb.sv
@@ -77,6 +77,11 @@ module yachats_tr_tb;
   // a dropout of more cycles than this leaves no more markers in the buffer
   localparam int GapLimit = 64;
 
+  // kind*.hex: what each pass output is in the model
+  localparam int KindFloored = 1;
+  localparam int KindErasure = 2;
+  localparam int KindPadding = 3;
+
   function automatic logic [7:0] track_reg(int track, int offset);
     return 8'(8'h10 + 8 * track + offset);
   endfunction
@@ -383,6 +388,123 @@ module yachats_tr_tb;
     return soft_erasure(entry) ? "erasure" : "detected output";
   endfunction
 
+  // erasure code: the dropouts of each track from its sample valids, with the erasures that the model gives each
+  // and those counted at the ports
+  localparam int MaxGaps = 512;
+  bit code_check = 0;
+  int gap_count [4];
+  int gap_first [4 * MaxGaps];
+  int gap_last [4 * MaxGaps];
+  int gap_model [4 * MaxGaps];
+  int gap_seen [4 * MaxGaps];
+  int gap_runs [4 * MaxGaps];
+  int zero_run [4] = '{0, 0, 0, 0};
+  int zero_first [4];
+  int zero_last [4];
+  logic [35:0] kind_mem [MaxPasses * MaxCount];
+  int rt_gap_model [MaxPasses * MaxGaps];
+  int rt_gap_seen [MaxPasses * MaxGaps];
+  int rt_gap_runs [MaxPasses * MaxGaps];
+  int rt_padding_model [MaxPasses];
+  int rt_padding_seen [MaxPasses];
+  int rt_padding_runs [MaxPasses];
+  int rt_zero_run [MaxPasses];
+  int rt_zero_first [MaxPasses];
+  int floored_soft = 0;
+  int floored_soft_one = 0;
+  int floored_soft_beside = 0;
+  int floored_rt = 0;
+  int floored_rt_one = 0;
+  int floored_rt_beside = 0;
+
+  function automatic int find_gap(int track, int line);
+    for (int g = 0; g < gap_count[track]; g++)
+      if (line >= gap_first[track * MaxGaps + g] && line <= gap_last[track * MaxGaps + g]) return g;
+    return -1;
+  endfunction
+
+  function automatic int gap_length(int track, int g);
+    return gap_first[track * MaxGaps + g] < 0 ? 0 : gap_last[track * MaxGaps + g] - gap_first[track * MaxGaps + g] + 1;
+  endfunction
+
+  // The erasures after reset (lines -2 and -1) belong to the gap ahead of the first sample, and those of the stop
+  // at the end of a case to the last gap, which runs on past the case.
+  function automatic void add_gap(int track, int first, int last);
+    int g;
+    g = gap_count[track];
+    if (g >= MaxGaps) begin
+      fail($sformatf("track %0d has more than %0d dropouts", track, MaxGaps));
+      return;
+    end
+    gap_first[track * MaxGaps + g] = first;
+    gap_last[track * MaxGaps + g] = last;
+    gap_model[track * MaxGaps + g] = 0;
+    gap_seen[track * MaxGaps + g] = 0;
+    gap_runs[track * MaxGaps + g] = 0;
+    gap_count[track]++;
+  endfunction
+
+  function automatic void load_gaps();
+    int line;
+    int first;
+    int g;
+    logic [35:0] entry;
+    for (int t = 0; t < 4; t++) begin
+      gap_count[t] = 0;
+      if (sample_mem[0][32 + t]) add_gap(t, -3, -1);
+      line = 0;
+      while (line < sample_lines) begin
+        if (sample_mem[line][32 + t]) begin
+          line++;
+          continue;
+        end
+        first = line == 0 ? -3 : line;
+        while (line < sample_lines && !sample_mem[line][32 + t]) line++;
+        add_gap(t, first, line < sample_lines ? line - 1 : sample_lines + 2 * GapLimit);
+      end
+      for (int i = 0; i < soft_lines[t]; i++) begin
+        entry = soft_mem[t * MaxLines + i];
+        if (!soft_erasure(entry)) continue;
+        g = find_gap(t, soft_line(entry));
+        if (g < 0) fail($sformatf("soft%0d.hex: erasure %0d (line %0d) lies in no dropout", t, i, soft_line(entry)));
+        else gap_model[t * MaxGaps + g]++;
+      end
+    end
+  endfunction
+
+  function automatic void load_kinds();
+    int t;
+    int g;
+    logic [35:0] word;
+    foreach (kind_mem[i]) kind_mem[i] = 36'h8_0000_0000;
+    for (int p = 0; p < pass_count; p++) begin
+      $readmemh(case_file($sformatf("kind%0d.hex", p)), kind_mem, p * MaxCount);
+      t = pass_track[p];
+      rt_padding_model[p] = 0;
+      rt_padding_seen[p] = 0;
+      rt_padding_runs[p] = 0;
+      rt_zero_run[p] = 0;
+      for (int i = 0; i < MaxGaps; i++) begin
+        rt_gap_model[p * MaxGaps + i] = 0;
+        rt_gap_seen[p * MaxGaps + i] = 0;
+        rt_gap_runs[p * MaxGaps + i] = 0;
+      end
+      for (int k = 0; k < pass_n[p]; k++) begin
+        word = kind_mem[p * MaxCount + k];
+        if (word[35]) begin
+          fail($sformatf("kind%0d.hex holds %0d words, N is %0d", p, k, pass_n[p]));
+          break;
+        end
+        if (int'(word[1:0]) == KindPadding) rt_padding_model[p]++;
+        if (int'(word[1:0]) != KindErasure) continue;
+        g = find_gap(t, int'(signed'(word[31:8])));
+        if (g < 0) fail($sformatf("kind%0d.hex: erasure %0d (line %0d) lies in no dropout", p, k,
+                                  int'(signed'(word[31:8]))));
+        else rt_gap_model[p * MaxGaps + g]++;
+      end
+    end
+  endfunction
+
   task automatic load_case(string name);
     int count;
     case_name = name;
@@ -499,6 +621,10 @@ module yachats_tr_tb;
       first_ready_pending[p] = 0;
       first_ready_taken[p] = -1;
     end
+    if (code_check) begin
+      load_gaps();
+      load_kinds();
+    end
     passes_void = 0;
     races_won = 0;
     short_pending = 0;
@@ -710,6 +836,48 @@ module yachats_tr_tb;
     return lost_first >= 0 && due >= lost_first && (lost_last < 0 || due <= lost_last);
   endfunction
 
+  // A run of 000000 codes in a track's stream ends at its next other code. Counted from the ports alone, it must
+  // lie within one dropout and hold all of that dropout's erasures.
+  function automatic void close_zero_run(int track);
+    int g;
+    if (zero_run[track] == 0) return;
+    g = find_gap(track, zero_first[track]);
+    if (g < 0 || find_gap(track, zero_last[track]) != g) begin
+      fail($sformatf("track %0d: %0d codes 000000 at the soft port for lines %0d to %0d do not lie within one dropout",
+                     track, zero_run[track], zero_first[track], zero_last[track]));
+    end else begin
+      gap_seen[track * MaxGaps + g] += zero_run[track];
+      gap_runs[track * MaxGaps + g]++;
+    end
+    zero_run[track] = 0;
+  endfunction
+
+  function automatic void code_soft(int track, int position, logic [5:0] data, logic [35:0] entry);
+    int line;
+    bit beside;
+    line = int'(cycle - session_base) - (position == 0 ? LatencyFirst : LatencySecond);
+    if (data == 0) begin
+      if (!soft_erasure(entry))
+        soft_fail(track, $sformatf("detected output %0d (line %0d) reads 000000, the code of an erasure",
+                                   soft_next[track], soft_line(entry)));
+      if (zero_run[track] == 0) zero_first[track] = line;
+      zero_last[track] = line;
+      zero_run[track]++;
+    end else begin
+      close_zero_run(track);
+    end
+    if (soft_erasure(entry) || !entry[6]) return;
+    floored_soft++;
+    if (data[4:0] != 5'd1)
+      soft_fail(track, $sformatf("detected output %0d (line %0d) of reliability 0 reads %h", soft_next[track],
+                                 soft_line(entry), data));
+    if (!data[5]) floored_soft_one++;
+    beside = soft_next[track] > 0 && soft_erasure(soft_mem[track * MaxLines + soft_next[track] - 1]);
+    if (soft_next[track] + 1 < soft_lines[track] && soft_erasure(soft_mem[track * MaxLines + soft_next[track] + 1]))
+      beside = 1;
+    if (beside) floored_soft_beside++;
+  endfunction
+
   // Each output is matched with the model's next one, whose line fixes the dclk edge and the pair
   // position at which it must leave. An erasure must leave exactly where its detected symbol would have.
   function automatic void take_soft(int track, int position, logic [5:0] data);
@@ -760,6 +928,7 @@ module yachats_tr_tb;
     if (data != entry[5:0])
       soft_fail(track, $sformatf("%s %0d (line %0d) is %h, model %h", soft_kind(entry), soft_next[track],
                                  soft_line(entry), data, entry[5:0]));
+    if (code_check) code_soft(track, position, data, entry);
     if (soft_erasure(entry)) begin
       erasures_seen[track]++;
     end else begin
@@ -812,6 +981,55 @@ module yachats_tr_tb;
     return -1;
   endfunction
 
+  // A run of 000000 codes in a pass's outputs must hold all the erasures that the model gives the pass for each
+  // dropout it meets, and all of the pass's padding, and nothing else.
+  function automatic void close_rt_run(int c, int stop);
+    int g;
+    int last_gap;
+    int kind;
+    bit padded;
+    if (rt_zero_run[c] == 0) return;
+    last_gap = -1;
+    padded = 0;
+    for (int k = rt_zero_first[c]; k < stop; k++) begin
+      kind = int'(kind_mem[c * MaxCount + k][1:0]);
+      if (kind == KindPadding) begin
+        rt_padding_seen[c]++;
+        padded = 1;
+      end else if (kind == KindErasure) begin
+        g = find_gap(pass_track[c], int'(signed'(kind_mem[c * MaxCount + k][31:8])));
+        if (g < 0) continue;
+        rt_gap_seen[c * MaxGaps + g]++;
+        if (g != last_gap) rt_gap_runs[c * MaxGaps + g]++;
+        last_gap = g;
+      end
+    end
+    if (padded) rt_padding_runs[c]++;
+    rt_zero_run[c] = 0;
+  endfunction
+
+  function automatic void code_rt(int c, int k, logic [5:0] data);
+    int kind;
+    kind = int'(kind_mem[c * MaxCount + k][1:0]);
+    if (data == 0) begin
+      if (kind != KindErasure && kind != KindPadding)
+        rt_fail($sformatf("pass %0d (track %0d) output %0d reads 000000, a detected output in the model", c,
+                          pass_track[c], k));
+      if (rt_zero_run[c] == 0) rt_zero_first[c] = k;
+      rt_zero_run[c]++;
+    end else begin
+      close_rt_run(c, k);
+    end
+    if (kind != KindFloored) return;
+    floored_rt++;
+    if (data[4:0] != 5'd1)
+      rt_fail($sformatf("pass %0d output %0d of reliability 0 reads %h", c, k, data));
+    if (!data[5]) floored_rt_one++;
+    if ((k > 0 && int'(kind_mem[c * MaxCount + k - 1][1:0]) >= KindErasure) ||
+        (k + 1 < pass_n[c] && int'(kind_mem[c * MaxCount + k + 1][1:0]) >= KindErasure))
+      floored_rt_beside++;
+  endfunction
+
   function automatic void check_rt();
     int c;
     int k;
@@ -845,6 +1063,7 @@ module yachats_tr_tb;
         rt_fail($sformatf("pass %0d (track %0d) output %0d is %h, model %h", c, pass_track[c], k, got[half],
                           expected));
       end
+      if (code_check) code_rt(c, k, got[half]);
       if (align_mem[c * MaxCount + k] < 2) begin
         pass_compared[c]++;
         compared_total[align_session]++;
@@ -859,6 +1078,7 @@ module yachats_tr_tb;
     last_out[c] = cycle;
     if (rt_received[c] >= pass_n[c]) begin
       done[c] = 1;
+      if (code_check && pass_checked[c]) close_rt_run(c, pass_n[c]);
       if (pass_flags[c][0]) short_pending = 1;
       // the pause must have held the outputs back, or no erasure met the empty FIFO
       if (pass_pause[c] && rt_gap[c] < PauseCycles / 2)
@@ -1257,6 +1477,13 @@ module yachats_tr_tb;
     drst_n = 0;
     rrst_n = 0;
     junk_samples = 1;
+
+    // clear counts of an earlier session
+    srst_edges = 0;
+    drst_edges = 0;
+    rrst_edges = 0;
+    lost_counted = 0;
+    foreach (received_count[t]) received_count[t] = 0;
     wait_cycles(12);
     checks_on = 1;
     wait_cycles(8);
@@ -2769,17 +2996,104 @@ module yachats_tr_tb;
     note($sformatf("passes of the third session: %0d of %0d outputs aligned", aligned_total[2], compared_total[2]));
   endtask
 
+  // Dropouts of 1, 2, 64 and 65 cycles and passes over them, at a noise where detected outputs of reliability 0
+  // come often. Each dropout's erasures are counted as runs of 000000 codes at the soft port and in each pass's
+  // outputs, and compared with the model's. A detected output must never read 000000, and those of reliability 0
+  // must read x00001 on both outputs. The session closes the run erasures, after a power-on of its own, and
+  // runs alone as erasure_code.
+  task automatic run_erasure_code();
+    int lengths [4];
+    int counted;
+    int g;
+    int length;
+    int erasures;
+    int seen;
+    string name;
+    start_passes();
+    wait_passes();
+    finish_session();
+    drive_on = 0;
+
+    for (int i = 0; i < 4; i++) lengths[i] = 0;
+    for (int t = 0; t < 4; t++) begin
+      close_zero_run(t);
+      counted = 0;
+      erasures = 0;
+      seen = 0;
+      for (g = 0; g < gap_count[t]; g++) begin
+        length = gap_length(t, g);
+        erasures += gap_model[t * MaxGaps + g];
+        seen += gap_seen[t * MaxGaps + g];
+        if (gap_seen[t * MaxGaps + g] != gap_model[t * MaxGaps + g] || gap_runs[t * MaxGaps + g] > 1)
+          fail($sformatf("track %0d: the dropout of %0d cycles from line %0d gave %0d erasures at the soft port in %0d runs of 000000, the model %0d",
+                         t, length, gap_first[t * MaxGaps + g], gap_seen[t * MaxGaps + g], gap_runs[t * MaxGaps + g],
+                         gap_model[t * MaxGaps + g]));
+        if (gap_model[t * MaxGaps + g] == 0) continue;
+        counted++;
+        case (length)
+          1: lengths[0]++;
+          2: lengths[1]++;
+          64: lengths[2]++;
+          65: lengths[3]++;
+          default: ;
+        endcase
+      end
+      note($sformatf("track %0d: %0d dropouts with erasures counted at the soft port, %0d erasures, the model %0d", t,
+                     counted, seen, erasures));
+    end
+    note($sformatf("dropouts counted at the soft port by length: 1 cycle %0d, 2 cycles %0d, 64 cycles %0d, 65 cycles %0d",
+                   lengths[0], lengths[1], lengths[2], lengths[3]));
+    foreach (lengths[i]) if (lengths[i] == 0) fail("a dropout length of 1, 2, 64 or 65 cycles was not counted");
+
+    for (int p = 0; p < pass_count; p++) begin
+      counted = 0;
+      erasures = 0;
+      for (g = 0; g < gap_count[pass_track[p]]; g++) begin
+        if (rt_gap_model[p * MaxGaps + g] == 0 && rt_gap_seen[p * MaxGaps + g] == 0) continue;
+        if (rt_gap_seen[p * MaxGaps + g] != rt_gap_model[p * MaxGaps + g] || rt_gap_runs[p * MaxGaps + g] != 1)
+          fail($sformatf("pass %0d: the dropout of %0d cycles from line %0d gave %0d erasures in %0d runs of 000000, the model %0d",
+                         p, gap_length(pass_track[p], g), gap_first[pass_track[p] * MaxGaps + g],
+                         rt_gap_seen[p * MaxGaps + g], rt_gap_runs[p * MaxGaps + g], rt_gap_model[p * MaxGaps + g]));
+        counted++;
+        erasures += rt_gap_seen[p * MaxGaps + g];
+      end
+      if (rt_padding_seen[p] != rt_padding_model[p] || rt_padding_runs[p] > 1)
+        fail($sformatf("pass %0d: %0d padding outputs read 000000 in %0d runs, the model has %0d", p,
+                       rt_padding_seen[p], rt_padding_runs[p], rt_padding_model[p]));
+      name = pass_priors[p] ? "with priors" : "without priors";
+      note($sformatf("pass %0d (track %0d, %s): %0d dropouts counted, %0d erasures and %0d padding outputs", p,
+                     pass_track[p], name, counted, erasures, rt_padding_seen[p]));
+      if (counted == 0) fail($sformatf("pass %0d met no dropout", p));
+    end
+    erasures = 0;
+    for (int p = 0; p < pass_count; p++) erasures += rt_padding_model[p];
+    if (erasures == 0) fail("no pass ended on padding");
+
+    note($sformatf("detected outputs of reliability 0 at the soft port: %0d, %0d of them bit 1, %0d beside an erasure",
+                   floored_soft, floored_soft_one, floored_soft_beside));
+    note($sformatf("detected outputs of reliability 0 on rt_data: %0d, %0d of them bit 1, %0d beside an erasure or padding",
+                   floored_rt, floored_rt_one, floored_rt_beside));
+    $display("FIGURE floored_soft_outputs %0d", floored_soft);
+    $display("FIGURE floored_rt_outputs %0d", floored_rt);
+    if (floored_soft_one == 0) fail("no detected bit 1 of reliability 0 reached the soft port");
+    if (floored_rt_one == 0) fail("no detected bit 1 of reliability 0 reached rt_data");
+    if (floored_soft_beside == 0) fail("no detected output of reliability 0 came beside an erasure at the soft port");
+    if (floored_rt_beside == 0) fail("no detected output of reliability 0 came beside an erasure on rt_data");
+  endtask
+
   // run selection and watchdog
   initial begin
     string first_case;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    code_check = test == "erasure_code";
     note({"run ", test});
     case (test)
       "workload", "reset_sclk", "reset_ring": first_case = "workload";
       "speed_fast", "speed_slow", "segments": first_case = test;
       "reset_dclk", "retime", "early_end": first_case = "retime";
       "retime_dropouts": first_case = "retime_dropouts";
+      "erasure_code": first_case = "erasure_code";
       default: first_case = "";
     endcase
     power_on(first_case);
@@ -2796,8 +3110,16 @@ module yachats_tr_tb;
         run_registers();
         run_scan_capture();
       end
-      "erasures": run_erasures();
+      "erasures": begin
+        run_erasures();
+
+        // erasure code session
+        code_check = 1;
+        power_on("erasure_code");
+        run_erasure_code();
+      end
       "retime_dropouts": run_retime_dropouts();
+      "erasure_code": run_erasure_code();
       default: fail({"unknown test ", test});
     endcase
     if (drive_on && !soft_ignore) finish_session();
