diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,3 +1,4 @@
+import argparse
 import os
 import sys
 
@@ -5,7 +6,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from nlf_model import (ADDR_CLEAR, ADDR_COMMIT, ADDR_ID, ADDR_LAMBDA, ADDR_RATE,  # noqa: E402
+from nlf_model import (ADDR_CLEAR, ADDR_COMMIT, ADDR_CONTROL, ADDR_ID, ADDR_LAMBDA, ADDR_RATE,  # noqa: E402
                        ADDR_STATUS, ADDR_WADDR, ADDR_WDATA, BLOCK_PERIOD, CANDIDATES, COMMIT_OPEN,
                        COMMIT_REFUSED, CORE_IN_RESET, CORE_RESET_SEEN, COPY_BUSY, LAUNCH_REFUSED,
                        PAIR_BUSY, PARAMS_VALID, SET_COMPLETE, TABLE_WRITE_REFUSED, TABLES_LOCKED,
@@ -22,6 +23,7 @@
 NOISE = 6000
 CLOSE_MARGIN = 128     # largest cost gap between the two best candidates in decisions
 SWAP_CYCLES = 9340     # ring traffic of the swap in core_reset, as the testbench runs it
+NEXT_BLOCK = BLOCK_PERIOD - 1000   # idle after a block, so that the next one, placed at a CONTROL change, keeps T
 
 
 def bits(*names):
@@ -42,6 +44,7 @@
         self.model = Nlf()
         self.lines = ["# " + HEADER]
         self.west = []
+        self.alternates = []
 
     def note(self, text):
         self.lines.append("")
@@ -85,20 +88,28 @@
         self.model.drain()
         self.lines.append("drain")
 
-    def reset(self, domain, length):
+    def reset(self, domain, length, early=False):
         if domain == "core":
             self.model.reset_core(length)
         elif domain == "ring":
-            self.model.reset_ring(length)
+            self.model.reset_ring(length, early)
         else:
             self.model.reset_both(length)
-        self.lines.append("reset %s %d" % (domain, length))
+        self.lines.append("reset %s %d%s" % (domain, length, " early" if early else ""))
 
-    def block(self, west, gap=None, now=False, dropped=False):
-        east = self.model.block(west, gap=gap, now=now)
+    def block(self, west, gap=None, now=False, dropped=False, edge=None):
+        east = self.model.block(west, gap=gap, now=now, edge=edge)
         if (east is None) != dropped:
             raise AssertionError("%s: block %d drop outcome" % (self.name, len(self.west)))
         option = " now" if now else (" gap %d" % gap if gap is not None else "")
+        if edge is not None:
+            option = " edge %d" % edge
+        # The other outcome of an either block goes after all others in east.hex.
+        if east is not None and west.off_tag is None:
+            option += " or ?"
+            self.alternates.append(east)
+        elif east is not None and west.off_tag:
+            option += " off"
         self.lines.append("block %d %s%s" % (len(self.west), "-" if east is None else east, option))
         self.west.append(west)
         return east
@@ -134,19 +145,27 @@
         self.wait(EPOCH_WAIT)
         self.status(need=bits(PARAMS_VALID, SET_COMPLETE))
 
-    def save(self):
+    def save(self, cases=CASES):
         east = self.model.finish()
-        folder = os.path.join(CASES, self.name)
+        other = [self.model.east_alt[index] for index in self.alternates]
+        lines = []
+        number = len(east)
+        for line in self.lines:
+            if line.endswith(" or ?"):
+                line = line[:-1] + str(number)
+                number += 1
+            lines.append(line)
+        folder = os.path.join(cases, self.name)
         os.makedirs(folder, exist_ok=True)
         with open(os.path.join(folder, "program.txt"), "w") as handle:
-            handle.write("\n".join(self.lines) + "\n")
+            handle.write("\n".join(lines) + "\n")
         with open(os.path.join(folder, "west.hex"), "w") as handle:
             handle.write("// " + HEADER + "\n")
             for block in self.west:
                 handle.writelines("%024X\n" % beat for beat in block.beats(self.rng))
         with open(os.path.join(folder, "east.hex"), "w") as handle:
             handle.write("// " + HEADER + "\n")
-            for beats in east:
+            for beats in east + other:
                 handle.writelines("%012X\n" % beat for beat in beats)
         return east
 
@@ -209,13 +228,15 @@
     return lam, rates
 
 
-def choose_tables(rng, totals, qps, trials=4000):
-    """Tables that spread the winning candidate over the blocks."""
+def choose_tables(rng, totals, qps, trials=4000, avoid=None):
+    """Tables that spread the winning candidate over the blocks, none of them picking avoid."""
     best = None
     for _ in range(trials):
         rates = rng.integers(0, 1 << 16, CANDIDATES)
         lam = rng.integers(0, 1 << 12, len(qps))
         winners = [decide(total, lam[i], rates)[0] for i, total in enumerate(totals)]
+        if avoid in winners:
+            continue
         score = len(set(winners))
         if best is None or score > best[0]:
             best = (score, rates, lam, winners)
@@ -660,6 +681,135 @@
     return case
 
 
+def off_blocks():
+    case = Case("off_blocks", 909)
+    rng = case.rng
+    set_a = weights(rng)
+    qps = [23, 34, 47]
+    row = blocks(rng, 192, 64, qps, [0, 1, 2])
+    flight = blocks(rng, 64, 64, [30], [3])[0]
+    last = blocks(rng, 64, 64, [38], [0])[0]
+    for block in [row[0], row[2], flight]:
+        block.off = True
+    lam, rates, _ = choose_tables(rng, dry_totals(row, set_a), qps, avoid=0)
+    lam_b, rates_b = tables(rng)
+
+    case.start()
+    case.note("CONTROL keeps bit 0 alone")
+    case.read(ADDR_CONTROL)
+    case.write(ADDR_CONTROL, 0xFFFFFFFF)
+    case.read(ADDR_CONTROL)
+    case.write(ADDR_CONTROL, 0xFFFFFFFE)
+    case.read(ADDR_CONTROL)
+    case.write(ADDR_CONTROL, 1)
+    case.read(ADDR_CONTROL)
+
+    case.note("off block with no parameters, commit, block without off, off block")
+    case.load(set_a.to_words(rng))
+    case.tables(lam, rates)
+    case.ringwait()
+    case.wait(SETTLE)
+    case.status(need=bits(SET_COMPLETE, PARAMS_VALID))
+    case.block(row[0])
+    case.write(ADDR_COMMIT, 1)
+    case.wait(EPOCH_WAIT)
+    case.status(need=bits(PARAMS_VALID))
+    case.block(row[1])
+    case.block(row[2])
+    case.drain()
+
+    case.note("core reset while an off block is in flight")
+    case.block(flight)
+    case.wait(3000)
+    case.reset("core", CORE_RESET_MIN)
+    case.note("CONTROL kept by the reset and written while the core still settles")
+    case.read(ADDR_CONTROL)
+    case.write(ADDR_CONTROL, 0)
+    case.read(ADDR_CONTROL)
+    case.write(ADDR_CONTROL, 1)
+    case.read(ADDR_CONTROL)
+    case.wait(SETTLE)
+    case.status(need=RESET_STATUS)
+    case.write(ADDR_CLEAR, 1 << CORE_RESET_SEEN)
+
+    case.note("reload; the first block after the reset has no off and is filtered")
+    case.load(set_a.to_words(rng))
+    case.tables(lam_b, rates_b)
+    case.ringwait()
+    case.wait(SETTLE)
+    case.status(need=RELOAD_STATUS)
+    case.write(ADDR_COMMIT, 1)
+    case.wait(EPOCH_WAIT)
+    case.status(need=bits(PARAMS_VALID))
+    case.block(last, now=True)
+    case.drain()
+
+    visible(case)
+    assert [r.block.off_tag for r in results(case)] == [True, False, True, True, False]
+    assert [r.forced for r in results(case)] == [True, False, False, False, False]
+    return case
+
+
+def off_window():
+    case = Case("off_window", 1010)
+    rng = case.rng
+    set_a = weights(rng)
+    qps = [25, 32, 40, 51]
+    row = blocks(rng, 192, 64, qps[:3], [1, 0, 3]) + blocks(rng, 64, 64, qps[3:], [2])
+    for block in row:
+        block.off = True
+    lam, rates, _ = choose_tables(rng, dry_totals(row, set_a), qps, avoid=0)
+
+    case.start()
+    case.read(ADDR_CONTROL)
+    case.preload(set_a, lam, rates)
+
+    case.note("set, sob beat at the third clk edge: off")
+    case.write(ADDR_CONTROL, 1, queued=True)
+    case.block(row[0], edge=3)
+    case.read(ADDR_CONTROL)
+    case.wait(NEXT_BLOCK)
+
+    case.note("clear, sob beat at the second clk edge: either")
+    case.write(ADDR_CONTROL, 0, queued=True)
+    case.block(row[1], edge=2)
+    case.read(ADDR_CONTROL)
+    case.write(ADDR_CONTROL, 1)
+    case.wait(NEXT_BLOCK)
+
+    case.note("set well before, clear, sob beat at the first clk edge: still off")
+    case.write(ADDR_CONTROL, 0, queued=True)
+    case.block(row[2], edge=1)
+    case.read(ADDR_CONTROL)
+    case.wait(NEXT_BLOCK)
+
+    case.note("staging writes, then a ring reset while the last off block computes; sob beat at the third clk edge: not off")
+    for part in range(15):
+        case.write(ADDR_WDATA + part, int(rng.integers(0, 1 << 32)), queued=True)
+    case.reset("ring", RING_RESET_MIN, early=True)
+    case.block(row[3], edge=3)
+    case.wait(EPOCH_WAIT)
+    case.read(ADDR_CONTROL)
+    case.read(ADDR_WDATA + 3)
+    case.status(need=bits(PARAMS_VALID, LAUNCH_REFUSED))
+    case.drain()
+
+    visible(case)
+    assert [r.block.off_tag for r in results(case)] == [True, None, True, False]
+    return case
+
+
+def results(case):
+    return sorted(case.model.results, key=lambda r: r.block.east_index)
+
+
+def visible(case):
+    """Every filtered block's decision is other than 0, so off changes what it sends."""
+    for result in results(case):
+        if not result.forced and not result.block.cut:
+            assert result.decided != 0, "%s: east %d picks candidate 0 anyway" % (case.name, result.block.east_index)
+
+
 def summary(case, east):
     results = sorted(case.model.results, key=lambda r: r.block.east_index)
     picks = [r.candidate for r in results]
@@ -669,9 +819,15 @@
     cycles = "%.0fk-%.0fk" % (case.model.time.lo[-1] / 1000, case.model.time.hi[-1] / 1000)
     print("%-11s west %2d  east %2d  cycles %s  candidates %s  forced %d  saturated %s  clipped %s"
           % (case.name, len(case.west), len(east), cycles, picks, forced, saturated, clipped))
+    if any(r.block.off_tag is not False for r in results):
+        marks = ["either" if r.block.off_tag is None else int(r.block.off_tag) for r in results]
+        print("%-11s off %s  decided %s" % ("", marks, [r.decided for r in results]))
 
 
 def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", default=CASES, help="folder that receives one folder a case")
+    args = parser.parse_args()
     built = [workload(), edges()]
     for extreme in (0, 1):
         case, changed = commits(extreme)
@@ -680,8 +836,9 @@
     else:
         raise AssertionError("no junk lambda changes block 2 of commits")
     built += [case, core_reset(), ring_reset(), reset_min(), handshake(), decisions()]
+    built += [off_blocks(), off_window()]
     for case in built:
-        summary(case, case.save())
+        summary(case, case.save(args.cases))
 
 
 if __name__ == "__main__":
diff -ru a/model/nlf_model.py b/model/nlf_model.py
--- a/model/nlf_model.py
+++ b/model/nlf_model.py
@@ -1,3 +1,5 @@
+import copy
+
 import numpy as np
 
 # CONSTANTS
@@ -12,6 +14,7 @@
 ADDR_STATUS = 0x0001
 ADDR_CLEAR = 0x0002
 ADDR_COMMIT = 0x0003
+ADDR_CONTROL = 0x0004
 ADDR_WADDR = 0x0010
 ADDR_WDATA = 0x0020
 ADDR_LAMBDA = 0x0100
@@ -267,12 +270,13 @@
 
 
 class WestBlock:
-    def __init__(self, recon, source, qp, slice_type, row0, row_last, ctu0, rows):
+    def __init__(self, recon, source, qp, slice_type, row0, row_last, ctu0, rows, off=False):
         self.recon = np.asarray(recon, np.int64)
         self.source = np.asarray(source, np.int64)
         self.qp, self.slice = qp, slice_type
         self.row0, self.row_last, self.ctu0 = bool(row0), bool(row_last), bool(ctu0)
         self.rows = rows  # field value, 0 means 64 rows
+        self.off = bool(off)
 
     @property
     def picture_rows(self):
@@ -280,7 +284,7 @@
 
     def beats(self, rng=None):
         header = (self.qp | self.slice << 6 | 1 << 8 | self.row0 << 9 | self.row_last << 10
-                  | self.ctu0 << 11 | self.rows << 12)
+                  | self.ctu0 << 11 | self.rows << 12 | self.off << 15)
         recon = self.recon.reshape(1024, 4)
         source = self.source.reshape(1024, 4)
         words = []
@@ -301,7 +305,7 @@
 
     def clone(self):
         return WestBlock(self.recon, self.source, self.qp, self.slice, self.row0,
-                         self.row_last, self.ctu0, self.rows)
+                         self.row_last, self.ctu0, self.rows, self.off)
 
     @classmethod
     def from_beats(cls, beats):
