# ======================================================================
# test_model.py  Self-tests of the reference model and cases
# ======================================================================

import json
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import ncm_model as model  # noqa: E402


# ======================================================================
# Sequences
# ======================================================================

def test_sss_m_sequences_are_maximal():
    for sequence in model.sss_m_sequences():
        assert len(sequence) == 127
        assert sum(sequence) == 64
        states = {tuple(sequence[(j + t) % 127] for t in range(7)) for j in range(127)}
        assert len(states) == 127


def test_sss_of_distinct_pcis_differ():
    sequences = {model.sss_bits(pci) for pci in range(1008)}
    assert len(sequences) == 1008


def test_sss_pci_fields():
    # PCI 0 uses m0 = m1 = 0, so bit n is x0(n) xor x1(n)
    x0, x1 = model.sss_m_sequences()
    assert model.sss_bits(0) == tuple(a ^ b for a, b in zip(x0, x1))
    # PCI 3 x 112 + 2 has N1 = 112, so m0 = 25 and m1 = 0
    bits = model.sss_bits(3 * 112 + 2)
    assert bits == tuple(x0[(n + 25) % 127] ^ x1[n] for n in range(127))


def test_c_init():
    assert model.dmrs_c_init(0, 0) == 2048 + 64
    assert model.dmrs_c_init(1007, 7) == 2 ** 11 * 8 * 252 + 2 ** 6 * 8 + 3


def test_gold_advance_as_linear_map():
    rng = random.Random(5)
    direct_x1, _ = model._gold_states_after_advance([1] + [0] * 30, [0] * 31)
    assert model.gold_x1_advanced() == sum(bit << j for j, bit in enumerate(direct_x1))
    for _ in range(20):
        c_init = rng.getrandbits(31)
        _, direct = model._gold_states_after_advance([0] * 31,
                                                     [(c_init >> j) & 1 for j in range(31)])
        assert model.gold_x2_advanced(c_init) == sum(bit << j for j, bit in enumerate(direct))
        x1 = model.gold_x1_advanced()
        x2 = model.gold_x2_advanced(c_init)
        sequence = model.gold_sequence(c_init, 31)
        assert sequence == tuple(((x1 ^ x2) >> j) & 1 for j in range(31))


def test_dmrs_of_beams_differ():
    assert model.dmrs_bits(10, 0) != model.dmrs_bits(10, 1)
    assert model.dmrs_bits(10, 0) != model.dmrs_bits(14, 0)


# ======================================================================
# Kept REs, bins and reference words
# ======================================================================

@pytest.mark.parametrize("shift", range(4))
def test_kept_index_tables(shift):
    positions = model.kept_positions(shift)
    assert len(positions) == 271
    assert sum(model.is_sss(i) for i in range(271)) == 127
    assert sum(not model.is_sss(i) for i in range(271)) == 144
    assert all(symbol == 1 and sc % 4 == shift for symbol, sc in positions[:60])
    assert all(symbol == 2 and sc < 48 for symbol, sc in positions[60:72])
    assert [sc for _, sc in positions[72:199]] == list(range(56, 183))
    assert all(symbol == 2 and sc >= 192 for symbol, sc in positions[199:211])
    assert all(symbol == 3 for symbol, _ in positions[211:])
    assert sorted(model.dmrs_index(i) for i in range(271) if not model.is_sss(i)) \
        == list(range(144))


def test_bank_location():
    assert model.bank_location(0, 0) == (0, 0)
    assert model.bank_location(271, 0) == (7, 33)
    assert model.bank_location(13, 1) == (5, 65)


@pytest.mark.parametrize("shift", range(4))
def test_bins(shift):
    counts = model.bin_counts(shift)
    assert counts[:12] == [4] + [12] * 10 + [3]
    assert counts[12:] == [9] * 4 + [6] * 12 + [9] * 4
    for number in range(model.BINS):
        assert model.BIN_RECIP[number] == round(65536 / model.bin_divisor(number, shift))


