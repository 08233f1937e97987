# ======================================================================
# ncm_model.py  Bit-exact reference model of Rochlitz-NCM
# ======================================================================

import functools
from dataclasses import dataclass, field

# ======================================================================
# Sizes and constants
# ======================================================================

KEPT = 271
SLOTS = 272
WORDS = 34
LANES = 8
SSS_FIRST = 72
SSS_LAST = 198
SSS_LENGTH = 127
DMRS_LENGTH = 144
SSS_BINS = 12
DMRS_BINS = 20
BINS = SSS_BINS + DMRS_BINS
FULL = 32767
MASK32 = 0xFFFFFFFF
GOLD_ADVANCE = 1600
ENTRIES = 32
BEAMS = 8
COUNT_MAX = 31

ID_VALUE = 0x4E434D01
CONTROL_RESET = 0x00000004

ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_THRESHOLD = 0x008
ADDR_STATUS = 0x00C
ADDR_DONE = 0x010
ADDR_DROPPED = 0x014
ADDR_FRAMING = 0x018
ADDR_MAX_LOOP = 0x01C
ADDR_LAST_CAPTURE = 0x020
ADDR_CELL_LIST = 0x400

# Bins 0 to 11 are SSS RB 4 to 15, bins 12 to 31 are DMRS RB 0 to 19
SSS_RECIP = [16384] + [5461] * 10 + [21845]
DMRS_RECIP = [3641] * 4 + [5461] * 12 + [3641] * 4
BIN_RECIP = SSS_RECIP + DMRS_RECIP


# ======================================================================
# Word access
# ======================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_input(value):
    value = to_signed(value, 16)
    return -FULL if value == -FULL - 1 else value


def sat16(value):
    return FULL if value > FULL else -FULL if value < -FULL else value


def split_re(data):
    return [clamp_input(data >> shift) for shift in (0, 16, 32, 48)]


def re_word(i0, q0, i1, q1):
    word = 0
    for position, value in enumerate((i0, q0, i1, q1)):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def header_word(carrier, beam, shift, eop):
    return (carrier & 7) | (beam & 7) << 3 | (shift & 3) << 6 | (eop & 1) << 8


def parse_header(data):
    return data & 7, (data >> 3) & 7, (data >> 6) & 3, (data >> 8) & 1


# ======================================================================
# Kept REs, indices and bins
# ======================================================================

def keep_flag(symbol, sc, shift):
    if symbol == 2 and 56 <= sc <= 182:
        return 1
    if symbol == 2 and 48 <= sc < 192:
        return 0
    return int(sc % 4 == shift)


HEADER_TAG = 0x8000


def re_tag(symbol, sc, shift):
    tag = symbol << 13 | sc << 5 | keep_flag(symbol, sc, shift) << 4
    if sc == 239:
        tag |= 1 << 3
        if symbol == 3:
            tag |= 1 << 2
    return tag


def parse_tag(tag):
    return {
        "header": (tag >> 15) & 1,
        "symbol": (tag >> 13) & 3,
        "sc": (tag >> 5) & 0xFF,
        "keep": (tag >> 4) & 1,
        "last_sym": (tag >> 3) & 1,
        "last_cap": (tag >> 2) & 1,
    }


def frame_positions():
    return [(symbol, sc) for symbol in (1, 2, 3) for sc in range(240)]


@functools.cache
def kept_positions(shift):
    return tuple((symbol, sc) for symbol, sc in frame_positions()
                 if keep_flag(symbol, sc, shift))


def is_sss(index):
    return SSS_FIRST <= index <= SSS_LAST


def sss_index(index):
    return index - SSS_FIRST


def dmrs_index(index):
    return index if index < SSS_FIRST else index - SSS_LENGTH


@functools.cache
def kept_bins(shift):
    # RB of a kept RE is its subcarrier div 12, which for DMRS equals the
    # position in its symbol div 3 whatever the shift
    bins = []
    for index, (symbol, sc) in enumerate(kept_positions(shift)):
        block = sc // 12
        bins.append(block - 4 if is_sss(index) else SSS_BINS + block)
    return tuple(bins)


def bank_location(index, half):
    """Bank and word of kept index i (0 to 271) in half 0 (A) or 1 (B)."""
    return index % LANES, 64 * half + index // LANES


def bin_counts(shift):
    counts = [0] * BINS
    for value in kept_bins(shift):
        counts[value] += 1
    return counts


def bin_divisor(bin_number, shift=0):
    count = bin_counts(shift)[bin_number]
    return count if bin_number < SSS_BINS else 2 * count


# ======================================================================
# SSS
# ======================================================================

@functools.cache
def sss_m_sequences():
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    for j in range(SSS_LENGTH - 7):
        x0.append(x0[j + 4] ^ x0[j])
        x1.append(x1[j + 1] ^ x1[j])
    return tuple(x0), tuple(x1)