@@ -310,7 +314,16 @@
         top = beats[0] >> 80
         return cls(samples[:, :4].reshape(64, 64), samples[:, 4:].reshape(64, 64),
                    top & 63, (top >> 6) & 3, (top >> 9) & 1, (top >> 10) & 1,
-                   (top >> 11) & 1, (top >> 12) & 7)
+                   (top >> 11) & 1, (top >> 12) & 7, (top >> 15) & 1)
+
+
+def switched_off(result):
+    """The same block sent with off: candidate 0 and forced clear."""
+    off = copy.copy(result)
+    off.candidate = 0
+    off.output = result.candidates[0]
+    off.forced = False
+    return off
 
 
 def east_beats(result):
@@ -432,6 +445,7 @@
         self.blocks = []
         self.results = []
         self.east = {}
+        self.east_alt = {}         # the other outcome of a block that may see either off_enable
         self.east_count = 0
         self.chain_id = None
         self.chain_position = 0
@@ -449,6 +463,10 @@
         self.record_low = None     # words written, if a ring reset clears the record
         self.record_high = None    # words written, if it keeps it
         self.ring_ready = None
+        self.ring_delay = 0        # release of a ring reset that returned at its first edge
+        self.off_enable = None
+        self.off_events = []       # (point, value) of every CONTROL write and ring reset
+        self.event_end = None      # timeline end when a command returned at its CONTROL change
 
         self.core_ready = None
         self.active = None
