--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -273,6 +273,13 @@
                 actions[number]()
             self.re(word)
 
+    def words_capture(self, words, carrier, beam, shift, eop):
+        """A capture of given RE words in frame, cut short when fewer than 720."""
+        self._count(words, 0)
+        self.hdr(carrier, beam, shift, eop)
+        for word in words:
+            self.re(word)
+
     def partial_capture(self, channel, cells, carrier, beam, shift, eop, beats):
         """The header and the first beats of a capture, in frame."""
         words, clipped = channel.capture(cells, beam)
@@ -820,9 +827,233 @@
     return case
 
 
+# ======================================================================
+# Full-scale captures
+# ======================================================================
+
+FULL_WORD = model.re_word(*[model.FULL] * 4)
+ZERO_CAPTURE = [0] * 720
+
+
+def full_scale_words(pci, beam):
+    """Every RE at full scale, the kept REs in phase with the cell's references."""
+    level = model.FULL
+    sss = model.sss_bits(pci)
+    dmrs = model.dmrs_bits(pci, beam)
+    words = []
+    for symbol, sc in model.frame_positions():
+        if symbol == 2 and 56 <= sc <= 182:
+            value = level * (1 - 2 * sss[sc - 56])
+            words.append(model.re_word(value, value, value, value))
+        elif model.keep_flag(symbol, sc, pci % 4):
+            b0, b1 = dmrs[dmrs_position(symbol, sc)]
+            i_value = level * (1 - 2 * b0)
+            q_value = level * (1 - 2 * b1)
+            words.append(model.re_word(i_value, q_value, i_value, q_value))
+        else:
+            words.append(FULL_WORD)
+    return words
+
+
+def rssi_words(words):
+    """cap_rssi of a capture's 720 RE words."""
+    symbols = [[model.split_re(word) for word in words[240 * s:240 * s + 240]] for s in range(3)]
+    return model.capture_rssi([model.symbol_rssi(res) for res in symbols])
+
+
+def squares_to(power):
+    """Components, none above full scale, whose squares sum to power less at most 64."""
+    components = []
+    while power > 64:
+        value = min(model.FULL, math.isqrt(power))
+        components.append(value)
+        power -= value * value
+    return components
+
+
+def rssi_trimmed_words(pci, beam, cap_rssi):
+    """Full-scale symbol 1, then the first REs of symbol 2 up to exactly cap_rssi."""
+    words = full_scale_words(pci, beam)[:240]
+    first_symbol = model.symbol_rssi([model.split_re(word) for word in words])
+    target = 4 * cap_rssi - first_symbol
+    assert 0 < target <= first_symbol
+    components = squares_to(256 * target + 128)
+    components += [0] * (-len(components) % 4)
+    for first in range(0, len(components), 4):
+        words.append(model.re_word(*components[first:first + 4]))
+    words += [0] * (720 - len(words))
+    assert rssi_words(words) == cap_rssi
+    return words
+
+
+# cap_rssi of 1: one component of 32 at a position the capture does not keep
+def unit_rssi_words():
+    words = list(ZERO_CAPTURE)
+    words[1] = model.re_word(32, 0, 0, 0)
+    assert rssi_words(words) == 1
+    return words
+
+
+# RB 4 and 15 hold 4 and 3 SSS REs, so at full scale their estimates give
+# more e_sss than cap_rssi. RB 5 at 11,264 adds just enough S that capture
+# 121 saturates it, 8 captures sooner than the edges alone, with R still
+# below 2^32 - 1.
+SSS_EDGE_LEVELS = {4: model.FULL, 5: 11264, 15: model.FULL}
+SSS_ALONE_CAPTURES = 121
+
+
+def sss_edge_words(pci):
+    """SSS REs of RB 4, 5 and 15 in phase with the cell's SSS, every other RE 0."""
+    sss = model.sss_bits(pci)
+    words = []
+    for symbol, sc in model.frame_positions():
+        level = 0
+        if symbol == 2 and 56 <= sc <= 182:
+            level = SSS_EDGE_LEVELS.get(sc // 12, 0) * (1 - 2 * sss[sc - 56])
+        words.append(model.re_word(level, level, level, level))
+    return words
+
+
+def case_saturation():
+    case = Case("saturation", "Energy sums driven past 2^32 - 1, sticky bits and SAT")
+    channel = Channel(12012)
+    top = model.MASK32
+    carrier = 3
+    shift = 2
+    first = Cell(4 * 61 + shift, [2500], rank=0)
+    second = Cell(4 * 190 + shift, [1800], rank=1)
+    cells = [first, second]
+    case.cell_list(carrier, cells, first=12)
+    settle_cycles = settle(len(cells))
+
+    # Without cancellation the I+N sum takes the whole residual, so N grows
+    # as fast as the inputs allow
+    case.wr(model.ADDR_THRESHOLD, top)
+
+    def sums(entry, beam):
+        return case.model.energy.get((entry, beam))
+
+    def send(words, beam, eop):
+        case.words_capture(words, carrier, beam, shift, eop)
+
+    def full(beam, eop):
+        send(full_scale_words(first.pci, beam), beam, eop)
+
+    def last_records(count):
+        return case.model.records[-count:]
+
+    # Entry 13 correlates the same REs at about half the energy, so its S
+    # stays below 2^32 - 1
+    case.comment("S alone saturates, in the period-end update of capture 121")
+    edge = sss_edge_words(first.pci)
+    send(edge, 4, 0)
+    single = sums(12, 4)
+    for _ in range(SSS_ALONE_CAPTURES - 2):
+        send(edge, 4, 0)
+    state = sums(12, 4)
+    assert state.sat == 0 and state.count == 31
+    ending = model.accumulate(state, single.s, single.d, single.n, single.r)
+    assert ending.s == top and max(ending.d, ending.n, ending.r) < top
+    assert (ending.sss_sticky, ending.dmrs_sticky) == (1, 0)
+    send(edge, 4, 1)
+    records = {record["entry"]: record for record in last_records(2)}
+    assert (records[12]["sat"], records[12]["count"]) == (1, 31)
+    assert (records[13]["sat"], records[13]["count"]) == (0, 31)
+    case.idle(settle_cycles)
+    case.capture(channel, cells, carrier, 4, shift, 1)
+    assert [record["sat"] for record in last_records(2)] == [0, 0]
+    case.idle(settle_cycles)
+
+    case.comment("R alone saturates, in the period-end update")
+    full(6, 0)
+    assert sums(12, 6).sat == 0
+    full(6, 1)
+    assert [record["sat"] for record in last_records(2)] == [1, 1]
+    case.idle(settle_cycles)
+
+    # Only the SSS word's bit is set here, so it alone must hold SAT
+    case.comment("R alone saturates, then a capture adds 0 and ends the period")
+    full(7, 0)
+    full(7, 0)
+    state = sums(12, 7)
+    assert (state.sss_sticky, state.dmrs_sticky, state.r) == (1, 0, top)
+    send(ZERO_CAPTURE, 7, 1)
+    assert [record["sat"] for record in last_records(2)] == [1, 1]
+    case.idle(settle_cycles)
+
+    # Beam 1 goes on to 32 captures, so C stays at 31 in the last one
+    case.comment("every sum past 2^32 - 1 on beams 0 and 1, beam 0 ends on a saturating capture")
+    for number in range(31):
+        if number < 26:
+            full(0, int(number == 25))
+        if number == 24:
+            state = sums(12, 0)
+            assert (state.s, state.n, state.r) == (top, top, top) and state.d < top
+            assert (state.sss_sticky, state.dmrs_sticky) == (1, 0)
+        full(1, 0)
+    assert [record["sat"] for record in last_records(2)] == [1, 1]
+    state = sums(12, 1)
+    assert (state.s, state.d, state.n, state.r, state.count) == (top, top, top, top, 31)
+    assert (state.sss_sticky, state.dmrs_sticky) == (1, 1)
+
+    # Both words of entry 12 hold a set bit when the pending period end
+    # restarts the period, and neither may reach the new one
+    case.comment("beam 1 adds 0, then a pending period end closes the saturated period")
+    send(ZERO_CAPTURE, 1, 0)
+    assert sums(12, 1).sat == 1
+    case.idle(settle_cycles)
+    send(full_scale_words(first.pci, 1)[:600], 1, 1)
+    case.idle(settle_cycles)
+    case.capture(channel, cells, carrier, 1, shift, 0)
+    assert [(record["sat"], record["count"]) for record in last_records(2)] == [(1, 31)] * 2
+    assert sums(12, 1).sat == 0 and sums(12, 1).count == 1
+    case.idle(settle_cycles)
+    case.capture(channel, cells, carrier, 1, shift, 1)
+    assert [record["sat"] for record in last_records(2)] == [0, 0]
+    case.idle(settle_cycles)
+
+    case.comment("R reaches exactly 2^32 - 1, then adds 0")
+    full(2, 0)
+    send(rssi_trimmed_words(first.pci, 2, top - sums(12, 2).r), 2, 0)
+    assert sums(12, 2).r == top and sums(12, 2).sat == 0
+    send(ZERO_CAPTURE, 2, 1)
+    assert [record["sat"] for record in last_records(2)] == [0, 0]
+    case.idle(settle_cycles)
+
+    case.comment("R reaches exactly 2^32 - 1, then adds 1")
+    full(3, 0)
+    send(rssi_trimmed_words(first.pci, 3, top - sums(12, 3).r), 3, 0)
+    assert sums(12, 3).r == top and sums(12, 3).sat == 0
+    send(unit_rssi_words(), 3, 1)
+    assert [record["sat"] for record in last_records(2)] == [1, 1]
+    case.idle(settle_cycles)
+
+    case.comment("entry 13 written again in a saturated period, entry 12 keeps its bits")
+    full(5, 0)
+    full(5, 0)
+    case.idle(settle_cycles)
+    case.cell(13, model.cell_entry(second.pci, carrier, second.rank))
+    case.capture(channel, cells, carrier, 5, shift, 1)
+    records = {record["entry"]: record for record in last_records(2)}
+    assert (records[12]["sat"], records[12]["count"]) == (1, 3)
+    assert (records[13]["sat"], records[13]["count"]) == (0, 1)
+    case.idle(settle_cycles)
+
+    case.comment("unsaturated periods on beams 0 and 1 after saturated ones")
+    for eop in (0, 1):
+        for beam in (0, 1):
+            case.capture(channel, cells, carrier, beam, shift, eop)
+    assert [record["sat"] for record in last_records(4)] == [0] * 4
+    case.drain()
+    case.loop_lengths()
+    case.rd(model.ADDR_FRAMING, 1)
+    case.rd(model.ADDR_DROPPED, 0)
+    return case
+
+
 CASES = [case_workload, case_cancel, case_framing, case_backpressure, case_core_reset,
          case_ctrl_reset, case_cell_list, case_period, case_shift, case_registers,
-         case_full_list]
+         case_full_list, case_saturation]
 
 
 def build_cases():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -481,8 +481,9 @@
 def test_every_run_has_a_case(cases):
     description = gen_cases.CASE_DIR.parent.parent / "design.json"
     plusargs = json.loads(description.read_text())["bench"]["plusargs"]
