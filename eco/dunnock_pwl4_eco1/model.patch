--- a/model/pwl_model.py
+++ b/model/pwl_model.py
@@ -31,6 +31,7 @@
 REGISTER_DROP_COUNT = 0x014
 REGISTER_STALE_COUNT = 0x018
 REGISTER_ERROR_COUNT = 0x01C
+REGISTER_NOT_CONVERGED_COUNT = 0x020
 REGISTER_START_SEGMENT = 0x040
 LANE_WINDOW_BASE = 0x10000
 LANE_WINDOW_SIZE = 0x4000
@@ -345,12 +346,14 @@
         self.send_starts = set()
         self.result = [None] * lanes  # (data, step, strobe, pending)
         self.last_error = [False] * lanes
+        self.last_not_converged = [False] * lanes
         self.east = None              # (data, lane, step, strobe)
         self.pointer = None
         self.overrun_count = 0
         self.drop_count = 0
         self.stale_count = 0
         self.error_count = 0
+        self.not_converged_count = 0
         self.stage = None
         self.step_active_until = None
 
@@ -366,6 +369,8 @@
             for lane in range(self.lanes):
                 if self.last_error[lane]:
                     value |= 1 << (8 + lane)
+                if self.last_not_converged[lane]:
+                    value |= 1 << (16 + lane)
             return value
         if offset == REGISTER_STEP_COUNT:
             return self.step_count & 0xFFFFFFFF
@@ -377,6 +382,8 @@
             return self.stale_count
         if offset == REGISTER_ERROR_COUNT:
             return self.error_count
+        if offset == REGISTER_NOT_CONVERGED_COUNT:
+            return self.not_converged_count
         lane = (offset - REGISTER_START_SEGMENT) >> 2
         if REGISTER_START_SEGMENT <= offset and lane < self.lanes:
             return self.start_segments[lane]
@@ -424,6 +431,7 @@
                 self.start_load = True
             if data & mask & 2:
                 self.overrun_count = self.drop_count = self.stale_count = self.error_count = 0
+                self.not_converged_count = 0
             return OKAY
         lane = (offset - REGISTER_START_SEGMENT) >> 2
         if offset >= REGISTER_START_SEGMENT and lane < self.lanes:
@@ -472,6 +480,10 @@
             self.last_error[lane] = error
             if error:
                 self.error_count = min(self.error_count + 1, 0xFFFF)