@@ -560,13 +578,18 @@
             raise Uncertain("ring access before a ring reset")
         if follows_ring_reset and queued:
             return "dropped", 0, 0
-        if self.time.elapsed(self.ring_ready, point)[0] < RING_DROP_MAX:
+        if self.time.elapsed(self.ring_ready, point)[0] < RING_DROP_MAX + self.ring_delay:
             raise Uncertain("ring access inside the drop window after a ring reset")
-        if self.core_ready is not None and self.time.elapsed(self.core_ready, point)[0] < CORE_SETTLE:
+        # CONTROL lives in the node alone, so a core reset never holds it up.
+        settling = self.core_ready is not None and self.time.elapsed(self.core_ready, point)[0] < CORE_SETTLE
+        if settling and address != ADDR_CONTROL:
             raise Uncertain("ring access while the core reset settles")
 
         if write:
-            return self._write(address, data & 0xFFFFFFFF, point), 0, 0
+            outcome = self._write(address, data & 0xFFFFFFFF, point)
+            if address == ADDR_CONTROL and queued:
+                self.event_end = self.time.now
+            return outcome, 0, 0
         value, mask = self._read(address, point)
         return "taken", value, mask
 
@@ -578,6 +601,8 @@
         elif address == ADDR_COMMIT:
             if data & 1:
                 return self._commit(point)