-    runs = {entry.split()[0].removeprefix("+test=") for entry in plusargs}
-    assert runs == set(cases)
+    names = [name for entry in plusargs
+             for name in entry.split()[0].removeprefix("+test=").split(",")]
+    assert set(names) == set(cases)
 
 
 def test_case_lines_parse(cases):
@@ -546,6 +547,22 @@
     assert cases["full_list"].summary.captures >= 16
 
 
+def test_saturation_is_exercised(cases):
+    case = cases["saturation"]
+    top = model.MASK32
+    records = case.model.records
+    assert {record["sat"] for record in records} == {0, 1}
+    assert len({record["beam"] for record in records if record["sat"]}) >= 2
+    texts = case.text().splitlines()
+    assert sum(line.startswith("hdr ") for line in texts) == case.summary.captures
+    assert gen_cases.rssi_words(gen_cases.full_scale_words(4 * 61 + 2, 0)) > top // 2
+    assert gen_cases.rssi_words(gen_cases.unit_rssi_words()) == 1
+    edge = [(record["entry"], record["sat"]) for record in records if record["beam"] == 4]
+    assert sorted(edge[:2]) == [(12, 1), (13, 0)] and sorted(edge[2:]) == [(12, 0), (13, 0)]
+    edge_rssi = gen_cases.rssi_words(gen_cases.sss_edge_words(4 * 61 + 2))
+    assert gen_cases.SSS_ALONE_CAPTURES * edge_rssi <= top
+
+
 def test_case_budget(cases):
