--- a/model/ncm_model.py
+++ b/model/ncm_model.py
@@ -27,7 +27,7 @@
 BEAMS = 8
 COUNT_MAX = 31
 
-ID_VALUE = 0x4E434D01
+ID_VALUE = 0x4E434D02
 CONTROL_RESET = 0x00000004
 
 ADDR_ID = 0x000
@@ -41,6 +41,10 @@
 ADDR_LAST_CAPTURE = 0x020
 ADDR_CELL_LIST = 0x400
 
+# CORE_RESET and the bits that read 0 are known at every STATUS read
+STATUS_REPORT_STALL = 0x8
+STATUS_KNOWN = 0xFFFFFFF1
+
 # Bins 0 to 11 are SSS RB 4 to 15, bins 12 to 31 are DMRS RB 0 to 19
 SSS_RECIP = [16384] + [5461] * 10 + [21845]
 DMRS_RECIP = [3641] * 4 + [5461] * 12 + [3641] * 4
@@ -637,6 +641,11 @@
 QUEUE_RECORDS_LOW = 32
 QUEUE_RECORDS_HIGH = 34
 
+# The filter, the accumulator and the scheduler's result slots hold four
+# of the 32 to 34 period ends, so the filter may wait for queue room from
+# the 29th record on
+QUEUE_RECORDS_HOLD = QUEUE_RECORDS_LOW - 4
+
 
 class Ambiguous(Exception):
     """An expected output would depend on cycle timing."""
@@ -720,6 +729,9 @@
         self.seq = 0
         self.open = None
         self.inflight = []
+        self.report_stall = 0
+        self.stall_time = self.now
+        self.holds = []
 
     # ------------------------------------------------------------------
     # Timing tracker
@@ -778,6 +790,11 @@
         elif address == ADDR_STATUS:
             if data & 1:
                 self.core_reset_flag = 0
+            if data & STATUS_REPORT_STALL:
+                if background:
+                    self._clear_stall(self.now, self.now + REGISTER_CYCLES)
+                else:
+                    self._clear_stall(self.now - REGISTER_CYCLES, self.now)
         elif address == ADDR_DONE:
             self.captures_done = 0
         elif address == ADDR_DROPPED:
@@ -826,7 +843,11 @@
             return self.threshold, MASK32
         if address == ADDR_STATUS:
             busy_known = not self.inflight and self.open is None
-            return self.core_reset_flag, 7 if busy_known else 1
+            stall = self._stall_read()
+            known = STATUS_KNOWN | (0x6 if busy_known else 0)
+            if stall is not None:
+                known |= STATUS_REPORT_STALL
+            return self.core_reset_flag | (STATUS_REPORT_STALL if stall else 0), known
         quiet = 0xFFFF if self._quiet() else 0
         if address == ADDR_DONE:
             return self.captures_done, quiet
@@ -853,6 +874,56 @@
         return not self.inflight and self.open is None
 
     # ------------------------------------------------------------------
+    # Report stall flag
+    # ------------------------------------------------------------------
+
+    # Each hold of the filter at its record write is kept as
+    # [earliest start, latest start, earliest end, latest end]
+    def _held(self, first, last):
+        """1 when the filter is certainly held at some time in (first, last],
+        0 when it certainly is not, None otherwise."""
+        state = 0
+        for begin_low, begin_high, end_low, end_high in self.holds:
+            certain = max(begin_high, first + 1)
+            possible = max(begin_low, first + 1)
+            if certain <= last and certain < end_low:
+                return 1
+            if possible <= last and possible < end_high:
+                state = None
+        return state
+
+    def _settle_stall(self, time):
+        if time <= self.stall_time:
+            return
+        held = self._held(self.stall_time, time)
+        if held == 1:
+            self.report_stall = 1
+        elif held is None and self.report_stall != 1:
+            self.report_stall = None
+        self.stall_time = time
+        self.holds = [hold for hold in self.holds if hold[3] > time]
+
+    def _clear_stall(self, first, last):
+        """A write of 1 to REPORT_STALL that lands in (first, last]."""
+        self._settle_stall(last)
+        if self._held(last - 1, last) == 1:
+            self.report_stall = 1
+        elif self._held(first, last) == 0:
+            self.report_stall = 0
+        else:
+            self.report_stall = None
+
+    def _stall_read(self):
+        """REPORT_STALL as sampled in the access that ends now, None when not certain."""
+        first = self.now - REGISTER_CYCLES
+        self._settle_stall(first)
+        value = self.report_stall
+        if value != 1 and self._held(first, self.now) != 0:
+            value = None
+        self._settle_stall(self.now)
+        return value
+
+    # ------------------------------------------------------------------
     # Stream commands
     # ------------------------------------------------------------------
 