def test_reference_words():
    for pci, beam in ((0, 0), (517, 3), (1007, 7)):
        words = model.reference_words(pci, beam)
        assert len(words) == 34
        assert all(0 <= word < 1 << 16 for word in words)
        assert words[33] >> 14 == 0
        values = model.reference(pci, beam)
        for index in range(271):
            word = words[index // 8]
            lane = index % 8
            first = (word >> (2 * lane)) & 1
            second = (word >> (2 * lane + 1)) & 1
            if model.is_sss(index):
                assert second == 0
                assert values[index] == (1 - 2 * first, 0)
            else:
                assert values[index] == (1 - 2 * first, 1 - 2 * second)


# ======================================================================
# Arithmetic
# ======================================================================

def test_clamp_and_saturation():
    assert model.clamp_input(0x8000) == -32767
    assert model.clamp_input(0x8001) == -32767
    assert model.clamp_input(0x7FFF) == 32767
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32767


def test_rssi_fits():
    full = [[32767] * 4] * 240
    assert model.symbol_rssi(full) == 240 * 4 * 32767 ** 2 >> 8
    assert model.symbol_rssi(full) < 1 << 32
    assert model.capture_rssi([model.symbol_rssi(full)] * 3) < 1 << 32


def test_estimate_rounding_and_saturation():
    assert model.estimate(9 * 65534, 3641) == 32767
    assert model.estimate(-9 * 65534, 3641) == -32767
    assert model.estimate(12 * 1000, 5461) == 1000
    assert model.estimate(-1, 5461) == 0
    assert model.estimate(-12, 5461) == -1


def test_energy_widths():
    full = [[(32767, -32767)] * 2 for _ in range(model.BINS)]
    e_sss, e_dmrs = model.cell_energies(full)
    assert e_sss < 1 << 28
    assert e_dmrs < 1 << 29
    assert model.inoise(271 * 4 * 32767 ** 2) < 1 << 29


def single_cell_residual(pci, beam, shift, gain):
    reference = model.reference(pci, beam)
    residual = []
    for index in range(271):
        u_i, u_q = reference[index]
        if model.is_sss(index):
            value = complex(u_i) * gain
        else:
            value = complex(u_i, u_q) * gain
        residual.append([int(value.real), int(value.imag)] * 2)
    return residual


def test_clean_cell_is_estimated_and_cancelled():
    residual = single_cell_residual(12, 2, 0, complex(1000, -500))
    results, final = model.process_cells(residual, 0, 2, [(3, 12, True)], 0)
    assert len(results) == 1
    result = results[0]
    assert all(h == [(1000, -500)] * 2 for h in result.estimates)
    assert result.e_sss == 24 * 1250000 >> 8
    assert result.e_dmrs == 40 * 1250000 >> 8
    assert result.e_in == 0
    assert all(row == [0, 0, 0, 0] for row in final)


def test_other_shift_cell_has_no_dmrs_energy():
    residual = single_cell_residual(12, 2, 0, complex(1000, 0))
    results, _ = model.process_cells(residual, 0, 2, [(3, 12, False)], 0)
    assert results[0].e_dmrs == 0
    assert results[0].e_sss > 0
    assert all(h == [(0, 0)] * 2 for h in results[0].estimates[12:])


def test_undetected_cell_is_not_cancelled():
    residual = single_cell_residual(12, 2, 0, complex(1000, 0))
    energy = sum(model.re_power(row) for row in residual)
    results, final = model.process_cells(residual, 0, 2, [(3, 12, True)], 1 << 31)
    assert not results[0].detected
    assert results[0].e_in == energy >> 12
    assert final == residual


def test_order():
    keys = [(0, model.order_key(False, 0, 5)), (1, model.order_key(True, -300, 0)),
            (2, model.order_key(True, 100, 0)), (3, model.order_key(False, 0, 5)),
            (4, model.order_key(False, 0, 0))]
    assert model.cell_order(keys) == [2, 1, 4, 0, 3]
    assert model.order_key(True, -32768, 0) == 1 << 16
    assert model.order_key(False, 0, 31) == 0


def test_accumulate_cell_table():
    old = model.EnergySums(10, 2, 20, 30, 40)
    ended, stored = model.accumulate_cell(old, 1, 2, 3, 4, 0, 0)
    assert ended == [] and stored == model.EnergySums(11, 3, 22, 33, 44)
    ended, stored = model.accumulate_cell(old, 1, 2, 3, 4, 1, 0)
    assert ended == [model.EnergySums(11, 3, 22, 33, 44)] and stored is None
    ended, stored = model.accumulate_cell(old, 1, 2, 3, 4, 1, 1)
    assert ended == [model.EnergySums(11, 3, 22, 33, 44)] and stored is None
    ended, stored = model.accumulate_cell(old, 1, 2, 3, 4, 0, 1)
    assert ended == [old] and stored == model.EnergySums(1, 1, 2, 3, 4)
    ended, stored = model.accumulate_cell(None, 1, 2, 3, 4, 0, 1)
    assert ended == [] and stored == model.EnergySums(1, 1, 2, 3, 4)
    full = model.EnergySums(0xFFFFFFFF, 31, 5, 0, 0)
    _, stored = model.accumulate_cell(full, 1, 0, 0, 0, 0, 0)
    assert stored.s == 0 and stored.count == 31


def test_recip():
    assert model.recip(1) == 65536
    assert model.recip(2) == 32768
    assert model.recip(3) == 21845
    assert model.recip(6) == 10923
    assert model.recip(31) == 2114
    assert all(model.recip(c) == round(65536 / c) for c in range(1, 32))


def test_lg():
    assert model.lg(0) == 0
    assert model.lg(1) == 0
    assert model.lg(2) == 256
    assert model.lg(3) == 384
    assert model.lg(5) == 2 << 8 | 0x40
    assert model.lg(0x1FF) == 8 << 8 | 0xFF
    assert model.lg(0x12345678) == 28 << 8 | 0x23
    assert model.lg(0x80000000) == 31 << 8
    assert model.lg(0xFFFFFFFF) == 31 << 8 | 0xFF


def test_measurements():
    sums = model.EnergySums(s=3000, count=2, d=1000, n=500, r=8000)
    rsrp, rssi, interference = model.measurement_values(sums)
    assert (rsrp, rssi, interference) == (2000, 4000, 250)
    values = model.measurements(sums)
    assert values == (model.lg(2000), model.lg(4000), model.lg(2000) - model.lg(4000),
                      model.lg(2000) - model.lg(250))
    big = model.EnergySums(s=0xFFFFFFFF, count=1, d=0xFFFFFFFF, n=0, r=0)
    assert model.measurement_values(big)[0] == 0xFFFFFFFF


def test_filter():
    assert model.filter_update(12345, 100, 4, False) == 100 << 16
    assert model.filter_update(12345, 100, 0, True) == 100 << 16
    assert model.filter_update(0, 256, 4, True) == (256 << 16) >> 4
    assert model.filter_update(0, -1, 4, True) == -4096
    assert model.filter_output(-4096) == 0xFFFF
    assert model.filter_update(-8191 << 16, 8191, 1, True) == 0
    assert model.filter_update(3 << 16, 2, 15, True) == (3 << 16) - 2


def test_record_round_trip():
    rng = random.Random(9)
    for _ in range(200):
        fields = dict(seq=rng.randrange(256), entry=rng.randrange(32), pci=rng.randrange(1008),
                      carrier=rng.randrange(8), beam=rng.randrange(8), sat=0,
                      count=rng.randrange(1, 32))
        values = [rng.randrange(-8192, 8192) for _ in range(4)]
        beat0, beat1 = model.pack_record(*fields.values(), *(v & 0xFFFF for v in values))
        unpacked = model.unpack_record(beat0, beat1)
        assert unpacked["index0"] == 0 and unpacked["index1"] == 1
        assert unpacked["seq1"] == fields["seq"]
        assert unpacked["zero0"] == 0 and unpacked["zero1"] == 0
        for name, value in fields.items():
            assert unpacked[name] == value
        assert [unpacked[name] for name in ("rsrp", "rssi", "rsrq", "sinr")] == values


def test_tags():
    assert model.re_tag(1, 0, 0) == 1 << 13 | 1 << 4
    assert model.re_tag(3, 239, 3) == 3 << 13 | 239 << 5 | 1 << 4 | 1 << 3 | 1 << 2
    assert model.re_tag(2, 50, 2) == 2 << 13 | 50 << 5
    assert model.re_tag(2, 100, 1) & 0x10


# ======================================================================
# Block model
# ======================================================================

def one_cell_capture(level=2000, eop=1, framing_fault=None):
    case = gen_cases.Case("probe", "probe")
    channel = gen_cases.Channel(77)
    cell = gen_cases.Cell(4 * 9 + 1, [level], rank=3)
    case.cell(7, model.cell_entry(cell.pci, 2, cell.rank))
    if framing_fault is None:
        case.capture(channel, [cell], 2, 5, 1, eop)
    else:
        case.broken_capture(channel, [cell], 2, 5, 1, eop, framing_fault)
    case.drain()
    return case


def test_block_record_fields():
    case = one_cell_capture()
    beats = case.model.report_beats
    assert len(beats) == 2
    record = model.unpack_record(*beats)
    assert (record["seq"], record["entry"], record["pci"], record["carrier"],
            record["beam"], record["count"]) == (0, 7, 37, 2, 5, 1)
    assert len(case.model.rssi_words) == 3
    assert case.model.read(model.ADDR_DONE)[0] == 1


def test_block_framing_error():
    case = one_cell_capture(framing_fault=lambda number, tag: None if number == 300 else tag)
    assert case.model.report_beats == []
    assert len(case.model.rssi_words) == 1
    assert case.model.read(model.ADDR_FRAMING)[0] == 1
    assert case.model.read(model.ADDR_DONE)[0] == 0


def test_block_timing_guard():
    case = gen_cases.Case("probe", "probe")
    channel = gen_cases.Channel(78)
    cell = gen_cases.Cell(8, [1000], rank=0)
    case.cell_list(0, [cell])
    case.capture(channel, [cell], 0, 0, 0, 1)
    with pytest.raises(model.Ambiguous):
        case.capture(channel, [cell], 0, 0, 0, 1)


# ======================================================================
# Empty and long captures
# ======================================================================

def long_then_empty():
    """32 cells in their passes and a capture on a carrier without cells right behind."""
    case = gen_cases.Case("probe", "probe")
    channel = gen_cases.Channel(79)
    cells = gen_cases.spread_cells(random.Random(82), 32, 0, 3000, 20)
    case.cell_list(1, cells)
    case.capture(channel, cells, 1, 0, 0, 0)
    case.capture(channel, [], 6, 2, 1, 0)
    return case, channel, cells


def test_empty_capture_frees_its_half_at_hand_over():
    case, channel, cells = long_then_empty()
    state = case.model
    passes, empty = state.inflight
    assert passes.start[1] < empty.hand_time and empty.read_end[1] < empty.hand_time
    assert empty.end == (empty.hand_time, empty.hand_time + model.HAND_OVER_CYCLES)
    assert empty.start == empty.end
    state.idle(model.HAND_OVER_CYCLES + model.MARGIN + 10)
    assert state._half_state(passes, model.MARGIN) == 1
    assert state._half_state(empty, model.MARGIN) == 0
    case.capture(channel, cells, 1, 1, 0, 1)
    assert state.captures_dropped == 0
    assert state.inflight[-1].start[0] >= passes.end[0]


def test_header_at_an_empty_hand_over_is_ambiguous():
    case, channel, cells = long_then_empty()
    with pytest.raises(model.Ambiguous):
        case.capture(channel, cells, 1, 1, 0, 1)


# The empty capture takes its pending flag when its half is released, so
# a flag set near that release may or may not be taken
def test_pending_flag_at_an_empty_release_is_ambiguous():
    case = gen_cases.Case("probe", "probe")
    channel = gen_cases.Channel(87)
    case.capture(channel, [], 6, 2, 1, 0)
    with pytest.raises(model.Ambiguous):
        case.broken_capture(channel, [], 6, 2, 1, 1,
                            lambda number, tag: None if number == 0 else tag)


def test_empty_release_waits_for_its_read_and_the_start_ahead():
    state = model.NcmModel()
    ahead = model.Capture(1, 0, 0, 0, True, 0, cells=[(0, 8, True)], hand_time=800,
                          read_end=(900, 1000), duration=model.processing_cycles(1))
    empty = model.Capture(6, 2, 1, 0, True, 100, hand_time=900, read_end=(950, 1200),
                          duration=model.processing_cycles(0))
    state.inflight = [ahead, empty]
    state._schedule()
    assert ahead.start == (900, 1000 + model.FIRST_READ_CYCLES)
    assert empty.end == (950, 1200)
    empty.read_end = (0, 0)
    state._schedule()
    assert empty.end == (900, 1000 + model.FIRST_READ_CYCLES)


def held_past(cycles):
    """28 waiting records, then 32 cells held for cycles past their unstalled end."""
    case = gen_cases.Case("probe", "probe")
    channel = gen_cases.Channel(84)
    cells = gen_cases.spread_cells(random.Random(85), 32, 3, 3000, 20)
    case.cell_list(2, cells[:28])
    case.ready("0")
    case.capture(channel, cells, 2, 0, 3, 1)
    case.idle(gen_cases.settle(28))
    case.cell_list(2, cells[28:], first=28)
    case.capture(channel, cells, 2, 1, 3, 1)
    held = case.model.inflight[-1]
    assert held.stalled
    case.idle(held.start[1] + held.duration[1] + cycles - case.model.now)
    return case.model


def test_cycle_counts_saturate_after_a_long_hold():
    top = model.CYCLE_COUNT_TOP
    state = held_past(top + model.MARGIN)
    assert state.read(model.ADDR_LAST_CAPTURE)[1] == 0
    state.ready("1")
    state.drain()
    assert state.read(model.ADDR_LAST_CAPTURE) == (top, 0xFFFF)
    assert state.read(model.ADDR_MAX_LOOP) == (top, 0xFFFF)
    state.write(model.ADDR_MAX_LOOP, 0)
    assert state.read(model.ADDR_MAX_LOOP) == (0, 0xFFFF)
    assert state.read(model.ADDR_LAST_CAPTURE) == (top, 0xFFFF)
    state.core_reset(8)
    assert state.read(model.ADDR_LAST_CAPTURE) == (0, 0xFFFF)


def test_cycle_counts_near_the_top_are_not_stated():
    top = model.CYCLE_COUNT_TOP
    state = held_past(top)
    state.ready("1")
    state.drain()
    assert state.read(model.ADDR_LAST_CAPTURE) == (top, 0xFFFF)
    assert state.read(model.ADDR_MAX_LOOP)[1] == 0
    state = held_past(top - 1600)
    state.ready("1")
    state.drain()
    assert state.read(model.ADDR_LAST_CAPTURE)[1] == 0


def test_max_loop_write_during_passes_is_not_stated():
    case = one_cell_capture()
    state = case.model
    case.capture(gen_cases.Channel(86), [gen_cases.Cell(4 * 9 + 1, [2000])], 2, 5, 1, 1)
    state.write(model.ADDR_MAX_LOOP, 0)
    state.drain()
    assert state.read(model.ADDR_MAX_LOOP)[1] == 0
    state.write(model.ADDR_MAX_LOOP, 0)
    assert state.read(model.ADDR_MAX_LOOP) == (0, 0xFFFF)


# ======================================================================
# Cases
# ======================================================================

@pytest.fixture(scope="module")
def cases():
    return {case.name: case for case in gen_cases.build_cases()}


def segment(cases, name):
    """The host case of a fault scenario, the scenario's lines and its records."""
    hosts = [case for case in cases.values() if name in case.segments]
    assert len(hosts) == 1, name
    host = hosts[0]
    line, record = host.segments[name]
    return host, host.text().splitlines()[line:], host.model.records[record:]


def test_fault_segments_follow_a_core_reset(cases):
    for name, cycles in gen_cases.SEGMENT_RESETS.items():
        host, lines, _ = segment(cases, name)
        every = host.text().splitlines()
        start = len(every) - len(lines)
        assert every[start - 2] == f"corereset {cycles:x}", name
        assert every[start - 1].startswith(f"# {name}: "), name
        assert not any(line.startswith("corereset ") for line in lines), name
        assert name not in cases


def test_cases_are_up_to_date(cases):
    for name, case in cases.items():
        path = gen_cases.CASE_DIR / f"{name}.txt"
        assert path.exists(), f"{path} is missing"
        assert path.read_text() == case.text(), f"{path} is stale, run model/gen_cases.py"


def test_case_files_replay(cases):
    for name in cases:
        lines = (gen_cases.CASE_DIR / f"{name}.txt").read_text().splitlines()
        replayed = model.NcmModel()
        beats, words, wrong_reads = replayed.replay(lines)
        assert beats == replayed.report_beats, name
        assert words == replayed.rssi_words, name
        assert wrong_reads == [], name


def test_every_run_has_a_case(cases):
    description = gen_cases.CASE_DIR.parent.parent / "design.json"
    plusargs = json.loads(description.read_text())["bench"]["plusargs"]
    runs = {entry.split()[0].removeprefix("+test=") for entry in plusargs}
    assert runs == set(cases)


def test_case_lines_parse(cases):
    commands = {"wr": 2, "rd": 3, "rdrange": 3, "wrbg": 2, "hdr": 1, "re": 1, "beat": 2,
                "idle": 1, "pace": 1, "rpt": 1, "rssi": 1, "drain": 0, "corereset": 1,
                "ctrlreset": 1, "ackreset": 1, "ready": 1}
    for case in cases.values():
        lines = case.text().splitlines()
        assert lines[0] == gen_cases.FIRST_LINE
        for line in lines:
            if line.startswith("#"):
                continue
            name, *fields = line.split()
            assert len(fields) == commands[name], line
            if name != "ready":
                for value in fields:
                    int(value, 16)


def test_workload_shape(cases):
    case = cases["workload"]
    text = case.text()
    assert "pace 31f" in text and "ready 1" in text
    assert case.summary.captures >= 6
    assert len(case.model.report_beats) == 2 * 16 * case.summary.captures


def test_full_scale_is_exercised(cases):
    case = cases["cancel"]
    assert case.summary.minimum > 0
    assert case.model.stats.residual_saturations > 0
    assert case.model.stats.estimate_saturations > 0
    for name, other in cases.items():
        if name != "cancel":
            assert other.summary.clipped == 0, name


# The long capture is read at the saturated value instead of a range
def test_loop_lengths_are_checked(cases):
    top = model.CYCLE_COUNT_TOP
    for name, case in cases.items():
        if name != "backpressure":
            assert f"rdrange {model.ADDR_LAST_CAPTURE:x} " in case.text(), name
    _, lines, _ = segment(cases, "long_capture")
    assert f"rd {model.ADDR_LAST_CAPTURE:x} {top:x} {top:x}" in lines
    assert f"wr {model.ADDR_MAX_LOOP:x} " in cases["registers"].text()


def test_components_next_to_minimum(cases):
    words = {int(line.split()[1], 16) for line in cases["cancel"].text().splitlines()
             if line.startswith("re ")}
    for value in [0x8000 | 1 << bit for bit in range(15)] + [0]:
        assert model.re_word(*[model.to_signed(value, 16)] * 4) in words, hex(value)


def test_early_abort_follows_its_capture(cases):
    lines = [line for line in segment(cases, "early_abort")[1]
             if not line.startswith(("#", "rpt ", "rssi "))]
    headers = [number for number, line in enumerate(lines) if line.startswith("hdr ")]
    assert len(headers) == 3
    first, aborted, last = headers
    assert aborted == first + 721
    beats = lines[aborted + 1:aborted + 8]
    tags = [int(line.split()[1], 16) for line in beats]
    shift = model.parse_header(int(lines[aborted].split()[1], 16))[2]
    expected = [model.re_tag(1, sc, shift) for sc in range(7)]
    assert tags[:6] == expected[:6] and tags[6] == expected[6] ^ 0x10
    assert lines[aborted + 8:last] == ["idle 9"]


def test_empty_capture_case(cases):
    case, lines, records = segment(cases, "empty_capture")
    carriers = {model.parse_header(int(line.split()[1], 16))[0]
                for line in lines if line.startswith("hdr ")}
    listed = {model.parse_entry(bits)["carrier"]
              for bits in case.model.cell_bits if bits is not None}
    assert len(carriers - listed) == 1
    assert {record["count"] for record in records} == {2}


def test_long_capture_holds_past_the_counters(cases):
    lines = segment(cases, "long_capture")[1]
    top = model.CYCLE_COUNT_TOP
    for address in (model.ADDR_LAST_CAPTURE, model.ADDR_MAX_LOOP):
        assert f"rd {address:x} {top:x} {top:x}" in lines
    assert f"rd {model.ADDR_MAX_LOOP:x} 0 {top:x}" in lines

    # every stretch without a beat stays well inside the testbench's watchdog
    quiet = longest = 0
    for line in lines:
        name, *fields = line.split()
        if name == "idle":
            quiet += int(fields[0], 16)
            longest = max(longest, quiet)
        elif name in ("re", "beat", "hdr"):
            quiet = 0
    assert longest < 20000
    assert sum(int(line.split()[1], 16) for line in lines if line.startswith("idle ")) > top


# ======================================================================
# Races with the filter's period ends
# ======================================================================

def replay_with(case, old, new):
    """Beats and records of a case replayed with one place line changed."""
    lines = case.text().splitlines()
    assert lines.count(model.PLACE_PREFIX + old) == 1, old
    lines[lines.index(model.PLACE_PREFIX + old)] = model.PLACE_PREFIX + new
    replayed = model.NcmModel()
    replayed.replay(lines)
    return replayed


def test_placements_are_checked():
    state = model.NcmModel()
    for fields in (("commit", "3", "late"), ("control", "4", "before", "2"), ("weight", "1")):
        with pytest.raises(ValueError):
            state.place(*fields)
    state.place("control", "4", "after", "1")
    with pytest.raises(ValueError):
        state.write(model.ADDR_CONTROL, 5)


def test_races_need_a_placement(cases):
    for name, kind in (("commit_race", "commit"), ("filter_race", "control"),
                       ("filter_race", "newer")):
        host, scenario, _ = segment(cases, name)
        assert any(line.startswith(model.PLACE_PREFIX + kind) for line in scenario)
        lines = [line for line in host.text().splitlines()
                 if not line.startswith(model.PLACE_PREFIX + kind)]
        with pytest.raises(model.Ambiguous):
            model.NcmModel().replay(lines)


def test_order_race_takes_one_order(cases):
    case, lines, _ = segment(cases, "filter_race")
    text = "\n".join(lines)
    stated = "newer 0 1 2 3 4 5 6 7"
    assert f"idle {gen_cases.ORDER_GAP:x}\n{model.PLACE_PREFIX}{stated}\nhdr " in text
    for newer in ("0 1 2 3 4 5", "0 1 2 3 4 5 6", "0 1 2 3 4 5 6 7 8", "0 1 2 3 4 5 6 7 8 9"):
        replayed = replay_with(case, stated, f"newer {newer}")
        assert replayed.report_beats == case.model.report_beats, newer

    # a mix against W's order is allowed too, and gives another order
    replayed = replay_with(case, stated, "newer 0 1 2 3 4 5 7")
    entries = [record["entry"] for record in replayed.records[-10:]]
    assert entries == [0, 1, 2, 3, 4, 5, 7, 6, 8, 9]


def test_commit_race_outcomes(cases):
    _, _, stated = segment(cases, "commit_race")
    probe = gen_cases.commit_race(gen_cases.Case("probe", "probe"), side="last")
    later = probe.model
    sides = [side for _, _, side in gen_cases.COMMITS]
    assert "first" in sides
    assert (len(stated), len(later.records)) == (12 - sides.count("first"), 12)

    # period end first, the committed cells give records filtered from the old state
    order = [record["entry"] for record in stated[:6]]
    first_period = {record["entry"]: record for record in later.records[:6]}
    second_period = {record["entry"]: record for record in later.records[6:12]}
    assert set(second_period) == set(first_period) == set(order)
    for position, _, _ in gen_cases.COMMITS:
        entry = order[position - 1]
        old = [value << 16 for value in first_period[entry]["filtered"]]
        record = second_period[entry]
        kept = [model.filter_output(model.filter_update(
            model.to_signed(old[j], 32), record["measurements"][j], gen_cases.COMMIT_FILTER_K, True))
            for j in range(4)]
        assert record["filtered"] == kept

    # commit first, the cell gives no record in the second period
    taken = {record["entry"]: record for record in stated[6:]}
    for (position, _, side) in gen_cases.COMMITS:
        entry = order[position - 1]
        if side == "first":
            assert entry not in taken
        else:
            assert taken[entry]["filtered"] == second_period[entry]["filtered"]


def test_weight_race_keeps_one_weight(cases):
    case, _, _ = segment(cases, "filter_race")
    start = case.segments["filter_race"][1]
    weighted = slice(start + 10, start + 16)
    records = case.model.records[weighted]
    for value, _, position in gen_cases.WEIGHT_WRITES:
        replayed = replay_with(case, f"control {value} after {position}",
                               f"control {value} after {position - 1}")
        changed = [number for number, (first, second)
                   in enumerate(zip(records, replayed.records[weighted])) if first != second]
        assert changed == [position - 1]
        moved = replayed.records[weighted][position - 1]["filtered"]
        assert all(first != second for first, second in zip(moved, records[position - 1]["filtered"]))


def test_set_read_commit_is_taken_first(cases):
    case = cases["full_list"]
    lines = case.text().splitlines()
    stated = model.PLACE_PREFIX + "set 0 commit"
    assert lines.count(stated) == 1
    start = lines.index(stated)
    headers = [number for number in range(start, len(lines)) if lines[number].startswith("hdr ")][:2]
    write = lines.index("wrbg 404 0")
    assert headers[0] + 1 + gen_cases.SET_COMMIT_WRITE == write
    assert headers[1] - headers[0] == gen_cases.SET_COMMIT_BEATS + 2

    # read first, the cell is stale in the one-cell capture and gives no record
    replayed = replay_with(case, "set 0 commit", "set 0 read")
    assert len(replayed.records) == len(case.model.records) - 1

    # without the commit the record is filtered from the old state
    unwritten = model.NcmModel()
    unwritten.replay(lines[:write] + lines[write + 1:])
    first = case.model.records
    second = unwritten.records
    changed = [number for number, (one, other) in enumerate(zip(first, second))
               if one["filtered"] != other["filtered"]]
    assert changed and first[changed[0]]["entry"] == 0

    # the commit lands in the read of the set, so it needs its placement
    with pytest.raises(model.Ambiguous):
        model.NcmModel().replay([line for line in lines if line != stated])


def test_full_list_uses_every_entry(cases):
    lines = cases["full_list"].text().splitlines()
    entries = set()
    for line in lines:
        name, *fields = line.split()
        if name == "wr" and int(fields[0], 16) >= model.ADDR_CELL_LIST:
            entries.add((int(fields[0], 16) - model.ADDR_CELL_LIST) >> 3)
    assert entries == set(range(model.ENTRIES))
    assert cases["full_list"].summary.captures >= 16


def test_case_budget(cases):
    assert sum(case.summary.captures for case in cases.values()) <= 120
    assert sum(len(case.text()) for case in cases.values()) < 5_000_000