+        elif address == ADDR_CONTROL:
+            self._off_change(point, bool(data & 1))
         elif address == ADDR_WADDR:
             self.waddr = data & 63
         elif ADDR_WDATA <= address < ADDR_WDATA + 16:
@@ -671,6 +696,10 @@
             value = (self.lam[address - ADDR_LAMBDA] if address < ADDR_RATE
                      else self.rates[address - ADDR_RATE])
             return (0, 0) if value is None else (value, 0xFFFFFFFF)
+        if address == ADDR_CONTROL:
+            if self.off_enable is None:
+                return 0, 0xFFFFFFFE
+            return int(self.off_enable), 0xFFFFFFFF
         if address in (ADDR_CLEAR, ADDR_COMMIT):
             return 0, 0
         return 0, 0xFFFFFFFF
@@ -706,11 +735,18 @@
         self.last_command = "wait"
 
     # WEST STREAM
-    def block(self, west, gap=None, now=False):
-        """Send one block; returns its east index, or None if the design drops it."""
+    def block(self, west, gap=None, now=False, edge=None):
+        """Send one block; returns its east index, or None if the design drops it.
+
+        With edge K the sob beat is taken at the K-th clk edge after the
+        CONTROL change that the previous command ended on.
+        """
         live = [b for b in self.blocks if not b.cut]
         previous = live[-1] if live else None