@@ -870,6 +941,9 @@
                 if capture.stalled and capture.resume is None:
                     capture.resume = self.now
             self.queue_records = 0
+            for hold in self.holds:
+                if hold[2] == INFINITE:
+                    hold[2:] = [self.now, self.now + MARGIN]
         if pattern == "0" and self.ready_pattern != "0":
             for capture in self.inflight:
                 if capture.records and capture.end[1] + MARGIN > self.now:
@@ -1002,8 +1076,10 @@
         capture.duration = processing_cycles(len(capture.cells))
         self._process(capture)
         self.inflight.append(capture)
+        before = self.queue_records
         self._stall_check(capture)
         self._schedule()
+        self._hold_check(capture, before)
 
     def _stall_check(self, capture):
         if self.ready_pattern != "0" or capture.records == 0:
@@ -1020,6 +1096,17 @@
             return
         raise Ambiguous("report queue fills near its capacity")
 
+    # The filter may wait from the capture that passes QUEUE_RECORDS_HOLD
+    # records on, and certainly waits in one that stalls, before the time
+    # its passes would have ended
+    def _hold_check(self, capture, before):
+        after = self.queue_records
+        if before <= QUEUE_RECORDS_HOLD < after:
+            self.holds.append([capture.start[0] - MARGIN, INFINITE, INFINITE, INFINITE])
+        if capture.stalled and self.holds:
+            self.holds[-1][1] = min(self.holds[-1][1],
+                                    capture.start[1] + capture.duration[1] + MARGIN)
+
     # ------------------------------------------------------------------
     # Cell set and processing
     # ------------------------------------------------------------------
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -453,6 +453,99 @@
 
 
 # ======================================================================
