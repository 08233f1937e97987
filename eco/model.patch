--- a/model/ncm_model.py
+++ b/model/ncm_model.py
@@ -492,15 +492,31 @@
     d: int = 0
     n: int = 0
     r: int = 0
+    sss_sticky: int = 0
+    dmrs_sticky: int = 0
 
+    @property
+    def sat(self):
+        return self.sss_sticky | self.dmrs_sticky
 
+
+def saturating_add(old, add):
+    """Returns the sum clamped to 32 bits, and 1 when it did not fit."""
+    total = old + add
+    return min(total, MASK32), int(total > MASK32)
+
+
+# S, N and R report through the SSS word's sticky bit, because the I+N
+# word has no spare bit
 def accumulate(sums, e_sss, e_dmrs, e_in, cap_rssi):
     base = sums if sums is not None else EnergySums()
-    return EnergySums((base.s + e_sss) & MASK32,
-                      min(COUNT_MAX, base.count + 1),
-                      (base.d + e_dmrs) & MASK32,
-                      (base.n + e_in) & MASK32,
-                      (base.r + cap_rssi) & MASK32)
+    s, s_saturates = saturating_add(base.s, e_sss)
+    d, d_saturates = saturating_add(base.d, e_dmrs)
+    n, n_saturates = saturating_add(base.n, e_in)
+    r, r_saturates = saturating_add(base.r, cap_rssi)
+    return EnergySums(s, min(COUNT_MAX, base.count + 1), d, n, r,
+                      base.sss_sticky | s_saturates | n_saturates | r_saturates,
+                      base.dmrs_sticky | d_saturates)
 
 
 def accumulate_cell(sums, e_sss, e_dmrs, e_in, cap_rssi, eop, pending):
@@ -1071,9 +1087,9 @@
         self.filter_state[slot] = new
         outputs = [filter_output(state) for state in new]
         beats = pack_record(self.seq, result.entry, result.pci, capture.carrier,
-                            capture.beam, 0, sums.count, *outputs)
+                            capture.beam, sums.sat, sums.count, *outputs)
         self.records.append({"seq": self.seq, "entry": result.entry, "pci": result.pci,
-                             "beam": capture.beam, "count": sums.count,
+                             "beam": capture.beam, "count": sums.count, "sat": sums.sat,
                              "measurements": values, "filtered": outputs})
         self.report_beats.extend(beats)
         self.seq = (self.seq + 1) & 0xFF
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -219,7 +219,125 @@
     assert ended == [] and stored == model.EnergySums(1, 1, 2, 3, 4)
     full = model.EnergySums(0xFFFFFFFF, 31, 5, 0, 0)
     _, stored = model.accumulate_cell(full, 1, 0, 0, 0, 0, 0)