+            not_converged = bool(result.flags & FLAG_NOT_CONVERGED)
+            self.last_not_converged[lane] = not_converged
+            if not_converged:
+                self.not_converged_count = min(self.not_converged_count + 1, 0xFFFF)
 
     def _sequence(self, edge):
         """Load the east register from the pass in progress; returns the lane taken or None.
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,4 +1,4 @@
-"""Write the testbench vectors in tests/cases/ (three lanes) or tests/cases/lanesN/ from the reference model."""
+"""Write the testbench vectors of functional ECO 1 in tests/cases/eco1/lanesN/ from the reference model."""
 
 import os
 import random
@@ -522,7 +522,8 @@
     strobes = full_rate_steps(builder, steps, FIRST_STROBE, config_for=rotate)
     last = strobes[-1]
     for offset in (pm.REGISTER_STEP_COUNT, pm.REGISTER_DROP_COUNT, pm.REGISTER_STALE_COUNT,
-                   pm.REGISTER_OVERRUN_COUNT, pm.REGISTER_ERROR_COUNT):
+                   pm.REGISTER_OVERRUN_COUNT, pm.REGISTER_ERROR_COUNT, pm.REGISTER_NOT_CONVERGED_COUNT,
+                   pm.REGISTER_STATUS):
         builder.read(last + STEP + 40, offset, deadline=last + STEP + 400)
     case = builder.finish(last + STEP + 500)
     case.workload = True
@@ -1118,10 +1119,9 @@
     return builder.finish(edge + STEP + 200)
 
 
-def case_axi_errors():
-    builder = Builder("axi_errors", "table loads through the map and the error answers", 18)
-    builder.load_tables()
-    edge = 100
+def axi_error_answers(builder, edge):
+    """Table loads through the map and the error answers, one access after the other from edge.
+    Returns the edge after the last one is issued."""
     spare = (0, 0, 3 * 5)          # lane 0, macro M0, configuration 5 row 0
     other = (0, 0, 3 * 5 + 1)
     wide = (0, 0, 3 * 5 + 2)
@@ -1185,11 +1185,11 @@
     op(READ, segment_address - 8, response=pm.OKAY, flags=0)
 
     # unmapped addresses, read-only registers and lanes beyond LANES
-    for target in (0x020, 0x03C, 0x050, 0x0FFC, 0xFFFC):
+    for target in (0x024, 0x03C, 0x050, 0x0FFC, 0xFFFC):
         op(READ, target, response=pm.SLVERR)
         op(WRITE, target, 0xFFFFFFFF, response=pm.SLVERR)
     for target in (pm.REGISTER_ID, pm.REGISTER_STATUS, pm.REGISTER_STEP_COUNT, pm.REGISTER_DROP_COUNT,
-                   pm.REGISTER_ERROR_COUNT):
+                   pm.REGISTER_ERROR_COUNT, pm.REGISTER_NOT_CONVERGED_COUNT):
         op(WRITE, target, 0xFFFFFFFF, response=pm.SLVERR)
         op(READ, target, response=pm.OKAY)
     beyond = pm.LANE_WINDOW_BASE + LANES * pm.LANE_WINDOW_SIZE
@@ -1223,11 +1223,7 @@
         else:
             builder.read(edge, target, flags=flags, deadline=edge + 2000, response=response)
         edge += 2
-
-    # the tables still solve as loaded
-    edge += 2000
-    full_rate_steps(builder, 2, edge)
-    return builder.finish(edge + 2 * STEP + 200)
+    return edge
 
 
 def case_core_reset():
@@ -1604,6 +1600,161 @@
     return builder.finish(strobes[-1] + STEP + 200)
 
 
+# A register write whose handshake completes at aclk edge T acts at clk edge T + 6: the hand-over at
+# T + 2, then the register unit's decode, select and execute cycles. A counter changes two edges after
+# its event, so a clear that acts at edge M loses the events of edge M - 2 and keeps those of M - 1.
+# The model counts at the event edge, so it takes the clear at M - 1.
+REGISTER_WRITE_EDGES = 6
+COUNTER_DELAY = 2
+
+
+def clear_counters_at(builder, effect, deadline):
+    taken = effect - REGISTER_WRITE_EDGES
+    if taken % pm.ACLK_RATIO:
+        raise RuntimeError("a clear at edge %d would need a handshake off an aclk edge" % effect)
+    builder.write(taken, pm.REGISTER_CONTROL, 2, strobes=0x1, response=pm.OKAY, deadline=deadline,
+                  model_edge=effect - COUNTER_DELAY + 1, taken=taken)
+
+
+def not_converging(builder, lane, config, repeat=False):
+    """Voltages whose step ends NOT_CONVERGED. With repeat, the same voltages also fail to converge in
+    the next step from the segments this one leaves, as they do for a STALE lane."""
+    for attempt in range(400):
+        voltages = builder.choose(lane, config, 5, spread=8, attempts=40,
+                                  accept=lambda result: result.flags & pm.FLAG_NOT_CONVERGED)
+        result = builder.try_lane(lane, config, voltages)
+        if not result.flags & pm.FLAG_NOT_CONVERGED:
+            continue
+        if not repeat:
+            return voltages
+        again = pm.lane_step(builder.tables[lane], config, voltages, result.segments, True)
+        if again.flags & pm.FLAG_NOT_CONVERGED:
+            return voltages
+    raise RuntimeError("lane %d: no step that ends NOT_CONVERGED%s" % (lane, " twice" if repeat else ""))
+
+
+def converging(builder, lane, config):
+    return builder.choose(lane, config, builder.rng.choice([1, 2, 3, 4]), attempts=150,
+                          accept=lambda result: not result.flags & pm.FLAG_NOT_CONVERGED)
+
+
+def plan_step(builder, edge, plan, start_load=False):
+    """One step from a plan that maps a lane to 'nc' (NOT_CONVERGED), 'nc twice' (the same again from
+    these voltages in the next step), 'nc stale' (no beat, after 'nc twice'), 'error' (an infinite
+    voltage) or, where the lane is missing, a converging step."""
+    for lane in range(LANES):
+        kind = plan.get(lane, "ok")
+        if kind == "nc stale":
+            continue
+        if kind.startswith("nc"):
+            voltages = not_converging(builder, lane, 0, repeat=kind == "nc twice")
+        elif kind == "error":
+            voltages = builder.choose(lane, 0, 2)
+            voltages[lane % PORTS] = INFINITY
+        else:
+            voltages = converging(builder, lane, 0)
+        builder.beat(edge - 300 + 5 * lane, lane, 0, voltages)
+    results = builder.strobe(edge, start_load=start_load)
+    for lane, result in enumerate(results):
+        kind = plan.get(lane, "ok")
+        want = pm.FLAG_ERROR if kind == "error" else (pm.FLAG_NOT_CONVERGED if kind.startswith("nc") else 0)
+        if result.flags & (pm.FLAG_ERROR | pm.FLAG_NOT_CONVERGED) != want:
+            raise RuntimeError("step at edge %d, lane %d: flags %d where the plan has %s" % (edge, lane,
+                                                                                           result.flags, kind))
+    return edge
+
+
+def case_not_converged():
+    builder = Builder("not_converged", "the AXI error answers, then NOT_CONVERGED results on several lanes at one "
+                      "edge, with STALE, ERROR, drops, CLEAR_COUNTERS at an increment and a core reset in mid-count",
+                      23)
+    builder.load_tables()
+    last = LANES - 1
+
+    # The sign-off bench takes twelve runs at most, so the error answers of the release's axi_errors
+    # run come first here. They are answered one after the other by about edge 2,100.
+    edge = axi_error_answers(builder, 100)
+    every = {lane: "nc" for lane in range(LANES)}
+    count_reads = [pm.REGISTER_NOT_CONVERGED_COUNT, pm.REGISTER_STATUS, pm.REGISTER_STALE_COUNT,
+                   pm.REGISTER_ERROR_COUNT, pm.REGISTER_DROP_COUNT]
+
+    # step 0: every lane at one edge, and a read of the counter at the edge it changes, which may
+    # return either value
+    edge = plan_step(builder, edge + 2600, every, start_load=True)
+    builder.read(edge + RESULT_WRITE - 2, pm.REGISTER_NOT_CONVERGED_COUNT, flags=FLAG_NO_DATA, response=pm.OKAY,
+                 deadline=edge + RESULT_WRITE + 200)
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+
+    # step 1: lane 1 and the last lane, whose flags clear in step 2 on the last lane only
+    edge += STEP
+    plan_step(builder, edge, {1: "nc twice", last: "nc"})
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+
+    # step 2: lane 1 has no beat and fails again from its bank, lane 0 fails, lane 2 gives ERROR
+    edge += STEP
+    plan_step(builder, edge, {0: "nc", 1: "nc stale", 2: "error"})
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+
+    # steps 3 and 4: east waits from before the pass of step 3 until after the next result write, so
+    # lanes 1 and up drop their NOT_CONVERGED results, which were counted when they were written
+    edge += STEP
+    plan_step(builder, edge, every)
+    builder.ready(edge + 1145, False)
+    builder.ready(edge + STEP + RESULT_WRITE + 3, True)
+    edge += STEP
+    plan_step(builder, edge, {0: "nc", last: "nc"})
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+
+    # step 5: the clear acts at the edge of the increment, which is lost
+    edge += STEP
+    plan_step(builder, edge, every)
+    clear_counters_at(builder, edge + RESULT_WRITE + COUNTER_DELAY, edge + RESULT_WRITE + 100)
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+
+    # step 6, one edge later in the step grid: the clear acts one edge before the increment, which counts
+    edge += STEP + 1
+    plan_step(builder, edge, {0: "nc", 1: "nc", 2: "nc"})
+    clear_counters_at(builder, edge + RESULT_WRITE + COUNTER_DELAY - 1, edge + RESULT_WRITE + 100)
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+
+    # writes to the counter answer SLVERR and change nothing
+    builder.write(edge + 1320, pm.REGISTER_NOT_CONVERGED_COUNT, 0, response=pm.SLVERR, deadline=edge + 1500)
+    builder.write(edge + 1340, pm.REGISTER_NOT_CONVERGED_COUNT, 0xFFFFFFFF, strobes=0x3, response=pm.SLVERR,
+                  deadline=edge + 1500)
+    builder.write(edge + 1360, pm.REGISTER_STATUS, 0xFFFFFFFF, response=pm.SLVERR, deadline=edge + 1500)
+    quiet_reads(builder, edge + 1380, [pm.REGISTER_NOT_CONVERGED_COUNT, pm.REGISTER_STATUS], spacing=20,
+                deadline=300)
+
+    # step 7: a core reset whose register unit takes its reset at the edge where the increment would
+    # land, and reads in the first handshake after it
+    edge += STEP
+    plan_step(builder, edge, every)
+    length = 24
+    reset = edge + RESULT_WRITE + COUNTER_DELAY - 5
+    release = reset + length
+    first_handshake = core_reset_first_handshake([(reset, length)], reset)
+    builder.core_reset(reset, length)
+    builder.read(release, pm.REGISTER_NOT_CONVERGED_COUNT, flags=FLAG_OVERLAP, response=pm.OKAY,
+                 taken=first_handshake, deadline=release + 200)
+    builder.read(release + 2, pm.REGISTER_STATUS, response=pm.OKAY, deadline=release + 200)
+    quiet_reads(builder, release + 60, [pm.REGISTER_NOT_CONVERGED_COUNT, pm.REGISTER_STATUS,
+                                        pm.REGISTER_STEP_COUNT], spacing=20, deadline=300)
+
+    # steps 8 and 9: counting again from zero, with the start segments written again
+    builder.start_segments = [[port.base + WINDOW // 2 - 1 for port in builder.ports[lane]] for lane in range(LANES)]
+    for lane in range(LANES):
+        builder.write(release + 200 + 10 * lane, pm.REGISTER_START_SEGMENT + 4 * lane,
+                      builder.pack_segments(builder.start_segments[lane]), deadline=release + 500)
+    builder.segments = [list(segments) for segments in builder.start_segments]
+    edge = release + 800
+    plan_step(builder, edge, {0: "nc", 2: "nc"}, start_load=True)
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+    edge += STEP
+    plan_step(builder, edge, {last: "nc"})
+    quiet_reads(builder, edge + 1200, count_reads, spacing=20, deadline=400)
+    return builder.finish(edge + STEP + 400)
+
+
 def write_bad_case(factory, directory):
     """A copy of a run with three wrong expectations, on which the testbench must fail."""
     case = factory()
@@ -1622,17 +1773,17 @@
     path = os.path.join(directory, "axi.hex")
     lines = open(path).read().splitlines()
     for index, line in enumerate(lines[3:], 3):
-        kind, flags, response = int(line[-2:], 16), int(line[-4:-2], 16), int(line[12:14], 16)
+        kind, flags, response = int(line[-2:], 16), int(line[-4:-2], 16), int(line[20:22], 16)
         if kind == READ and not flags & (FLAG_LOAD | FLAG_NO_DATA) and response == pm.OKAY:
-            data = int(line[14:22], 16) ^ 1
-            lines[index] = line[:14] + "%08X" % data + line[22:]
+            data = int(line[22:30], 16) ^ 1
+            lines[index] = line[:22] + "%08X" % data + line[30:]
             break
     open(path, "w").write("\n".join(lines) + "\n")
 
 
 def case_folder(lanes):
-    """Vector folder of a lane count, under tests/cases: the release's three lanes at the top."""
-    return "" if lanes == 3 else "lanes%d" % lanes
+    """Vector folder of a lane count, under tests/cases."""
+    return os.path.join("eco1", "lanes%d" % lanes)
 
 
 def main(argv):
@@ -1651,7 +1802,7 @@
     for factory in CASES:
         case = factory()
         block, beats = write_case(case, os.path.join(root, case.name))
-        if case.name == "axi_errors":
+        if case.name == "not_converged":
             write_bad_case(factory, os.path.join(root, "bad_expectations"))
         counts = {}
         for beat in beats:
@@ -1679,8 +1830,8 @@
 
 
 CASES = [case_workload, case_backpressure, case_east_stall, case_overrun_stale, case_segment_limits,
-         case_error_steps, case_start_segments, case_axi_errors, case_core_reset, case_axi_reset,
-         case_east_reset, case_west_reset]
+         case_error_steps, case_start_segments, case_core_reset, case_axi_reset, case_east_reset, case_west_reset,
+         case_not_converged]
 
 if __name__ == "__main__":
     main(sys.argv)
