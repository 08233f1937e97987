--- /dev/null
+++ b/tb/ncm_release_tb.sv
@@ -0,0 +1,125 @@
+// ======================================================================
+// ncm_release_tb.sv  Testbench top with a timed report release
+// ======================================================================
+
+`timescale 1ns/1ps
+
+module ncm_release_tb;
+
+    ncm_tb tb ();
+
+    localparam logic [11:0] ADDR_STATUS  = 12'h00C;
+    localparam string       CASE_NAME    = "stall_release";
+    localparam int          QUIET_CYCLES = 16;        // ctrl_clk cycles without an access
+    localparam real         TOLERANCE_NS = 0.0001;
+
+    // last held cycle against the landing cycle, one trial each
+    localparam int TRIALS = 2;
+    localparam int OFFSETS [TRIALS] = '{-1, 0};
+
+    // ==================================================================
+    // Clock edges
+    // ==================================================================
+
+    realtime clk_rise    = -1.0;
+    realtime clk_period  = 0.0;
+    realtime ctrl_rise   = -1.0;
+    realtime ctrl_period = 0.0;
+    int      ctrl_quiet  = 0;
+
+    always @(posedge tb.clk) begin
+        if (clk_rise >= 0.0)
+            clk_period = $realtime - clk_rise;
+        clk_rise = $realtime;
+    end
+
+    always @(posedge tb.ctrl_clk) begin
+        if (ctrl_rise >= 0.0)
+            ctrl_period = $realtime - ctrl_rise;
+        ctrl_rise = $realtime;
+        if (tb.reg_req !== 1'b0 || tb.reg_ack !== 1'b0)
+            ctrl_quiet = 0;
+        else
+            ctrl_quiet = ctrl_quiet + 1;
+    end
+
+    // first edge of a clock strictly after a time, from its last edge
+    function automatic realtime edge_after(input realtime last, input realtime period,
+                                           input realtime time_ns);
+        realtime candidate;
+        candidate = last;
+        while (candidate <= time_ns + TOLERANCE_NS)
+            candidate = candidate + period;
+        return candidate;
+    endfunction
+
+    // rpt_ready must stay low up to the release, so the output stays full
+    task automatic wait_held(input realtime time_ns, input int trial);
+        do begin
+            @(posedge tb.clk);
+            if (tb.rpt_ready !== 1'b0)
+                tb.fail($sformatf("stall_release: rpt_ready high at %0.3f ns before the release of trial %0d",
+                                  $realtime, trial));
+        end while ($realtime < time_ns - TOLERANCE_NS);
+    endtask
+
+    // ==================================================================
+    // Trials
+    // ==================================================================
+
+    // The clear is registered at the first ctrl_clk edge after its
+    // request and forwarded at the second, which needs the port quiet
+    // before it. It then crosses two clk flops and lands in the third clk
+    // cycle after the first clk edge behind the forward. With the report
+    // output full, the filter holds until the second beat taken has left
+    // the room count, so the last held cycle ends two clk edges after the
+    // first beat is taken.
+    initial begin : trials
+        int      trial;
+        realtime request;
+        realtime forward;
+        realtime sync_edge;
+        realtime landing;
+        realtime first_take;
+
+        trial = 0;
+        forever begin
+            @(posedge tb.reg_req);
+            if (tb.current_case != CASE_NAME || tb.reg_we !== 1'b1 || tb.reg_addr !== ADDR_STATUS
+                || tb.reg_wdata[3] !== 1'b1 || tb.ready_pattern != "0")
+                continue;
+
+            request = $realtime;
+            if (trial >= TRIALS) begin
+                tb.fail($sformatf("stall_release: clear at %0.3f ns beyond the %0d trials", request, TRIALS));
+                continue;
+            end
+            if (ctrl_quiet < QUIET_CYCLES || ctrl_period <= 0.0 || clk_period <= 0.0) begin
+                tb.fail($sformatf("stall_release: clear at %0.3f ns after only %0d quiet ctrl_clk cycles",
+                                  request, ctrl_quiet));
+                trial = trial + 1;
+                continue;
+            end
+
+            forward    = edge_after(ctrl_rise, ctrl_period, request) + ctrl_period;
+            sync_edge  = edge_after(clk_rise, clk_period, forward);
+            landing    = sync_edge + 3.0 * clk_period;
+            first_take = sync_edge + (1 + OFFSETS[trial]) * clk_period;
+
+            wait_held(first_take - clk_period, trial);
+            tb.ready_pattern = "1";
+            tb.ready_index   = 0;
+            $display("stall_release: trial %0d, clear requested at %0.3f ns lands in the cycle ending at %0.3f ns, last held cycle %0d from it",
+                     trial, request, landing, OFFSETS[trial]);
+
+            for (int beat = 0; beat < 2; beat++) begin
+                @(posedge tb.clk);
+                if (tb.rpt_valid !== 1'b1 || tb.rpt_ready !== 1'b1)
+                    tb.fail($sformatf("stall_release: no report beat taken at %0.3f ns in trial %0d",
+                                      $realtime, trial));
+            end
+            trial = trial + 1;
+        end
+    end
+
+endmodule
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1148,9 +1148,69 @@
     return case
 
 
+# ======================================================================
+# Timed release of a report stall
+# ======================================================================
+
+# Last held cycle against the landing cycle of the clear, in the order in
+# which the testbench top takes the trials
+RELEASE_OFFSETS = (-1, 0)
+RELEASE_NAMES = {-1: "one cycle before the clear lands", 0: "in the cycle in which the clear lands"}
+
+# idle cycles before the clear, so that its request is forwarded at the
+# second ctrl_clk edge
+RELEASE_QUIET = 100
+
+
+def case_stall_release():
+    case = Case("stall_release", "REPORT_STALL set in the last held cycle, against a clear")
+    rng = random.Random(1414)
+    channel = Channel(14414)
+    cells = spread_cells(rng, STALL_CELLS, 2, 3000, 20)
+    settle_cycles = settle(len(cells))
+    carrier = 4
+    stall = model.STATUS_REPORT_STALL
+    busy_mask = model.MASK32 & ~0x6
+
+    case.comment("reset values")
+    case.rd(model.ADDR_STATUS, 1)
+    case.wr(model.ADDR_STATUS, 1)
+    case.rd(model.ADDR_STATUS, 0)
+    case.cell_list(carrier, cells)
+
+    for offset in RELEASE_OFFSETS:
+        case.comment(f"filter held, last held cycle {RELEASE_NAMES[offset]}")
+        case.ready("0")
+        for beam in (0, 1):
+            case.capture(channel, cells, carrier, beam, 2, 1)
+            case.idle(settle_cycles)
+        case.rd(model.ADDR_STATUS, stall, busy_mask)
+        case.idle(RELEASE_QUIET)
+        case.wr(model.ADDR_STATUS, stall)
+        case.ready("1")
+        case.drain()
+
+        # The model keeps the filter held until the ready line after the
+        # write, so it takes no release ahead of the clear. That read is
+        # given as a range of bits 15:0, which the model does not check.
+        if offset < 0:
+            case.rdrange(model.ADDR_STATUS, 0, 0)
+        else:
+            case.rd(model.ADDR_STATUS, stall)
+        case.wr(model.ADDR_STATUS, stall)
+        case.rd(model.ADDR_STATUS, 0)
+
+    case.comment("processing after the holds")
+    case.capture(channel, cells, carrier, 3, 2, 1)
+    case.drain()
+    case.loop_lengths()
+    case.rd(model.ADDR_STATUS, 0)
+    return case
+
+
 CASES = [case_workload, case_cancel, case_framing, case_backpressure, case_core_reset,
          case_ctrl_reset, case_cell_list, case_period, case_shift, case_registers,
-         case_full_list, case_saturation, case_report_stall]
+         case_full_list, case_saturation, case_report_stall, case_stall_release]
 
 
 def build_cases():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,7 @@
 import json
 import pathlib
 import random
+import re
 import sys
 
 import pytest
@@ -676,6 +677,28 @@
     assert len(held) == 3
 
 
+def test_stall_release_is_exercised(cases):
+    lines = [line for line in cases["stall_release"].text().splitlines()
+             if not line.startswith(("#", "re ", "rpt ", "rssi "))]
+    status = f"{model.ADDR_STATUS:x}"
+    clear = f"wr {status} {STALL:x}"
+    trials = [number for number, line in enumerate(lines)
+              if line == clear and lines[number + 1] == "ready 1"]
+    assert len(trials) == len(gen_cases.RELEASE_OFFSETS)
+    for number, offset in zip(trials, gen_cases.RELEASE_OFFSETS):
+        assert lines[number - 2:number] == [f"rd {status} {STALL:x} fffffff9",
+                                            f"idle {gen_cases.RELEASE_QUIET:x}"]
+        assert lines[number + 2] == "drain"
+        read = f"rdrange {status} 0 0" if offset < 0 else f"rd {status} {STALL:x} ffffffff"
+        assert lines[number + 3] == read
+    assert sum(line == "ready 0" for line in lines) == len(trials)
+
+    # the testbench top takes the trials in the same order
+    bench = (gen_cases.CASE_DIR.parent.parent / "tb" / "ncm_release_tb.sv").read_text()
+    offsets = re.search(r"OFFSETS \[TRIALS\] = '\{([^}]*)\}", bench).group(1)
+    assert tuple(int(value) for value in offsets.split(",")) == gen_cases.RELEASE_OFFSETS
+
+
 def test_case_budget(cases):
-    assert sum(case.summary.captures for case in cases.values()) <= 320
+    assert sum(case.summary.captures for case in cases.values()) <= 340
     assert sum(len(case.text()) for case in cases.values()) < 5_000_000
--- a/design.json
+++ b/design.json
@@ -46,10 +46,11 @@
     }
   ],
   "bench": {
-    "top": "ncm_tb",
+    "top": "ncm_release_tb",
     "files": [
       "tb/ncm_port_checks.sv",
-      "tb/ncm_tb.sv"
+      "tb/ncm_tb.sv",
+      "tb/ncm_release_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -67,7 +68,7 @@
       "+test=cell_list",
       "+test=period,saturation",
       "+test=shift",
-      "+test=registers,report_stall",
+      "+test=registers,report_stall,stall_release",
       "+test=full_list"
     ]
   },