-    assert stored.s == 0 and stored.count == 31
+    assert stored == model.EnergySums(0xFFFFFFFF, 31, 5, 0, 0, 1, 0)
+
+
+# ======================================================================
+# Saturating sums
+# ======================================================================
+
+TOP = 0xFFFFFFFF
+
+
+def test_saturation_boundary():
+    assert model.saturating_add(TOP - 5, 5) == (TOP, 0)
+    assert model.saturating_add(TOP - 5, 6) == (TOP, 1)
+    assert model.saturating_add(TOP, 0) == (TOP, 0)
+    assert model.saturating_add(TOP, 1) == (TOP, 1)
+    assert model.saturating_add(0, TOP) == (TOP, 0)
+    assert model.saturating_add(TOP, TOP) == (TOP, 1)
+    assert model.saturating_add(0, 0) == (0, 0)
+
+
+# The I+N word has no spare bit, so N and R set the SSS word's bit
+@pytest.mark.parametrize("name, sticky", [("s", "sss_sticky"), ("d", "dmrs_sticky"),
+                                          ("n", "sss_sticky"), ("r", "sss_sticky")])
+def test_each_sum_sets_its_sticky_bit(name, sticky):
+    order = ("s", "d", "n", "r")
+    old = model.EnergySums(count=3, **{name: TOP - 10})
+    exact = model.accumulate(old, *[10 if other == name else 0 for other in order])
+    assert getattr(exact, name) == TOP
+    assert exact.sss_sticky == 0 and exact.dmrs_sticky == 0 and exact.sat == 0
+    over = model.accumulate(old, *[11 if other == name else 0 for other in order])
+    assert getattr(over, name) == TOP and over.count == 4
+    assert getattr(over, sticky) == 1 and over.sat == 1
+    other = "dmrs_sticky" if sticky == "sss_sticky" else "sss_sticky"
+    assert getattr(over, other) == 0
+    for unchanged in order:
+        if unchanged != name:
+            assert getattr(over, unchanged) == 0
+
+
+def test_sticky_bits_hold_over_the_period():
+    sums = model.accumulate(None, 1, 2, 3, TOP)
+    assert sums.sat == 0 and sums.r == TOP
+    sums = model.accumulate(sums, 0, 0, 0, 0)
+    assert sums.sat == 0
+    sums = model.accumulate(sums, 0, 0, 0, 1)
+    assert (sums.sss_sticky, sums.dmrs_sticky) == (1, 0)
+    for _ in range(3):
+        sums = model.accumulate(sums, 0, 0, 0, 0)
+    assert sums == model.EnergySums(1, 6, 2, 3, TOP, 1, 0)
+    sums = model.accumulate(sums, 0, TOP, 0, 0)
+    assert (sums.sss_sticky, sums.dmrs_sticky, sums.d) == (1, 1, TOP)
+
+
+def test_largest_inputs_never_saturate_one_add():
+    full = [[(32767, 32767)] * 2 for _ in range(model.BINS)]
+    e_sss, e_dmrs = model.cell_energies(full)
+    e_in = model.inoise(271 * 4 * 32767 ** 2)
+    symbol = model.symbol_rssi([[32767] * 4] * 240)
+    sums = model.accumulate(None, e_sss, e_dmrs, e_in, model.capture_rssi([symbol] * 3))
+    assert sums.sat == 0
+    sums = model.accumulate(sums, e_sss, e_dmrs, e_in, model.capture_rssi([symbol] * 3))
+    assert sums.r == TOP and sums.sss_sticky == 1 and sums.dmrs_sticky == 0
+
+
+def test_period_start_clears_the_sticky_bits():
+    saturated = model.EnergySums(TOP, 4, TOP, TOP, TOP, 1, 1)
+
+    # EOP 0 with a pending period end: old sums and bits end, the new period is clean
+    ended, stored = model.accumulate_cell(saturated, 7, 8, 9, 10, 0, 1)
+    assert ended == [saturated]
+    assert stored == model.EnergySums(7, 1, 8, 9, 10, 0, 0)
+
+    # EOP 1 with or without a pending flag ends with the new bits
+    for pending in (0, 1):
+        ended, stored = model.accumulate_cell(saturated, 7, 8, 9, 10, 1, pending)
+        assert ended == [model.EnergySums(TOP, 5, TOP, TOP, TOP, 1, 1)] and stored is None
+
+    # an add that saturates in the period-end update itself
+    ended, _ = model.accumulate_cell(model.EnergySums(0, 1, TOP - 3, 0, 0), 0, 4, 0, 0, 1, 0)
+    assert ended[0].dmrs_sticky == 1 and ended[0].sss_sticky == 0 and ended[0].d == TOP
+
+    # the next period starts from an invalid word
+    _, stored = model.accumulate_cell(None, 7, 8, 9, 10, 0, 0)
+    assert stored.sat == 0
+
+
+def test_measurements_of_clamped_sums():
+    sums = model.EnergySums(TOP, 26, TOP, TOP, TOP, 1, 1)
+    rsrp, rssi, interference = model.measurement_values(sums)
+    factor = model.recip(26)
+    assert rsrp == (2 * TOP * factor) >> 16
+    assert rssi == interference == (TOP * factor) >> 16
+    one = model.EnergySums(TOP, 1, TOP, 0, TOP, 1, 0)
+    assert model.measurement_values(one)[0] == TOP
+
+
+# The 3- and 4-RE bins at the SSS edges give more e_sss than cap_rssi at
+# full scale, and RB 5 at 11,264 adds just enough that capture 121 does it
+def test_s_saturates_alone():
+    pci, beam, shift = 4 * 61 + 2, 4, 2
+    levels = {0: model.FULL, 1: 11264, 11: model.FULL}
+    bins = model.kept_bins(shift)
+    references = model.reference(pci, beam)
+    residual = []
+    for index in range(model.KEPT):
+        level = levels.get(bins[index], 0) if model.is_sss(index) else 0
+        residual.append([level * references[index][0]] * 4)
+    results, _ = model.process_cells(residual, shift, beam, [(12, pci, True)], TOP)
+    addends = (results[0].e_sss, results[0].e_dmrs, results[0].e_in,
+               model.capture_rssi([0, model.symbol_rssi(residual), 0]))
+    assert addends[0] > addends[3] and addends[1] == 0
+
+    sums = None
+    for _ in range(120):
+        sums = model.accumulate(sums, *addends)
+    assert sums.sat == 0 and sums.s < TOP
+    sums = model.accumulate(sums, *addends)
+    assert sums.s == TOP and max(sums.d, sums.n, sums.r) < TOP
+    assert (sums.sss_sticky, sums.dmrs_sticky, sums.count) == (1, 0, 31)
 
 
 def test_recip():
@@ -268,7 +386,7 @@
     rng = random.Random(9)
     for _ in range(200):
         fields = dict(seq=rng.randrange(256), entry=rng.randrange(32), pci=rng.randrange(1008),
-                      carrier=rng.randrange(8), beam=rng.randrange(8), sat=0,
+                      carrier=rng.randrange(8), beam=rng.randrange(8), sat=rng.randrange(2),
                       count=rng.randrange(1, 32))
         values = [rng.randrange(-8192, 8192) for _ in range(4)]
         beat0, beat1 = model.pack_record(*fields.values(), *(v & 0xFFFF for v in values))