-    assert sum(case.summary.captures for case in cases.values()) <= 120
+    assert sum(case.summary.captures for case in cases.values()) <= 320
     assert sum(len(case.text()) for case in cases.values()) < 5_000_000
--- a/tb/ncm_tb.sv
+++ b/tb/ncm_tb.sv
@@ -140,9 +140,10 @@
     // Verdict
     // ==================================================================
 
-    string test_name   = "";
-    int    error_count = 0;
-    bit    finished    = 1'b0;
+    string test_name    = "";
+    string current_case = "";
+    int    error_count  = 0;
+    bit    finished     = 1'b0;
     int    current_line = 0;
 
     task automatic fail(input string text);
@@ -163,8 +164,8 @@
         if (total == 0) begin
             $display("BENCH PASS");
         end else begin
-            $display("BENCH FAIL: %0d check(s) failed in test %s, stopped at case line %0d",
-                     total, test_name, current_line);
+            $display("BENCH FAIL: %0d check(s) failed in test %s, stopped at line %0d of case %s",
+                     total, test_name, current_line, current_case);
             $error("test %s failed", test_name);
         end
         $finish;
@@ -190,6 +191,7 @@
     localparam int OP_READY     = 14;
     localparam int OP_ACKRESET  = 15;
     localparam int OP_RDRANGE   = 16;