-        if now:
+        if edge is not None:
+            assert edge >= 1 and self.event_end == self.time.now, "edge needs a CONTROL change just before"
+            point = self.time.advance(edge - 1, edge)
+        elif now:
             point = self.time.advance(1, 1)
         else:
             period = BLOCK_PERIOD if gap is None else gap
@@ -741,6 +777,7 @@
         finished = self.framer.push(west)
         if finished is None:
             return None
+        west.off_tag = west.off and self._off_enable_at(start, edge)
         if previous is not None and not previous.row_last and previous.next_start is None:
             previous.next_start = start
         west.start = start
@@ -765,9 +802,39 @@
         result = filter_block(padded, block.source, block.picture_rows, block.qp, block.slice,
                               block.weights, lam, rates)
         result.block = block
+        result.decided = result.candidate
+        sent_off = switched_off(result) if block.weights is not None else result
+        if block.off_tag is None:
+            self.east_alt[block.east_index] = east_beats(sent_off)
+        elif block.off_tag:
+            result = sent_off
         self.results.append(result)
         self.east[block.east_index] = east_beats(result)
 
+    # OFF WINDOW
+    def _off_change(self, point, value):
+        self.off_events.append((point, value))
+        self.off_enable = value
+
+    def _off_enable_at(self, start, edge=None):
+        """off_enable as the tag of a block starting at start sees it, None if either.
+
+        A sob beat taken at the first clk edge after a change sees the old
+        value, one taken at the third or later the new, one at the second
+        either.
+        """
+        value = None
+        for index, (point, new) in enumerate(self.off_events):
+            if edge is not None and index == len(self.off_events) - 1:
+                low = high = edge - 0.5     # the change lies edge - 1 to edge cycles before
+            else:
+                low, high = self.time.elapsed(point, start)
+            if low > 2:
+                value = new
+            elif high > 1 and value != new:
+                value = None
+        return value
+
     def drain(self):
         low = high = 0.0
         for block in self.blocks:
@@ -807,13 +874,24 @@
             self.sticky[CORE_RESET_SEEN] = True if ring_seen else None
         self.last_command = "reset core"
 
-    def reset_ring(self, cycles):
+    def reset_ring(self, cycles, early=False):
+        if early:
+            # The command returns at the first ring edge of the reset and the
+            # release follows while later commands run.
+            point = self.time.advance(0.5 * RING_CYCLE, 2 * RING_CYCLE)
+            self._clear_node(point)
+            self.ring_delay = (cycles + 1) * RING_CYCLE
+            self.event_end = self.time.now
+            self.last_command = "reset ring early"
+            return
         point = self.time.advance(cycles * RING_CYCLE, (cycles + 1) * RING_CYCLE)
         self._clear_node(point)
         self.last_command = "reset ring"
 
     def _clear_node(self, point):
         self.ring_ready = (point[1], point[1])
+        self.ring_delay = 0
+        self._off_change(point, False)
         self.waddr = 0
         self.wdata = [0] * 16
         for bit in self.sticky:
@@ -825,8 +903,9 @@
     def reset_both(self, nanoseconds):
         clk = -(-nanoseconds // CLK_NS)
         ring = -(-nanoseconds // RING_NS) * RING_CYCLE
+        start = self.time.now
         self.reset_core(max(clk, ring))
-        self._clear_node(self.time.now)
+        self._clear_node((start[0], self.time.now[1]))
         self.sticky[CORE_RESET_SEEN] = None
         self.last_command = "reset both"
 
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -174,6 +174,134 @@
         self.assertEqual(model.ring(False, nlf.ADDR_WADDR)[1], 5)
 
 
+# Head 0 at scale 16 lifts every sample by 100, so a source 100 above the
+# reconstruction makes candidate 1 the only one without distortion.
+LIFT = zero_weights(bh=[100, -100], mh=[1, 1], scale=[[16, 0, 0, 0], [0, 0, 0, 0]])
+
+
+def lifted_block(off):
+    recon = np.random.default_rng(5).integers(200, 800, (64, 64))
+    return nlf.WestBlock(recon, recon + 100, 30, 0, 1, 1, 1, 0, off)
+
+
+def started(params=True):
+    model = nlf.Nlf()
+    model.reset_both(100)
+    model.wait(400)
+    if params:
+        model.active, model.params_valid, model.active_trusted = LIFT, True, True
+        model.copies[0] = ([0] * 64, [0] * nlf.CANDIDATES)
+    return model
+
+
+def east_fields(beats):
+    """Candidate, forced and the leftmost sample of each beat of the first row."""
+    first = beats[0]
+    return first >> 40 & 15, first >> 46 & 1, [beat & 1023 for beat in beats[:16]]
+
+
+def first_row(samples):
+    return [int(sample) for sample in samples[0, ::4]]
+
+
+class Control(unittest.TestCase):
+    def test_register(self):
+        model = started()
+        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (0, 0xFFFFFFFF))
+        model.ring(True, nlf.ADDR_CONTROL, 0xFFFFFFFF)
+        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (1, 0xFFFFFFFF))
+        model.ring(True, nlf.ADDR_CONTROL, 0xFFFFFFFE)
+        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (0, 0xFFFFFFFF))
+
+    def test_resets(self):
+        model = started()
+        model.ring(True, nlf.ADDR_CONTROL, 1)
+        model.reset_core(136)
+        model.wait(400)
+        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (1, 0xFFFFFFFF))
+        model.reset_ring(4)
+        model.wait(400)
+        self.assertEqual(model.ring(False, nlf.ADDR_CONTROL)[1:], (0, 0xFFFFFFFF))
+
+    def test_unknown_before_ring_reset(self):
+        model = nlf.Nlf()
+        self.assertEqual(model._read(nlf.ADDR_CONTROL, model.time.now), (0, 0xFFFFFFFE))
+
+    def test_sob_bit(self):
+        beats = lifted_block(True).beats(np.random.default_rng(2))
+        self.assertEqual(beats[0] >> 95, 1)
+        self.assertEqual(beats[0] >> 80 & 0x7FFF, lifted_block(False).beats()[0] >> 80)
+        self.assertTrue(nlf.WestBlock.from_beats(beats).off)
+        self.assertFalse(nlf.WestBlock.from_beats(lifted_block(False).beats()).off)
+
+
+class Off(unittest.TestCase):
+    def send(self, model, off=True, **options):
+        west = lifted_block(off)
+        model.block(west, **options)
+        return west, model.finish()[-1]
+
+    def test_filtered(self):
+        west, east = self.send(started(), off=False)
+        self.assertEqual(east_fields(east), (1, 0, first_row(west.recon + 100)))
+
+    def test_needs_off_enable(self):
+        plain = self.send(started(), off=False)[1]
+        west, east = self.send(started())
+        self.assertIs(west.off_tag, False)
+        self.assertEqual(east, plain)
+
+    def test_candidate_zero_not_forced(self):
+        model = started()
+        model.ring(True, nlf.ADDR_CONTROL, 1)
+        model.wait(400)
+        west, east = self.send(model)
+        self.assertIs(west.off_tag, True)
+        self.assertEqual(east_fields(east), (0, 0, first_row(west.recon)))
+
+    def test_forced_stays_forced(self):
+        model = started(params=False)
+        model.params_valid = False
+        model.ring(True, nlf.ADDR_CONTROL, 1)
+        model.wait(400)
+        west, east = self.send(model)
+        self.assertIs(west.off_tag, True)
+        self.assertEqual(east_fields(east)[:2], (0, 1))
+
+    def test_window_edges(self):
+        for edge, seen in ((1, False), (2, None), (3, True), (9, True)):
+            model = started()
+            model.ring(True, nlf.ADDR_CONTROL, 1, queued=True)
+            west, east = self.send(model, edge=edge)
+            self.assertIs(west.off_tag, seen, edge)
+            if seen is None:
+                self.assertEqual(east_fields(east)[:2], (1, 0))
+                self.assertEqual(east_fields(model.east_alt[west.east_index])[:2], (0, 0))
+
+    def test_window_from_timeline(self):
+        model = started()
+        model.ring(True, nlf.ADDR_CONTROL, 1, queued=True)
+        self.assertIsNone(self.send(model, now=True)[0].off_tag)
+        model = started()
+        model.ring(True, nlf.ADDR_CONTROL, 1, queued=True)
+        model.wait(3)
+        self.assertIs(self.send(model, now=True)[0].off_tag, True)
+
+    def test_ring_reset_window(self):
+        for edge, seen in ((1, True), (2, None), (3, False)):
+            model = started()
+            model.ring(True, nlf.ADDR_CONTROL, 1)
+            model.wait(400)
+            model.reset_ring(4, early=True)
+            self.assertIs(self.send(model, edge=edge)[0].off_tag, seen, edge)
+
+    def test_edge_needs_change(self):
+        model = started()
+        model.ring(True, nlf.ADDR_CONTROL, 1)
+        with self.assertRaises(AssertionError):
+            model.block(lifted_block(True), edge=3)
+
+
 class Beats(unittest.TestCase):
     def test_round_trip(self):
         rng = np.random.default_rng(3)
