diff --git a/scripts/checks.mk b/scripts/checks.mk
index 86f422b..1de27a9 100644
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -178,7 +178,9 @@ check-scan-coverage: check-scan
 	if [ $$status -eq 0 ]; then echo "check-scan-coverage PASS"; else echo "check-scan-coverage FAIL"; exit 1; fi
 
 # Spare cells of each level's saved stage: the plan's groups, every kind in each, fixed, and the
-# largest distance from a logic cell to a spare of each kind
+# largest distance from a logic cell to a spare of each kind. The spares that a metal-only change
+# has connected are reported by group and kind. They still count as spares for the limits, since
+# the limits hold the groups as placed, and the distance to the spares left is reported beside.
 CHECK_SPARE_GROUPS_track_channel = 15
 CHECK_SPARE_GROUPS_yachats_tr = 34
 CHECK_SPARE_DISTANCE_track_channel = 200
@@ -210,9 +212,8 @@ check-flat-timing:
 	    test -s $$file || { echo "$$file: missing, sign-off has not run on this layout"; status=1; }; \
 	done; \
 	if [ $$status -ne 0 ]; then echo "check-flat-timing FAIL"; exit 1; fi; \
-	for level in track_channel yachats_tr; do \
-	    echo "$$level: $$(ls -l --time-style=+%F.%R $(SIGNOFF_OUT)/$${level}_r2/layout/final.v | awk '{print $$7, $$6}')"; \
-	done; \
+	$(foreach level,track_channel yachats_tr,\
+	    echo "$(level): $$(ls -l --time-style=+%F.%R $(call signoff_netlist,$(level)) | awk '{print $$7, $$6}')"; ) \
 	$(foreach mode,func shift,$(foreach role,$(VIEW_ROLES),\
 	    CORNERS=$(role) CORNER_ROLE=$(role) MODE=$(mode) SDC=constraints/yachats_tr/$(mode).sdc CLOCK_TREES=1 \
 	    $(call check_flat_signoff,$(role)) $(CHECK_PNR_RUN) scripts/flat_timing.tcl \
diff --git a/scripts/gate_check.mk b/scripts/gate_check.mk
index b94bfbb..e5962b0 100644
--- a/scripts/gate_check.mk
+++ b/scripts/gate_check.mk
@@ -26,7 +26,8 @@ $(GATE_TOP_OUT)/%.log: check-force
 	echo "EXIT $$?" >> $@
 
 # A run passes when the bench passes, every gate of the list reported, edges passed and stopped,
-# and no edge error or register mismatch was found.
+# and no edge error or register mismatch was found. The last column counts the compares of soft-code
+# registers that differed from release 1.2 only as release 2.1 allows.
 gate_top_verdict = awk -v run=$(1) ' \
     /^BENCH PASS$$/ { pass = 1 } \
     /^BENCH FAIL/ { fail = 1 } \
@@ -35,10 +36,12 @@ gate_top_verdict = awk -v run=$(1) ' \
     /^LOCKSTEP / { lockstep = 1; for (field = 2; field < NF; field += 2) value[$$field] = $$(field + 1) } \
     END { cycles = value["sclk"] + value["dclk"] + value["rclk"] + value["tclk"]; \
         ok = pass && !fail && code == 0 && lockstep && seen == value["gates"] && seen > 0 && passed > 0 \
-            && stopped > 0 && errors == 0 && value["registers"] > 0 && cycles > 0 && value["mismatches"] == 0; \
-        printf "%-16s %-7s %-5s %5d %9d %9d %6d %5d+%-3d %6d/%d/%d/%d %10s\n", run, ok ? "pass" : "FAIL", \
+            && stopped > 0 && errors == 0 && value["registers"] > 0 && cycles > 0 && value["mismatches"] == 0 \
+            && value["soft"] > 0; \
+        printf "%-16s %-7s %-5s %5d %9d %9d %6d %5d+%-3d %6d/%d/%d/%d %10s %9s\n", run, ok ? "pass" : "FAIL", \
             pass && !fail ? "pass" : "FAIL", seen, passed, stopped, errors, value["registers"], value["outputs"], \
-            value["sclk"], value["dclk"], value["rclk"], value["tclk"], lockstep ? value["mismatches"] : "none"; \
+            value["sclk"], value["dclk"], value["rclk"], value["tclk"], lockstep ? value["mismatches"] : "none", \
+            lockstep ? value["narrowed"] + 0 : "none"; \
         if (code != 0) print "    the simulator exited with " code; \
         if (seen != value["gates"]) printf "    %d gates reported, %d in the list\n", seen, value["gates"]; \
         exit !ok }' $(2)
@@ -56,8 +59,8 @@ check-gate-top: $(GATE_TOP_LISTER)
 	if [ $$status -ne 0 ]; then echo "check-gate-top FAIL"; exit 1; fi; \
 	$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -j $(GATE_TOP_JOBS) CHECK_THREADS=1 \
 	    GATE_TOP_RTL=$(GATE_TOP_RTL) GATE_TOP_OUT=$(GATE_TOP_OUT) $(GATE_TOP_LOGS) || status=1; \
-	printf "%-16s %-7s %-5s %5s %9s %9s %6s %9s %22s %10s\n" run verdict bench gates passed stopped errors \
-	    registers "cycles s/d/r/t" mismatches; \
+	printf "%-16s %-7s %-5s %5s %9s %9s %6s %9s %22s %10s %9s\n" run verdict bench gates passed stopped errors \
+	    registers "cycles s/d/r/t" mismatches narrowed; \
 	for run in $(GATE_RUNS); do \
 	    log=$(GATE_TOP_OUT)/$$run.log; \
 	    $(call gate_top_verdict,$$run,$$log) || { grep -v '^GATE_EDGES' $$log | grep -m 3 -iE '^error|BENCH FAIL' | cut -c1-200; status=1; }; \
@@ -65,6 +68,9 @@ check-gate-top: $(GATE_TOP_LISTER)
 	never=$$(awk '/^GATE_EDGES / { seen[$$2] = 1; stopped[$$2] += $$6 } \
 	    END { for (gate in seen) if (stopped[gate] == 0) print gate }' $(GATE_TOP_LOGS) | sort); \
 	echo "gates that stopped no edge in any run: $${never:-none}" | tr '\n' ' '; echo; \
+	awk '/^NARROWED / { count[$$2] += $$3 } END { for (name in count) printf "%s %d\n", name, count[name] }' \
+	    $(GATE_TOP_LOGS) | sort | awk '{ list = list sep $$1 " " $$2; sep = ", " } \
+	    END { print "soft-code compares narrowed, all runs: " (list == "" ? "none" : list) }'; \
 	echo "wall time $$(( $$(date +%s) - start )) s for $(words $(GATE_RUNS)) runs, $(GATE_TOP_JOBS) at a time"; \
 	if [ $$status -eq 0 ]; then echo "check-gate-top PASS"; else echo "check-gate-top FAIL"; exit 1; fi
 
@@ -118,6 +124,21 @@ TOKEN = re.compile(r"""
 TYPES = {"logic", "wire", "reg", "bit", "int", "integer", "byte", "shortint", "longint", "var", "signed", "unsigned"}
 SKIP_BLOCKS = {"always_comb", "always_latch", "always", "initial", "final"}
 
+# Registers and outputs of the top that carry soft codes, with their number of 6-bit fields, each
+# {~decision, reliability[4:0]} from bit 0 up. Release 2.1 sends a detected output of reliability 0
+# with reliability 1, so these are compared with that one difference allowed (GATE_TOP_COMPARE_SOFT).
+# The partitions' own soft-output registers are left to check-gate.
+SOFT_CODES = {
+    "u_retiming.u_engine.pair_low_q": 1,
+    "u_retiming.u_engine.rt_word": 2,
+    "u_handoff.pair_data": 4,
+    "u_handoff.rt_held": 2,
+    "u_handoff.soft_data": 8,
+    "u_handoff.rt_data": 2,
+    "soft_data": 8,
+    "rt_data": 2,
+}
+
 
 class Failure(Exception):
     pass
@@ -662,7 +683,10 @@ def main(arguments):
     write_lines(os.path.join(out, "gates.txt"), current.gates)
     write_lines(os.path.join(out, "release_registers.txt"), release.registers)
     write_lines(os.path.join(out, "gate_top_compare.svh"),
-                ["`GATE_TOP_COMPARE(%s)" % name for name in current.registers + outputs])
+                ["`GATE_TOP_COMPARE_SOFT(%s, %d)" % (name, SOFT_CODES[name]) if name in SOFT_CODES
+                 else "`GATE_TOP_COMPARE(%s)" % name for name in current.registers + outputs])
+    write_lines(os.path.join(out, "gate_top_soft_widths.svh"),
+                ["`GATE_TOP_SOFT_WIDTH(%s, %d)" % (name, fields) for name, fields in SOFT_CODES.items()])
     connections = ["    .%s(`GATE_TOP_DUT.%s)" % (name, name) if direction == "input" else "    .%s()" % name
                    for direction, name in ports]
     write_lines(os.path.join(out, "gate_top_shadow.svh"),
@@ -672,6 +696,7 @@ def main(arguments):
         "localparam int Registers = %d;" % len(current.registers),
         "localparam int Outputs = %d;" % len(outputs),
         "localparam int Gates = %d;" % len(current.gates),
+        "localparam int SoftCodes = %d;" % len(SOFT_CODES),
         "localparam string Partitions[%d] = '{%s};" % (len(current.partitions),
                                                         ", ".join('"%s."' % name for name in current.partitions))])
 
@@ -679,6 +704,8 @@ def main(arguments):
     missing_current = [name for name in release.registers if name not in current.registers]
     missing_outputs = [name for direction, name in current.modules[top].ports
                        if direction == "output" and name not in outputs]
+    missing_soft = [name for name in SOFT_CODES
+                    if name not in current.registers + outputs or name not in release.registers + outputs]
     print("%d registers and %d outputs of the top's own modules, %d clock gates, %d partitions left out" %
           (len(current.registers), len(outputs), len(current.gates), len(current.partitions)))
     for name in missing_release:
@@ -687,7 +714,11 @@ def main(arguments):
         print("missing in the design: " + name)
     for name in missing_outputs:
         print("output missing in release 1.2: " + name)
-    return 1 if missing_release or missing_current or missing_outputs else 0
+    print("%d of them hold soft codes, by 6-bit fields: %s" % (len(SOFT_CODES) - len(missing_soft),
+                                                             ", ".join("%s %d" % item for item in SOFT_CODES.items())))
+    for name in missing_soft:
+        print("soft-code register not found in both designs: " + name)
+    return 1 if missing_release or missing_current or missing_outputs or missing_soft else 0
 
 
 if __name__ == "__main__":
diff --git a/scripts/gate_check_top.sv b/scripts/gate_check_top.sv
index dcb862f..43b8d98 100644
--- a/scripts/gate_check_top.sv
+++ b/scripts/gate_check_top.sv
@@ -132,6 +132,23 @@ endmodule
   if (`GATE_TOP_DUT.name !== shadow.name) \
     mismatch(`"name`", $sformatf("%h", `GATE_TOP_DUT.name), $sformatf("%h", shadow.name));
 
+// Release 2.1 sends a detected output of reliability 0 as reliability 1, where release 1.2 sends 0.
+// A register of soft codes may therefore differ from release 1.2 in bit 0 of a 6-bit field whose
+// bits 4:1 are 0 in both, with 1 in the design and 0 in release 1.2, and in nothing else.
+`define GATE_TOP_COMPARE_SOFT(name, fields) \
+  if (`GATE_TOP_DUT.name !== shadow.name) begin \
+    if (soft_code_step(`GATE_TOP_DUT.name, shadow.name, fields)) \
+      narrowed[`"name`"]++; \
+    else \
+      mismatch(`"name`", $sformatf("%h", `GATE_TOP_DUT.name), $sformatf("%h", shadow.name)); \
+  end
+
+`define GATE_TOP_SOFT_WIDTH(name, fields) \
+  narrowed[`"name`"] = 0; \
+  if ($bits(`GATE_TOP_DUT.name) != 6 * fields || $bits(shadow.name) != 6 * fields || 6 * fields > SoftWidth) \
+    mismatch(`"name`", $sformatf("%0d bits", $bits(`GATE_TOP_DUT.name)), \
+             $sformatf("%0d bits, %0d soft-code fields listed", $bits(shadow.name), fields));
+
 module gate_top_lockstep;
   timeunit 1ns;
   timeprecision 1ps;
@@ -143,12 +160,35 @@ module gate_top_lockstep;
   longint rclk_cycles = 0;
   longint tclk_cycles = 0;
   longint mismatches = 0;
+  longint narrowed[string];
 
   function automatic void mismatch(string name, string design_value, string release_value);
     mismatches++;
     gate_top_pkg::report($sformatf("%s is %s, release 1.2 has %s", name, design_value, release_value));
   endfunction
 
+  // True when two unequal soft-code registers differ only as release 2.1 allows. Any unknown bit in
+  // a differing place is a mismatch.
+  localparam int SoftWidth = 48;
+
+  function automatic bit soft_code_step(logic [SoftWidth-1:0] design_code,
+                                         logic [SoftWidth-1:0] release_code, int fields);
+    logic [5:0] ours;
+    logic [5:0] theirs;
+    if ((design_code >> (6 * fields)) !== (release_code >> (6 * fields))) return 0;
+    for (int field = 0; field < fields; field++) begin
+      ours = design_code[6 * field +: 6];
+      theirs = release_code[6 * field +: 6];
+      if (ours[5:1] !== theirs[5:1]) return 0;
+      if (ours[0] !== theirs[0] && !(ours[4:1] === 4'd0 && ours[0] === 1'b1 && theirs[0] === 1'b0)) return 0;
+    end
+    return 1;
+  endfunction
+
+  initial begin
+    `include "gate_top_soft_widths.svh"
+  end
+
   // dclk rises with sclk, so a time step is compared once
   realtime compared_at = -1.0;
 
@@ -181,9 +221,18 @@ module gate_top_lockstep;
     end
   end
 
-  final $display("LOCKSTEP registers %0d outputs %0d gates %0d sclk %0d dclk %0d rclk %0d tclk %0d mismatches %0d",
-                 gate_top_pkg::Registers, gate_top_pkg::Outputs, gate_top_pkg::Gates, sclk_cycles, dclk_cycles,
-                 rclk_cycles, tclk_cycles, mismatches);
+  longint narrowed_total;
+
+  final begin
+    narrowed_total = 0;
+    foreach (narrowed[name]) begin
+      narrowed_total += narrowed[name];
+      $display("NARROWED %s %0d", name, narrowed[name]);
+    end
+    $display("LOCKSTEP registers %0d outputs %0d gates %0d sclk %0d dclk %0d rclk %0d tclk %0d mismatches %0d soft %0d narrowed %0d",
+             gate_top_pkg::Registers, gate_top_pkg::Outputs, gate_top_pkg::Gates, sclk_cycles, dclk_cycles,
+             rclk_cycles, tclk_cycles, mismatches, gate_top_pkg::SoftCodes, narrowed_total);
+  end
 endmodule
 
 bind yachats_tr_tb gate_top_lockstep u_gate_top ();
diff --git a/scripts/spare_check.py b/scripts/spare_check.py
index a85c5e1..97e6873 100644
--- a/scripts/spare_check.py
+++ b/scripts/spare_check.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Spare cells of a placed level: count, mix, placement status and the largest distance to each kind."""
+"""Spare cells of a placed level: count, mix, placement status, use and the largest distance to each kind."""
 # Distances are taken along the axes, as a wire runs.
 
 import argparse
@@ -19,10 +19,14 @@ KINDS = {
     "flop": r"sg13g2_sdfrbpq_\d+",
 }
 TIES = r"sg13g2_tie(lo|hi)"
+# signal pins of the spare kinds, by direction
+OUTPUTS = {"X", "Y", "Q"}
+INPUTS = {"A", "B", "A0", "A1", "A2", "B1", "S", "D", "SCD", "SCE", "CLK", "RESET_B"}
 SPARE = re.compile(r"(u_spares\w*)[./]g_spare\\?\[(\d+)\\?\]")
 # filler, taps and antenna cells are not logic that a fix would serve
 NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna)|FILLER|TAP")
 COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
+CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
 
 
 class SpareError(Exception):
@@ -32,8 +36,10 @@ class SpareError(Exception):
 def read_components(path):
     units = None
     cells = []
+    nets = {}
     inside = False
     pending = ""
+    net = None
     try:
         lines = path.read_text().splitlines()
     except OSError as error:
@@ -45,6 +51,30 @@ def read_components(path):
             inside = True
         elif line.startswith("END COMPONENTS"):
             inside = False
+        elif line.startswith("NETS"):
+            net = ""
+        elif line.startswith("END NETS"):
+            if pending:
+                raise SpareError(f"{path}: unread net: {pending.strip()[:80]}")
+            net = None
+        elif net is not None:
+            # A net's pins come before its first option or its end, possibly over several lines. The
+            # routing that follows is skipped.
+            stripped = line.strip()
+            if stripped.startswith("- "):
+                if pending:
+                    raise SpareError(f"{path}: unread net: {pending.strip()[:80]}")
+                pending = stripped
+            elif pending:
+                pending += " " + stripped
+            else:
+                continue
+            head = re.split(r"\s\+\s|\s\+$|;", pending + " ", maxsplit=1)
+            if len(head) == 1:
+                continue
+            name = head[0].split()[1]
+            nets[name] = CONNECTION.findall(head[0])
+            pending = ""
         elif inside:
             pending += " " + line.strip()
             if not pending.rstrip().endswith(";"):
@@ -60,7 +90,9 @@ def read_components(path):
             cells.append((name, master, status, int(x), int(y)))
     if units is None or not cells:
         raise SpareError(f"{path}: no units or no placed components")
-    return units, cells
+    if not nets:
+        raise SpareError(f"{path}: no nets")
+    return units, cells, nets
 
 
 def main():
@@ -74,7 +106,7 @@ def main():
     args = parser.parse_args()
 
     try:
-        units, cells = read_components(args.def_file)
+        units, cells, nets = read_components(args.def_file)
     except SpareError as error:
         print(f"check-spares {args.level}: {error}")
         print(f"FAIL {args.level}")
@@ -82,12 +114,16 @@ def main():
 
     failures = []
     spares = {kind: [] for kind in KINDS}
+    masters = {}
+    spare_kinds = {}
+    spare_groups = {}
     groups = set()
     ties = 0
     served = 0
     loose = []
     logic = []
     for name, master, status, x, y in cells:
+        masters[name] = master
         spare = SPARE.search(name)
         if spare is None:
             if not NOT_LOGIC.search(master) and not NOT_LOGIC.search(name) and not master.startswith("RM_") \
@@ -105,11 +141,32 @@ def main():
             continue
         for kind, pattern in KINDS.items():
             if re.fullmatch(pattern, master):
-                spares[kind].append((x, y))
+                spares[kind].append((name, x, y))
+                spare_kinds[name] = kind
+                spare_groups[name] = name[:spare.end()].replace("\\", "")
                 break
         else:
             failures.append(f"{name}: {master} is no planned spare kind")
 
+    # A spare is used when an input is on a net that no tie cell drives, or when its output has a load.
+    spare_pins = {}
+    for net, connections in nets.items():
+        for instance, pin in connections:
+            if instance in spare_kinds:
+                spare_pins.setdefault(instance, []).append((pin, net))
+    used = set()
+    for name, pins in spare_pins.items():
+        for pin, net in pins:
+            others = [connection for connection in nets[net] if connection != (name, pin)]
+            if pin in OUTPUTS:
+                if others:
+                    used.add(name)
+            elif pin in INPUTS:
+                if not any(re.fullmatch(TIES, masters.get(instance, "")) for instance, _ in others):
+                    used.add(name)
+            else:
+                failures.append(f"{name}: pin {pin} of {masters[name]} is not read")
+
     count = sum(len(places) for places in spares.values())
     if count == 0:
         failures.append("no spare cells")
@@ -123,20 +180,36 @@ def main():
     if served:
         print(f"  {served} logic cells west of {args.served_west_of} um left out of the distances")
 
+    used_groups = {}
+    for name in used:
+        kinds = used_groups.setdefault(spare_groups[name], {})
+        kinds[spare_kinds[name]] = kinds.get(spare_kinds[name], 0) + 1
+    listed = "; ".join(f"{group}: " + ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kind in kinds)
+                       for group, kinds in sorted(used_groups.items()))
+    plural = "" if len(used_groups) == 1 else "s"
+    within = f" in {len(used_groups)} group{plural} ({listed})" if used else ""
+    print(f"{args.level}: {len(used)} spare cells used{within}, {count - len(used)} left")
+
+    # The distances are to every spare as placed, and to the spares left, which a later change can use.
     for kind, places in spares.items():
         if len(places) < len(groups):
             failures.append(f"{kind}: {len(places)} cells for {len(groups)} groups")
         if not places:
             continue
+        left = [(x, y) for name, x, y in places if name not in used]
         farthest = 0.0
+        farthest_left = 0.0
         for x, y in logic:
-            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in places)
-            farthest = max(farthest, nearest)
+            farthest = max(farthest, min(abs(x - sx) + abs(y - sy) for _, sx, sy in places))
+            if left:
+                farthest_left = max(farthest_left, min(abs(x - sx) + abs(y - sy) for sx, sy in left))
         distance = farthest / units
+        distance_left = farthest_left / units if left else float("inf")
         verdict = "ok" if distance <= args.max_distance else "FAIL"
         if verdict != "ok":
             failures.append(f"{kind}: a logic cell lies {distance:.0f} um from the nearest spare")
-        print(f"  {kind:10s} {len(places):4d} cells, largest distance {distance:6.1f} um {verdict}")
+        print(f"  {kind:10s} {len(places):4d} cells, {len(left):4d} left, largest distance {distance:6.1f} um {verdict}, "
+              f"to one left {distance_left:6.1f} um")
 
     for failure in failures:
         print(f"  {failure}")