+# Report stall
+# ======================================================================
+
+STALL = model.STATUS_REPORT_STALL
+
+
+def held_filter(cells, captures):
+    """Period-ending captures of one carrier with rpt_ready held low."""
+    case = gen_cases.Case("probe", "probe")
+    channel = gen_cases.Channel(80)
+    present = gen_cases.spread_cells(random.Random(81), cells, 2, 3000, 20)
+    case.cell_list(4, present)
+    case.ready("0")
+    for beam in range(captures):
+        case.capture(channel, present, 4, beam, 2, 1)
+        case.idle(gen_cases.settle(cells))
+    return case.model
+
+
+def stall_bit(state):
+    value, known = state.read(model.ADDR_STATUS)
+    assert known & model.STATUS_KNOWN == model.STATUS_KNOWN
+    assert value & model.STATUS_KNOWN & ~1 == 0
+    return (value & STALL) >> 3 if known & STALL else None
+
+
+def test_report_stall_after_reset():
+    state = model.NcmModel()
+    assert state.read(model.ADDR_ID) == (0x4E434D02, model.MASK32)
+    assert state.read(model.ADDR_STATUS) == (1, model.MASK32)
+    state.write(model.ADDR_STATUS, model.MASK32 & ~STALL)
+    assert state.read(model.ADDR_STATUS) == (0, model.MASK32)
+
+
+def test_report_stall_needs_a_held_filter():
+    state = held_filter(14, 2)
+    assert state.queue_records == model.QUEUE_RECORDS_HOLD
+    assert stall_bit(state) == 0
+
+
+def test_report_stall_is_uncertain_near_the_room():
+    state = held_filter(16, 2)
+    assert not any(capture.stalled for capture in state.inflight)
+    assert stall_bit(state) is None
+    state.ready("1")
+    state.idle(3000)
+    assert stall_bit(state) is None
+    state.write(model.ADDR_STATUS, STALL)
+    assert stall_bit(state) == 0
+
+
+def test_report_stall_set_wins_over_the_clear():
+    state = held_filter(18, 2)
+    assert state.inflight[-1].stalled
+    assert stall_bit(state) == 1
+    state.write(model.ADDR_STATUS, STALL)
+    assert stall_bit(state) == 1
+
+    # a clear right after the release may meet the last held cycle
+    state.ready("1")
+    state.write(model.ADDR_STATUS, STALL)
+    assert stall_bit(state) is None
+    state.idle(3000)
+    state.write(model.ADDR_STATUS, STALL)
+    assert stall_bit(state) == 0
+
+
+def test_report_stall_holds_until_cleared():
+    state = held_filter(18, 2)
+    state.ready("1")
+    state.idle(3000)
+    state.drain()
+    for data in (0, model.MASK32 & ~STALL):
+        state.write(model.ADDR_STATUS, data)
+        assert stall_bit(state) == 1
+    state.write(model.ADDR_ID, model.MASK32)
+    assert stall_bit(state) == 1
+    state.ctrl_reset(4)
+    assert stall_bit(state) == 1
+    state.core_reset(8)
+    assert state.read(model.ADDR_STATUS) == (1, model.MASK32)
+
+
+def test_report_stall_core_reset_during_the_hold():
+    state = held_filter(18, 2)
+    assert stall_bit(state) == 1
+    state.core_reset(8)
+    assert stall_bit(state) == 0
+    state.ready("1")
+    assert state.read(model.ADDR_STATUS) == (1, model.MASK32)
+
+
+# ======================================================================
 # Cases
 # ======================================================================
 
@@ -563,6 +656,26 @@
     assert gen_cases.SSS_ALONE_CAPTURES * edge_rssi <= top
 
 
+def test_report_stall_is_exercised(cases):
+    lines = [line for line in cases["report_stall"].text().splitlines()
+             if not line.startswith(("#", "re ", "rpt ", "rssi "))]
+    status = f"{model.ADDR_STATUS:x}"
+    reads = [line.split() for line in lines if line.startswith(f"rd {status} ")]
+    assert all(int(mask, 16) | 0x6 == model.MASK32 for _, _, _, mask in reads)
+    assert {int(value, 16) & STALL for _, _, value, _ in reads} == {0, STALL}
+
+    def after(command):
+        return [lines[number + 1] for number, line in enumerate(lines) if line == command]
+
+    clear = f"wr {status} {STALL:x}"
+    assert f"rd {status} {STALL:x} fffffff9" in after(clear)
+    assert f"rd {status} 0 ffffffff" in after(clear)
+    assert after("ctrlreset 4") == [f"rd {status} {STALL:x} ffffffff"]
+    assert after("corereset 8") == [f"rd {status} 1 ffffffff"]
+    held = [number for number, line in enumerate(lines) if line == "ready 0"]
+    assert len(held) == 3
+
+
 def test_case_budget(cases):
     assert sum(case.summary.captures for case in cases.values()) <= 320
     assert sum(len(case.text()) for case in cases.values()) < 5_000_000
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1051,9 +1051,106 @@
     return case
 
 