@functools.cache
def sss_bits(pci):
    n1, n2 = divmod(pci, 3)
    m0 = 15 * (n1 // 112) + 5 * n2
    m1 = n1 % 112
    x0, x1 = sss_m_sequences()
    return tuple(x0[(n + m0) % SSS_LENGTH] ^ x1[(n + m1) % SSS_LENGTH]
                 for n in range(SSS_LENGTH))


# ======================================================================
# PBCH-DMRS
# ======================================================================

def dmrs_c_init(pci, beam):
    return (2 ** 11 * (beam + 1) * (pci // 4 + 1)
            + 2 ** 6 * (beam + 1) + pci % 4)


def gold_sequence(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> j) & 1 for j in range(31)]
    for j in range(GOLD_ADVANCE + length - 31):
        x1.append(x1[j + 3] ^ x1[j])
        x2.append(x2[j + 3] ^ x2[j + 2] ^ x2[j + 1] ^ x2[j])
    return tuple(x1[n + GOLD_ADVANCE] ^ x2[n + GOLD_ADVANCE]
                 for n in range(length))


def _gold_states_after_advance(x1_start, x2_start):
    x1 = list(x1_start)
    x2 = list(x2_start)
    for j in range(GOLD_ADVANCE):
        x1.append(x1[j + 3] ^ x1[j])
        x2.append(x2[j + 3] ^ x2[j + 2] ^ x2[j + 1] ^ x2[j])
    return x1[GOLD_ADVANCE:GOLD_ADVANCE + 31], x2[GOLD_ADVANCE:GOLD_ADVANCE + 31]


@functools.cache
def gold_x1_advanced():
    # Bit j is x1(1600 + j)
    x1, _ = _gold_states_after_advance([1] + [0] * 30, [0] * 31)
    return sum(bit << j for j, bit in enumerate(x1))


@functools.cache
def gold_x2_advance_map():
    # Entry j is the mask of c_init bits whose parity gives x2(1600 + j)
    masks = [0] * 31
    for source in range(31):
        _, x2 = _gold_states_after_advance([0] * 31,
                                           [int(j == source) for j in range(31)])
        for j, bit in enumerate(x2):
            masks[j] |= bit << source
    return tuple(masks)


def gold_x2_advanced(c_init):
    return sum((bin(mask & c_init).count("1") & 1) << j
               for j, mask in enumerate(gold_x2_advance_map()))


@functools.cache
def dmrs_bits(pci, beam):
    c = gold_sequence(dmrs_c_init(pci, beam), 2 * DMRS_LENGTH)
    return tuple((c[2 * m], c[2 * m + 1]) for m in range(DMRS_LENGTH))


# ======================================================================
# References
# ======================================================================

@functools.cache
def reference(pci, beam):
    sss = sss_bits(pci)
    dmrs = dmrs_bits(pci, beam)
    values = []
    for index in range(KEPT):
        if is_sss(index):
            values.append((1 - 2 * sss[sss_index(index)], 0))
        else:
            b0, b1 = dmrs[dmrs_index(index)]
            values.append((1 - 2 * b0, 1 - 2 * b1))
    return tuple(values)


def reference_bits(pci, beam):
    sss = sss_bits(pci)
    dmrs = dmrs_bits(pci, beam)
    bits = []
    for index in range(SLOTS):
        if index >= KEPT:
            bits.append((0, 0))
        elif is_sss(index):
            bits.append((sss[sss_index(index)], 0))
        else:
            bits.append(dmrs[dmrs_index(index)])
    return bits


def reference_words(pci, beam):
    bits = reference_bits(pci, beam)
    words = []
    for group in range(WORDS):
        word = 0
        for lane in range(LANES):
            first, second = bits[LANES * group + lane]
            word |= first << (2 * lane) | second << (2 * lane + 1)
        words.append(word)
    return words


# ======================================================================
# RSSI
# ======================================================================

def re_power(components):
    return sum(value * value for value in components)


def symbol_rssi(symbol_res):
    return sum(re_power(components) for components in symbol_res) >> 8


def capture_rssi(symbol_words):
    return sum(symbol_words) >> 2


# ======================================================================
# Pass arithmetic
# ======================================================================

@dataclass
class PassResult:
    residual: list
    sums: list
    energy: int
    residual_saturations: int = 0


def run_pass(residual, shift, previous=None, current=None):
    """One pass over the kept REs of both antennas.

    previous is (reference, estimates) of a detected cell to cancel, or None.
    current is (reference, measured) of the cell to correlate, or None.
    """
    bins = kept_bins(shift)
    sums = [[[0, 0], [0, 0]] for _ in range(BINS)]
    new_residual = []
    energy = 0
    saturations = 0
    for index in range(KEPT):
        sss = is_sss(index)
        bin_number = bins[index]
        row = residual[index]
        out = [0, 0, 0, 0]
        for antenna in (0, 1):
            r_i = row[2 * antenna]
            r_q = row[2 * antenna + 1]

            # reconstruction of the previous cell
            c_i = c_q = 0
            if previous is not None:
                u_i, u_q = previous[0][index]
                h_i, h_q = previous[1][bin_number][antenna]
                if sss:
                    c_i, c_q = u_i * h_i, u_i * h_q
                else:
                    c_i = h_i * u_i - h_q * u_q
                    c_q = h_i * u_q + h_q * u_i

            # cancel and write back
            d_i = r_i - c_i
            d_q = r_q - c_q
            n_i = sat16(d_i)
            n_q = sat16(d_q)
            saturations += (n_i != d_i) + (n_q != d_q)
            out[2 * antenna] = n_i
            out[2 * antenna + 1] = n_q
            energy += n_i * n_i + n_q * n_q

            # correlate the current cell
            if current is None:
                continue
            u_i, u_q = current[0][index]
            if sss:
                p_i, p_q = u_i * n_i, u_i * n_q
            elif current[1]:
                p_i = n_i * u_i + n_q * u_q
                p_q = n_q * u_i - n_i * u_q
            else:
                continue
            entry = sums[bin_number][antenna]
            entry[0] += p_i
            entry[1] += p_q
        new_residual.append(out)
    return PassResult(new_residual, sums, energy, saturations)


def estimate(total, recip):
    return sat16((total * recip + (1 << 15)) >> 16)


def estimates(sums):
    return [[(estimate(sums[b][a][0], BIN_RECIP[b]),
              estimate(sums[b][a][1], BIN_RECIP[b])) for a in (0, 1)]
            for b in range(BINS)]


def estimate_saturations(sums):
    count = 0
    for b in range(BINS):
        for a in (0, 1):
            for part in (0, 1):
                raw = (sums[b][a][part] * BIN_RECIP[b] + (1 << 15)) >> 16
                count += abs(raw) > FULL
    return count


def cell_energies(h):
    e_sss = sum(h_i * h_i + h_q * h_q for b in range(SSS_BINS)
                for h_i, h_q in h[b]) >> 8
    e_dmrs = sum(h_i * h_i + h_q * h_q for b in range(SSS_BINS, BINS)
                 for h_i, h_q in h[b]) >> 8
    return e_sss, e_dmrs


def inoise(energy):
    return energy >> 12


def is_detected(e_sss, e_dmrs, threshold):
    return e_sss + e_dmrs >= threshold


@dataclass
class CellResult:
    entry: int
    pci: int
    measured: bool
    e_sss: int = 0
    e_dmrs: int = 0
    e_in: int = 0
    detected: bool = False
    estimates: list = None


@dataclass
class ProcessStats:
    residual_saturations: int = 0
    estimate_saturations: int = 0


def process_cells(residual, shift, beam, cells, threshold, stats=None):
    """All passes of a capture. cells is a list of (entry, pci, measured) in order."""
    results = []
    previous = None
    pending_cell = None
    for k in range(len(cells) + 1):
        current = None
        if k < len(cells):
            entry, pci, measured = cells[k]
            current = (reference(pci, beam), measured)
        step = run_pass(residual, shift, previous, current)
        residual = step.residual
        if stats is not None:
            stats.residual_saturations += step.residual_saturations
        if pending_cell is not None:
            pending_cell.e_in = inoise(step.energy)
            results.append(pending_cell)
        if current is None:
            break
        h = estimates(step.sums)
        if stats is not None:
            stats.estimate_saturations += estimate_saturations(step.sums)
        e_sss, e_dmrs = cell_energies(h)
        detected = is_detected(e_sss, e_dmrs, threshold)
        pending_cell = CellResult(entry, pci, measured, e_sss, e_dmrs, 0,
                                  detected, h)
        previous = (current[0], h) if detected else None
    return results, residual


# ======================================================================
# Cell order
# ======================================================================

def order_key(filter_valid, rsrp, rank):
    if filter_valid:
        return 1 << 16 | ((rsrp + 0x8000) & 0xFFFF)
    return 31 - (rank & 31)


def cell_order(keys):
    """keys is a list of (entry, key); returns the entries in processing order."""
    return [entry for entry, key in sorted(keys, key=lambda item: (-item[1], item[0]))]


# ======================================================================
# Energy accumulator
# ======================================================================

@dataclass
class EnergySums:
    s: int = 0
    count: int = 0
    d: int = 0
    n: int = 0
    r: int = 0


def accumulate(sums, e_sss, e_dmrs, e_in, cap_rssi):
    base = sums if sums is not None else EnergySums()
    return EnergySums((base.s + e_sss) & MASK32,
                      min(COUNT_MAX, base.count + 1),
                      (base.d + e_dmrs) & MASK32,
                      (base.n + e_in) & MASK32,
                      (base.r + cap_rssi) & MASK32)


def accumulate_cell(sums, e_sss, e_dmrs, e_in, cap_rssi, eop, pending):
    """Returns (period ends, stored sums); the stored sums are None when invalid."""
    if not eop and pending:
        ended = [sums] if sums is not None and sums.count > 0 else []
        return ended, accumulate(None, e_sss, e_dmrs, e_in, cap_rssi)
    new = accumulate(sums, e_sss, e_dmrs, e_in, cap_rssi)
    if eop:
        return [new], None
    return [], new


# ======================================================================
# Measurements and filter
# ======================================================================

def recip(count):
    return (2 * 65536 + count) // (2 * count)


def lg(value):
    if value == 0:
        return 0
    position = value.bit_length() - 1
    if position >= 8:
        fraction = (value >> (position - 8)) & 0xFF
    else:
        fraction = (value << (8 - position)) & 0xFF
    return position << 8 | fraction


def measurement_values(sums):
    factor = recip(sums.count)
    rsrp = min(MASK32, ((sums.s + sums.d) * factor) >> 16)
    rssi = (sums.r * factor) >> 16
    interference = (sums.n * factor) >> 16
    return rsrp, rssi, interference


def measurements(sums):
    """Returns M_RSRP, M_RSSI, M_RSRQ, M_SINR in Q8.8 log2 units."""
    rsrp, rssi, interference = measurement_values(sums)
    return (lg(rsrp), lg(rssi), lg(rsrp) - lg(rssi),
            lg(rsrp) - lg(interference))


def filter_update(state, value, k, valid):
    target = value << 16
    if not valid or k == 0:
        return target
    result = state + ((target - state) >> k)
    assert -(1 << 31) <= result < (1 << 31)
    return result


def filter_output(state):
    return (state >> 16) & 0xFFFF


# ======================================================================
# Records
# ======================================================================

def pack_record(seq, entry, pci, carrier, beam, sat, count, rsrp, rssi, rsrq, sinr):
    beat0 = (0 | (seq & 0xFF) << 1 | (entry & 31) << 9 | (pci & 0x3FF) << 14
             | (carrier & 7) << 24 | (beam & 7) << 27 | (sat & 1) << 30
             | (count & 31) << 31 | (rsrp & 0xFFFF) << 48)
    beat1 = (1 | (seq & 0xFF) << 1 | (rssi & 0xFFFF) << 16
             | (rsrq & 0xFFFF) << 32 | (sinr & 0xFFFF) << 48)
    return beat0, beat1


def unpack_record(beat0, beat1):
    return {
        "index0": beat0 & 1,
        "index1": beat1 & 1,
        "seq": (beat0 >> 1) & 0xFF,
        "seq1": (beat1 >> 1) & 0xFF,
        "entry": (beat0 >> 9) & 31,
        "pci": (beat0 >> 14) & 0x3FF,
        "carrier": (beat0 >> 24) & 7,
        "beam": (beat0 >> 27) & 7,
        "sat": (beat0 >> 30) & 1,
        "count": (beat0 >> 31) & 31,
        "zero0": (beat0 >> 36) & 0xFFF,
        "rsrp": to_signed(beat0 >> 48, 16),
        "zero1": (beat1 >> 9) & 0x7F,
        "rssi": to_signed(beat1 >> 16, 16),
        "rsrq": to_signed(beat1 >> 32, 16),
        "sinr": to_signed(beat1 >> 48, 16),
    }


# ======================================================================
# Cell-list entries
# ======================================================================

def cell_entry(pci, carrier, rank, valid=1, spare=0):
    return (pci & 0x3FF) | (carrier & 7) << 10 | (rank & 31) << 13 \
        | (valid & 1) << 18 | (spare & ((1 << 27) - 1)) << 19


def parse_entry(bits):
    return {"pci": bits & 0x3FF, "carrier": (bits >> 10) & 7,
            "rank": (bits >> 13) & 31, "valid": (bits >> 18) & 1}


# ======================================================================
# Timing bounds used for the determinism checks
# ======================================================================

PASS_CYCLES = 46
MARGIN = 200
PACED_HEADER = 799
REGISTER_CYCLES = 50
INFINITE = float("inf")
QUEUE_RECORDS_LOW = 32
QUEUE_RECORDS_HIGH = 34


class Ambiguous(Exception):
    """An expected output would depend on cycle timing."""


# A case comment that fixes the outcome of a race, see NcmModel.place
PLACE_PREFIX = "# place "


def processing_cycles(cells):
    # Bounds from the first pass to the release of the half, plus hand-over
    if cells == 0:
        return 0, 16
    return cells * PASS_CYCLES + 34, cells * PASS_CYCLES + PASS_CYCLES + 16


# Latest release of a capture without cells after its hand-over time,
# which the model takes 4 cycles after the last RE, while the hand-over
# itself may come up to 40 cycles after it
HAND_OVER_CYCLES = 50

# Cell-set read: cycles of an entry outside the set, of the first cell of
# the set (one more for each cell before it), and the latest end after
# the header. A capture's first read comes within FIRST_READ_CYCLES of
# the end of its read.
READ_OUTSIDE_CYCLES = 4
READ_CELL_CYCLES = 9
READ_LIMIT_CYCLES = 1100
FIRST_READ_CYCLES = 48

# LAST_CAPTURE_CYCLES and MAX_LOOP_CYCLES saturate here
CYCLE_COUNT_TOP = 0xFFFF


# ======================================================================
# Block-level transaction model
# ======================================================================

@dataclass
class Capture:
    carrier: int
    beam: int
    shift: int
    eop: int
    has_half: bool
    header_time: int
    cells: list = field(default_factory=list)
    stale: set = field(default_factory=set)
    symbol: int = 1
    sc: int = 0
    power: int = 0
    symbol_words: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    hand_time: float = 0
    start: tuple = (0, 0)
    end: tuple = (0, 0)
    read_end: tuple = (0, 0)
    duration: tuple = (0, 0)
    stalled: bool = False
    resume: float = None
    records: int = 0
    cap_rssi: int = 0
    results: list = field(default_factory=list)
    replaced: dict = field(default_factory=dict)
    weights: list = field(default_factory=list)
    key_choices: dict = field(default_factory=dict)


class NcmModel:
    """Block model driven by the case commands, in capture order."""

    def __init__(self):
        self.report_beats = []
        self.rssi_words = []
        self.records = []
        self.stats = ProcessStats()
        self.now = 0
        self.pace_cycles = 0
        self.last_header = None
        self.ready_pattern = "1"
        self.queue_records = 0
        self.last_commit = None
        self.dropped_total = 0
        self.framing_total = 0
        self._reset_core()

    # ------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------

    def _reset_core(self):
        self.control = CONTROL_RESET
        self.threshold = 0
        self.core_reset_flag = 1
        self.captures_done = 0
        self.captures_dropped = 0
        self.framing_errors = 0
        self.loop_cycles = 0
        self.last_cycles = 0
        self.loop_write_time = None
        self.read_end = 0
        self.control_written = False
        self.cell_valid = [False] * ENTRIES
        self.cell_bits = [None] * ENTRIES
        self.holding = 0
        self.energy = {}
        self.filter_state = {}
        self.pending = {}
        self.placed_commits = {}
        self.placed_weights = []
        self.newer_keys = None
        self.placed_read = None
        self.landing = None
        self.seq = 0
        self.open = None
        self.inflight = []

    # ------------------------------------------------------------------
    # Timing tracker
    # ------------------------------------------------------------------

    # end is the release of the half. A capture without cells releases it
    # at hand-over, but not before its set read has ended and the capture
    # ahead of it has started, and it takes its pending flag then.
    def _schedule(self):
        previous_start = (0, 0)
        previous_end = (0, 0)
        for capture in self.inflight:
            read_end = capture.read_end
            if not capture.cells:
                release = (max(capture.hand_time, read_end[0], previous_start[0]),
                           max(capture.hand_time + HAND_OVER_CYCLES, read_end[1],
                               previous_start[1]))
                capture.start = capture.end = release
                previous_start = release
                previous_end = (max(previous_end[0], release[0]),
                                max(previous_end[1], release[1]))
                continue
            start = (max(capture.hand_time, previous_end[0], read_end[0]),
                     max(capture.hand_time, previous_end[1], read_end[1] + FIRST_READ_CYCLES))
            capture.start = start
            previous_start = start
            if capture.stalled and capture.resume is None:
                capture.end = (INFINITE, INFINITE)
            elif capture.stalled:
                capture.end = (max(start[0], capture.resume),
                               max(start[1], capture.resume) + capture.duration[1])
            else:
                capture.end = (start[0] + capture.duration[0],
                               start[1] + capture.duration[1])
            previous_end = capture.end

    def _retire(self):
        self._schedule()
        kept = []
        for capture in self.inflight:
            if capture.end[1] + MARGIN > self.now:
                kept.append(capture)
            else:
                self._count_cycles(capture)
        self.inflight = kept

    # A stalled capture's first read comes before the stall, and the pass
    # that it holds ends before its passes would have ended unstalled, so
    # both counts have lower bounds from the release of rpt_ready
    def _count_cycles(self, capture):
        self.last_cycles = None
        if not capture.cells or not capture.stalled:
            return
        latest_read = capture.start[1] + MARGIN
        if capture.resume - latest_read >= CYCLE_COUNT_TOP:
            self.last_cycles = CYCLE_COUNT_TOP
        written = self.loop_write_time is not None and self.loop_write_time >= capture.hand_time
        if capture.resume - latest_read - capture.duration[1] >= CYCLE_COUNT_TOP and not written:
            self.loop_cycles = CYCLE_COUNT_TOP

    def _margin(self):
        return 0 if self.pace_cycles >= PACED_HEADER else MARGIN

    def _half_state(self, capture, margin):
        """1 when certainly busy, 0 when certainly free, None otherwise."""
        if capture.end[0] > self.now + margin:
            return 1
        if capture.end[1] + margin <= self.now:
            return 0
        return None

    def _advance(self, cycles):
        self.now += cycles

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------

    def write(self, address, data, background=False):
        address &= 0xFFC
        data &= MASK32
        if not background:
            self._advance(REGISTER_CYCLES)
        self._retire()
        if address == ADDR_CONTROL:
            self._weight_write(data & 0xF)
            self.control = data & 0xF
            self.control_written = True
        elif address == ADDR_THRESHOLD:
            self.threshold = data
        elif address == ADDR_STATUS:
            if data & 1:
                self.core_reset_flag = 0
        elif address == ADDR_DONE:
            self.captures_done = 0
        elif address == ADDR_DROPPED:
            self.captures_dropped = 0
        elif address == ADDR_FRAMING:
            self.framing_errors = 0
        elif address == ADDR_MAX_LOOP:
            busy = any(capture.cells for capture in self.inflight)
            self.loop_cycles = None if busy else 0
            self.loop_write_time = self.now
        elif ADDR_CELL_LIST <= address < ADDR_CELL_LIST + 8 * ENTRIES:
            entry = (address - ADDR_CELL_LIST) >> 3
            if address & 4:
                self._commit(entry, (data & 0x3FFF) << 32 | self.holding, background)
            else:
                self.holding = data

    def _commit(self, entry, bits, background):
        # A background commit lands up to one access time after it is issued
        placed = self.placed_commits.pop(entry, None)
        for capture in self.inflight:
            if placed is not None and capture is placed[1]:
                continue
            if any(cell[0] == entry for cell in capture.cells):
                if capture.end[1] + MARGIN > self.now:
                    raise Ambiguous(f"commit to entry {entry} during processing")
        # A commit placed in the next set read leaves the capture being
        # filled as it was, and the next header takes the stated side
        if self.placed_read is not None and self.placed_read[0] == entry:
            if self.open is None or any(cell[0] == entry for cell in self.open.cells):
                raise ValueError(f"commit to entry {entry} placed in a set read it does not meet")
            held = {beam: self.filter_state.get((entry, beam)) for beam in range(BEAMS)}
            self.landing = (entry, self.placed_read[1], self.cell_bits[entry],
                            self.cell_valid[entry], held)
            self.placed_read = None
            self._clear_entry(entry, bits)
            return
        if self.open is not None and self.open.has_half:
            if self.now < self.open.header_time + MARGIN:
                raise Ambiguous(f"commit to entry {entry} near the read of the set")
            if any(cell[0] == entry for cell in self.open.cells):
                self.open.stale.add(entry)
        if background:
            self.last_commit = self.now
        self._clear_entry(entry, bits)

    def _clear_entry(self, entry, bits):
        self.cell_bits[entry] = bits
        self.cell_valid[entry] = bool((bits >> 18) & 1)
        for beam in range(BEAMS):
            self.energy.pop((entry, beam), None)
            self.filter_state.pop((entry, beam), None)

    def _weight_write(self, value):
        if self.placed_weights:
            placed_value, _, capture = self.placed_weights.pop(0)
            if capture is None or placed_value != value:
                raise ValueError(f"CONTROL write of {value} does not match its placement")
            return
        for capture in self.inflight:
            if capture.records and capture.end[1] + MARGIN > self.now:
                raise Ambiguous("CONTROL write during period ends")

    # ------------------------------------------------------------------
    # Races fixed by the case
    # ------------------------------------------------------------------

    def place(self, kind, *fields):
        """Takes one of the outcomes that a race allows, from a place line.

        commit E first|last: the next commit to entry E lands in the
        processing of the next capture that holds E, before or after that
        capture's result of E has passed the filter's state write.
        control K after N: the next CONTROL write, of FILTER_K = K, lands
        after the first N period ends of the next capture with cells and
        before the rest.
        newer E...: the next order read that meets a period end of its
        beam takes the updated key of the entries listed and the older key
        of every other entry.
        set E commit|read: the next commit to entry E lands in the set read
        of the next capture that has a half, before or after the read of E.
        The capture being filled when the commit is issued must not hold E.
        """
        if kind == "commit":
            entry, side = fields
            if side not in ("first", "last"):
                raise ValueError(f"commit placement {side}")
            self.placed_commits[int(entry)] = [side, None]
        elif kind == "control":
            value, word, after = fields
            if word != "after":
                raise ValueError(f"control placement {word}")
            self.placed_weights.append([int(value), int(after), None])
        elif kind == "newer":
            self.newer_keys = {int(entry) for entry in fields}
        elif kind == "set":
            entry, side = fields
            if side not in ("commit", "read"):
                raise ValueError(f"set placement {side}")
            self.placed_read = (int(entry), side)
        else:
            raise ValueError(f"unknown placement {kind}")

    def _apply_placements(self, capture):
        for entry, placed in self.placed_commits.items():
            if placed[1] is None and any(cell[0] == entry for cell in capture.cells):
                placed[1] = capture
                if placed[0] == "first":
                    capture.stale.add(entry)
        for placed in self.placed_weights:
            if placed[2] is None:
                placed[2] = capture
                capture.weights.append((placed[1], placed[0]))

    def _weight(self, capture):
        k = self.control & 0xF
        for after, value in capture.weights:
            if capture.records >= after:
                k = value
        return k

    def read(self, address):
        """Returns (value, mask of the bits that are certain)."""
        address &= 0xFFC
        self._advance(REGISTER_CYCLES)
        self._retire()
        if address == ADDR_ID:
            return ID_VALUE, MASK32
        if address == ADDR_CONTROL:
            # Bits 31:4 are checked only at their reset value
            return self.control, 0xF if self.control_written else MASK32
        if address == ADDR_THRESHOLD:
            return self.threshold, MASK32
        if address == ADDR_STATUS:
            busy_known = not self.inflight and self.open is None
            return self.core_reset_flag, 7 if busy_known else 1
        quiet = 0xFFFF if self._quiet() else 0
        if address == ADDR_DONE:
            return self.captures_done, quiet
        if address == ADDR_DROPPED:
            return self.captures_dropped, quiet
        if address == ADDR_FRAMING:
            return self.framing_errors, quiet
        if address == ADDR_MAX_LOOP:
            return self._cycle_count(self.loop_cycles, quiet)
        if address == ADDR_LAST_CAPTURE:
            return self._cycle_count(self.last_cycles, quiet)
        if ADDR_CELL_LIST <= address < ADDR_CELL_LIST + 8 * ENTRIES:
            entry = (address - ADDR_CELL_LIST) >> 3
            bits = self.cell_bits[entry]
            if bits is None:
                return 0, 0
            if address & 4:
                return (bits >> 32) & 0x3FFF, 0x3FFF
            value = bits & MASK32 & ~(1 << 18) | int(self.cell_valid[entry]) << 18
            return value, MASK32
        return 0, MASK32

    @staticmethod
    def _cycle_count(value, quiet):
        return (0, 0) if value is None else (value, quiet)

    def _quiet(self):
        return not self.inflight and self.open is None

    # ------------------------------------------------------------------
    # Stream commands
    # ------------------------------------------------------------------

    def idle(self, cycles):
        self._advance(cycles)
        self._retire()

    def pace(self, cycles):
        self.pace_cycles = cycles

    def ready(self, pattern):
        self._retire()
        if self.ready_pattern == "0" and pattern != "0":
            for capture in self.inflight:
                if capture.stalled and capture.resume is None:
                    capture.resume = self.now
            self.queue_records = 0
        if pattern == "0" and self.ready_pattern != "0":
            for capture in self.inflight:
                if capture.records and capture.end[1] + MARGIN > self.now:
                    raise Ambiguous("rpt_ready falls while records are produced")
            self.queue_records = 0
        self.ready_pattern = pattern
        self._schedule()

    def drain(self):
        self._schedule()
        if self.open is not None:
            raise Ambiguous("drain with a capture open")
        ends = [c.end[1] for c in self.inflight]
        if any(end == INFINITE for end in ends):
            raise Ambiguous("drain while processing is stalled")
        self.now = max([self.now] + ends) + MARGIN
        for capture in self.inflight:
            self._count_cycles(capture)
        self.inflight = []

    def core_reset(self, cycles):
        self._advance(cycles + 5)
        self._reset_core()
        self.queue_records = 0
        self.last_header = None

    def ctrl_reset(self, cycles):
        self._advance(4 * cycles + 16)

    def header(self, data):
        if self.pace_cycles and self.last_header is not None:
            self.now = max(self.now, self.last_header + self.pace_cycles)
        self._advance(1)
        self._retire()
        if self.last_commit is not None and self.now < self.last_commit + REGISTER_CYCLES + MARGIN:
            raise Ambiguous("commit near the read of the set")
        aborted_half = False
        if self.open is not None:
            aborted_half = self.open.has_half
            self._framing_error()
        self.last_header = self.now
        carrier, beam, shift, eop = parse_header(data)
        states = [self._half_state(c, self._margin()) for c in self.inflight]
        busy = states.count(1)
        unsure = states.count(None)
        if aborted_half and busy + unsure > 0:
            raise Ambiguous("header needs the half of the capture it aborts")
        if busy < 2 <= busy + unsure:
            raise Ambiguous(f"half release near cycle {self.now}")
        has_half = busy < 2
        capture = Capture(carrier, beam, shift, eop, has_half, self.now)
        if has_half:
            self._read_set(capture)
        self.open = capture

    def re(self, data):
        capture = self.open
        if capture is None:
            self._advance(1)
            return
        self.beat(re_tag(capture.symbol, capture.sc, capture.shift), data)

    def beat(self, tag, data):
        if tag & HEADER_TAG:
            self.header(data)
            return
        self._advance(1)
        capture = self.open
        if capture is None:
            return
        fields = parse_tag(tag)
        expected_last_cap = int(capture.symbol == 3 and capture.sc == 239)
        in_frame = (fields["symbol"] == capture.symbol and fields["sc"] == capture.sc
                    and fields["keep"] == keep_flag(capture.symbol, capture.sc, capture.shift)
                    and fields["last_sym"] == int(capture.sc == 239)
                    and fields["last_cap"] == expected_last_cap)
        if not in_frame:
            self._framing_error()
            return
        components = split_re(data)
        capture.power += re_power(components)
        if fields["keep"]:
            capture.kept.append(components)
        if capture.sc == 239:
            word = capture.power >> 8
            capture.symbol_words.append(word)
            self.rssi_words.append(word)
            capture.power = 0
            if capture.symbol == 3:
                self._capture_end()
                return
            capture.symbol += 1
            capture.sc = 0
        else:
            capture.sc += 1

    # ------------------------------------------------------------------
    # Capture end, discard and hand-over
    # ------------------------------------------------------------------

    def _set_pending(self, capture):
        key = (capture.carrier, capture.beam, capture.shift)
        for other in self.inflight:
            if (other.carrier, other.beam, other.shift) == key \
                    and other.start[1] + MARGIN > self.now:
                raise Ambiguous(f"pending period end of {key} meets a waiting capture")
        self.pending[key] = True

    def _framing_error(self):
        capture = self.open
        self.open = None
        self.framing_errors = min(0xFFFF, self.framing_errors + 1)
        self.framing_total += 1
        if capture.eop:
            self._set_pending(capture)

    # A capture without a half that breaks framing counts as a framing error
    # only, which is a proposal of this model

    def _capture_end(self):
        capture = self.open
        self.open = None
        if not capture.has_half:
            self.captures_dropped = min(0xFFFF, self.captures_dropped + 1)
            self.dropped_total += 1
            if capture.eop:
                self._set_pending(capture)
            return
        if self.last_commit is not None and self.last_commit + REGISTER_CYCLES + 20 > self.now:
            raise Ambiguous("commit too close to the hand-over")
        capture.hand_time = self.now + 4
        capture.duration = processing_cycles(len(capture.cells))
        self._process(capture)
        self.inflight.append(capture)
        self._stall_check(capture)
        self._schedule()

    def _stall_check(self, capture):
        if self.ready_pattern != "0" or capture.records == 0:
            return
        before = self.queue_records
        after = before + capture.records
        self.queue_records = after
        if any(c.stalled and c.resume is None for c in self.inflight[:-1]):
            return
        if after <= QUEUE_RECORDS_LOW:
            return
        if before <= QUEUE_RECORDS_LOW and after > QUEUE_RECORDS_HIGH:
            capture.stalled = True
            return
        raise Ambiguous("report queue fills near its capacity")

    # ------------------------------------------------------------------
    # Cell set and processing
    # ------------------------------------------------------------------

    def _read_set(self, capture):
        updating = [other for other in self.inflight
                    if other.carrier == capture.carrier and other.beam == capture.beam
                    and other.records and other.end[1] + self._margin() > self.now]
        newer = self.newer_keys
        self.newer_keys = None
        if updating and newer is None:
            raise Ambiguous("order read while the same beam is processed")
        landing = self.landing
        self.landing = None
        read_bits = list(self.cell_bits)
        read_valid = list(self.cell_valid)
        held = {}
        if landing is not None and landing[1] == "read":
            read_bits[landing[0]], read_valid[landing[0]] = landing[2:4]
            held[landing[0]] = landing[4][capture.beam]
        keys = []
        cells = {}
        for entry in range(ENTRIES):
            bits = read_bits[entry]
            if not read_valid[entry] or bits is None:
                continue
            entry_fields = parse_entry(bits)
            if entry_fields["carrier"] != capture.carrier:
                continue
            state = held[entry] if entry in held else self.filter_state.get((entry, capture.beam))
            older = self._older_state(entry, capture.beam, updating, state)
            if older is not state:
                capture.key_choices[entry] = (self._key(older, entry_fields),
                                              self._key(state, entry_fields))
                if entry not in newer:
                    state = older
            keys.append((entry, self._key(state, entry_fields)))
            pci = entry_fields["pci"]
            cells[entry] = (entry, pci, pci % 4 == capture.shift)
        capture.cells = [cells[entry] for entry in cell_order(keys)]
        capture.stale.update(entry for entry in held if entry in cells)

        # The read waits for the other half's, and may end later than the
        # sum of its steps while the filter holds its state SRAM
        count = len(cells)
        steps = (ENTRIES - count) * READ_OUTSIDE_CYCLES \
            + sum(READ_CELL_CYCLES + before for before in range(count))
        latest = min(max(self.now, self.read_end) + steps + count,
                     self.now + READ_LIMIT_CYCLES)
        capture.read_end = (self.now + steps, latest)
        self.read_end = latest

    @staticmethod
    def _key(state, entry_fields):
        rsrp = to_signed(filter_output(state[0]), 16) if state else 0
        return order_key(state is not None, rsrp, entry_fields["rank"])

    @staticmethod
    def _older_state(entry, beam, updating, state):
        for other in updating:
            if (entry, beam) in other.replaced:
                return other.replaced[(entry, beam)]
        return state

    def _process(self, capture):
        key = (capture.carrier, capture.beam, capture.shift)

        # A capture without cells takes the pending flag too, at its place
        # in the capture order, and the guard of _set_pending keeps that
        # place from mattering
        pending = self.pending.pop(key, False)
        self.captures_done = (self.captures_done + 1) & 0xFFFF
        if self.loop_cycles != CYCLE_COUNT_TOP:
            self.loop_cycles = None
        self.last_cycles = None
        cap_rssi = capture_rssi(capture.symbol_words)
        capture.cap_rssi = cap_rssi
        if not capture.cells:
            return
        self._apply_placements(capture)
        results, _ = process_cells(capture.kept, capture.shift, capture.beam,
                                   capture.cells, self.threshold, self.stats)
        capture.results = results
        for result in results:
            if not result.measured or result.entry in capture.stale:
                continue
            slot = (result.entry, capture.beam)
            ended, stored = accumulate_cell(self.energy.get(slot), result.e_sss,
                                            result.e_dmrs, result.e_in, cap_rssi,
                                            capture.eop, pending)
            if stored is None:
                self.energy.pop(slot, None)
            else:
                self.energy[slot] = stored
            for sums in ended:
                if sums.count > 0:
                    self._period_end(result, capture, sums)
                    capture.records += 1

    def _period_end(self, result, capture, sums):
        slot = (result.entry, capture.beam)
        values = measurements(sums)
        old = self.filter_state.get(slot)
        k = self._weight(capture)
        new = [filter_update(old[j] if old else 0, values[j], k, old is not None)
               for j in range(4)]
        capture.replaced.setdefault(slot, old)
        self.filter_state[slot] = new
        outputs = [filter_output(state) for state in new]
        beats = pack_record(self.seq, result.entry, result.pci, capture.carrier,
                            capture.beam, 0, sums.count, *outputs)
        self.records.append({"seq": self.seq, "entry": result.entry, "pci": result.pci,
                             "beam": capture.beam, "count": sums.count,
                             "measurements": values, "filtered": outputs})
        self.report_beats.extend(beats)
        self.seq = (self.seq + 1) & 0xFF

    # ------------------------------------------------------------------
    # Case file replay
    # ------------------------------------------------------------------

    def replay(self, lines):
        """Runs the commands of a case file.

        Returns the expected report beats and RSSI words that the file
        states, and the reads whose stated value the model does not give.
        """
        expected_beats = []
        expected_words = []
        wrong_reads = []
        for line in lines:
            if line.startswith(PLACE_PREFIX):
                self.place(*line.split()[2:])
                continue
            if not line.strip() or line.startswith("#"):
                continue
            name, *fields = line.split()
            if name == "ready":
                self.ready(fields[0])
                continue
            values = [int(value, 16) for value in fields]
            if name == "wr":
                self.write(*values)
            elif name == "wrbg":
                self.write(*values, background=True)
            elif name == "rd":
                address, data, mask = values
                value, known = self.read(address)
                if mask & ~known or (value ^ data) & mask:
                    wrong_reads.append(line)
            elif name == "rdrange":
                address, low, high = values
                self.read(address)
                if low > high:
                    wrong_reads.append(line)
            elif name == "hdr":
                self.header(values[0])
            elif name == "re":
                self.re(values[0])
            elif name == "beat":
                self.beat(*values)
            elif name == "idle":
                self.idle(values[0])
            elif name == "pace":
                self.pace(values[0])
            elif name == "drain":
                self.drain()
            elif name == "corereset":
                self.core_reset(values[0])
            elif name in ("ctrlreset", "ackreset"):
                self.ctrl_reset(values[0])
            elif name == "rpt":
                expected_beats.append(values[0])
            elif name == "rssi":
                expected_words.append(values[0])
            else:
                raise ValueError(f"unknown command: {line}")
        return expected_beats, expected_words, wrong_reads