+    localparam int OP_NEXTCASE  = 17;
 
     typedef struct packed {
         logic [31:0] op;
@@ -207,6 +209,8 @@
 
     command_t commands[$];
     string    ready_patterns[$];
+    string    case_names[$];
+    int       loaded_segments = 0;
     expect_t  rpt_expect[$];
     expect_t  rssi_expect[$];
 
@@ -285,7 +289,7 @@
             return;
         end
         line_number = 0;
-        segment = 0;
+        segment = loaded_segments;
         while (1) begin
             text = "";
             if ($fgets(text, file) == 0)
@@ -349,6 +353,7 @@
                 segment = segment + 1;
         end
         $fclose(file);
+        loaded_segments = segment;
         ok = 1'b1;
     endtask
 
@@ -749,6 +754,30 @@
         run_ctrl_reset(cycles);
     endtask
 
+    // The next case of a run starts from a core reset, once everything
+    // the previous case expects has arrived.
+    task automatic run_next_case(input int index);
+        longint start;
+
+        stop_stream();
+        start = clk_edge;
+        while (!expectations_met(32'h7FFFFFFF) && clk_edge - start < DRAIN_CYCLES)
+            clk_fall();
+        if (!expectations_met(32'h7FFFFFFF))
+            fail($sformatf("case %s ended but %s", current_case, missing_text()));
+        while (background_active != 0 && clk_edge - start < DRAIN_CYCLES)
+            clk_fall();
+        repeat (QUIET_CYCLES)
+            clk_fall();
+        current_case  = case_names[index];
+        ready_pattern = "1";
+        ready_index   = 0;
+        pace_cycles   = 0;
+        header_seen   = 1'b0;
+        run_core_reset(24);
+        $display("test %s: case %s from a core reset", test_name, current_case);
+    endtask
+
     task automatic run_command(input command_t command);
         logic [31:0] value;
         bit          acked;
@@ -803,6 +832,8 @@
                 ready_pattern = ready_patterns[command.a];
                 ready_index   = 0;
             end
+            OP_NEXTCASE:
+                run_next_case(int'(command.a));
             default: ;
         endcase
     endtask
@@ -848,9 +879,12 @@
     endtask
 
     initial begin : main
-        string path;
-        int    seed;
-        bit    loaded;
+        string    path;
+        string    case_dir;
+        int       seed;
+        bit       loaded;
+        int       start;
+        command_t next;
 
         if (!$value$plusargs("test=%s", test_name)) begin
             fail("no +test=NAME given");
@@ -858,10 +892,32 @@
         end
         if ($value$plusargs("seed=%d", seed))
             random_state = seed == 0 ? 32'h1 : 32'(seed);
-        path = {"tests/cases/", test_name, ".txt"};
-        load_case(path, loaded);
-        if (!loaded)
-            finish_run();
+
+        // cases of one run, separated by commas
+        start = 0;
+        for (int i = 0; i <= test_name.len(); i++) begin
+            if (i == test_name.len() || test_name[i] == ",") begin
+                case_names.push_back(test_name.substr(start, i - 1));
+                start = i + 1;
+            end
+        end
+        // the case folder, relative to where the simulator runs
+        if (!$value$plusargs("cases=%s", case_dir))
+            case_dir = "tests/cases";
+        current_case = case_names[0];
+        foreach (case_names[i]) begin
+            if (i > 0) begin
+                next    = '0;
+                next.op = OP_NEXTCASE;
+                next.a  = i;
+                commands.push_back(next);
+                loaded_segments = loaded_segments + 1;
+            end
+            path = {case_dir, "/", case_names[i], ".txt"};
+            load_case(path, loaded);
+            if (!loaded)
+                finish_run();
+        end
         $display("test %s: %0d commands, %0d report beats and %0d RSSI words listed",
                  test_name, commands.size(), rpt_expect.size(), rssi_expect.size());
 
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=core_reset",
       "+test=ctrl_reset",
       "+test=cell_list",
-      "+test=period",
+      "+test=period,saturation",
       "+test=shift",
       "+test=registers",
       "+test=full_list"