+# ======================================================================
+# Report stall
+# ======================================================================
+
+# Two period-ending captures of 18 cells give 36 records with rpt_ready
+# low, so the second one stalls with the filter held
+STALL_CELLS = 18
+
+
+def case_report_stall():
+    case = Case("report_stall", "STATUS.REPORT_STALL, its clear and both resets")
+    rng = random.Random(1313)
+    channel = Channel(13313)
+    cells = spread_cells(rng, STALL_CELLS, 2, 3000, 20)
+    settle_cycles = settle(len(cells))
+    carrier = 4
+    stall = model.STATUS_REPORT_STALL
+    others = model.MASK32 & ~stall
+    idle_mask = model.MASK32
+    busy_mask = model.MASK32 & ~0x6
+
+    def hold(beams):
+        case.ready("0")
+        for beam in beams:
+            case.capture(channel, cells, carrier, beam, 2, 1)
+            case.idle(settle_cycles)
+
+    def release():
+        case.ready("1")
+        case.idle(3000)
+        case.drain()
+
+    case.comment("reset values")
+    case.rd(model.ADDR_STATUS, 1, idle_mask)
+    case.rd(model.ADDR_ID, model.ID_VALUE)
+
+    case.comment("writes that leave the flag at 0")
+    case.wr(model.ADDR_STATUS, 0)
+    case.rd(model.ADDR_STATUS, 1, idle_mask)
+    case.wr(model.ADDR_STATUS, others)
+    case.rd(model.ADDR_STATUS, 0, idle_mask)
+
+    case.comment("filter held with rpt_ready low")
+    case.cell_list(carrier, cells)
+    hold((0, 1))
+    case.rd(model.ADDR_STATUS, stall, busy_mask)
+
+    # The filter is held in every cycle of the write, so the set meets
+    # the clear in the cycle that the write lands
+    case.comment("clear while the filter is held")
+    case.wr(model.ADDR_STATUS, stall)
+    case.rd(model.ADDR_STATUS, stall, busy_mask)
+
+    case.comment("hold released, the flag stays")
+    release()
+    case.rd(model.ADDR_STATUS, stall, idle_mask)
+
+    case.comment("writes of 0, of the other bits and to other registers")
+    case.wr(model.ADDR_STATUS, 0)
+    case.rd(model.ADDR_STATUS, stall, idle_mask)
+    case.wr(model.ADDR_STATUS, others)
+    case.wr(model.ADDR_ID, model.MASK32)
+    case.wr(0x024, model.MASK32)
+    case.rd(model.ADDR_STATUS, stall, idle_mask)
+
+    case.comment("control reset alone")
+    case.ctrlreset(4)
+    case.rd(model.ADDR_STATUS, stall, idle_mask)
+
+    case.comment("clear after the hold")
+    case.wr(model.ADDR_STATUS, stall)
+    case.rd(model.ADDR_STATUS, 0, idle_mask)
+
+    case.comment("held again, then a core reset during the hold")
+    hold((2, 3))
+    case.rd(model.ADDR_STATUS, stall, busy_mask)
+    case.corereset(8)
+    case.rd(model.ADDR_STATUS, 1, idle_mask)
+    case.rd(model.ADDR_ID, model.ID_VALUE)
+    case.ready("1")
+
+    case.comment("held again after the core reset")
+    case.cell_list(carrier, cells)
+    hold((0, 1))
+    case.rd(model.ADDR_STATUS, 1 | stall, busy_mask)
+    release()
+    case.wr(model.ADDR_STATUS, 1 | stall)
+    case.rd(model.ADDR_STATUS, 0, idle_mask)
+
+    case.comment("processing after the holds")
+    case.capture(channel, cells, carrier, 2, 2, 1)
+    case.drain()
+    case.loop_lengths()
+    case.rd(model.ADDR_STATUS, 0, idle_mask)
+    return case
+
+
 CASES = [case_workload, case_cancel, case_framing, case_backpressure, case_core_reset,
          case_ctrl_reset, case_cell_list, case_period, case_shift, case_registers,
-         case_full_list, case_saturation]
+         case_full_list, case_saturation, case_report_stall]
 
 
 def build_cases():
