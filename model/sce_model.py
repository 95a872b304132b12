# SCE reference model

import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# traffic
LANES = 4
STREAMS = 32
PARTS = 4
SYMBOLS = 8
TONES_PER_HOP = 408
TONES_PER_GROUP = 24
GROUPS_PER_PART = 17
GROUPS = PARTS * GROUPS_PER_PART
HOP_CENTRE = 204

# reference banks
REF_WORDS = 204
REF_WORDS_PER_PART = 51
REFS_PER_WORD = 8

# arithmetic
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
INVERSE_GAIN = 39797
RECIPROCAL = (131072, 65536, 43691, 32768, 26214, 21845, 18725, 16384)
MAX_HOPS_PER_SLOT = 8
COUNTER_MAX = 65535

# register map
ID = 0x0000
CONTROL = 0x0004
STATUS = 0x0008
COMMIT = 0x000C
MALFORMED = 0x0010
SNR_CLASS = 0x0020
LANE_DROPS = 0x0040
LEFT_OUT = 0x0050
REF_WINDOW = 0x1000
REF_WINDOW_END = 0x1CC0
TAP_BASE = (0x2000, 0x2400)
ID_BASE = 0x5CE00000
CONTROL_RESET = 3

# status bits
BANK_VALID = 1 << 0
ACTIVE_BANK = 1 << 1
COMMIT_PENDING = 1 << 2
LATE = 1 << 4
WINDOW_DROPPED = 1 << 5
LANE_MISMATCH_SHIFT = 8

# register operation kinds
OP_WRITE = 1
OP_READ = 2
OP_PORT_RESET = 3
OP_START = 4
OP_WAIT = 5
OP_END = 15

# Core cycles after a core release during which lanes are ignored, and the
# earliest first tone of a symbol-0 hop that is sure to arm combining. The
# stimulus keeps symbol-0 hops a little further away than that.
IGNORE_AFTER_RELEASE = 100
ARM_AFTER_RELEASE = 450
SYMBOL0_CLEARANCE = 500

# Core cycles after a core reset asserts by which the register port is sure
# to see it (its synchroniser plus two reg_clk cycles, with margin). A request
# that starts later waits for the core and is served after the reset.
PORT_SEES_RESET = 54

# Cycles from a hop's last tone until its last estimate has left, with margin
# over the 128-cycle latency limit and the 372-cycle readback span.
HOP_TAIL = 600

# Timing of register transfers in core cycles at the nominal reg_clk (about
# eight reg_clk cycles a transfer), and the bound used for scheduling.
TRANSFER_NOMINAL = 144
TRANSFER_MAX = 200
TRANSFER_TO_CORE = 60
REG_CLK_IN_CORE_CYCLES = 18
QUIET = 2000


class ModelError(Exception):
    pass


class AmbiguousStimulus(ModelError):
    pass


class ScheduleError(ModelError):
    pass


def read_windows(package=None):
    if package is None:
        package = Path(__file__).resolve().parent.parent / "rtl" / "sce_pkg.sv"
    text = Path(package).read_text()
    match = re.search(r"parameter\s+int\s+WIENER_WINDOWS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"WIENER_WINDOWS not found in {package}")
    return int(match.group(1))


def taps_per_class(windows):
    return 48 * windows + 24


def id_value(windows):
    return ID_BASE + 256 * windows + 1


# Scalar helpers

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturating_increment(counter):
    return min(counter + 1, COUNTER_MAX)


# CORDIC

def vector(x, y):
    x, y = int(x), int(y)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z % 65536


def rotate(x, y, angle, bits):
    x, y, angle = int(x), int(y), int(angle) % 65536
    if 16384 <= angle < 49152:
        x, y, angle = -x, -y, (angle - 32768) % 65536
    z = signed(angle, 16)
    for i, step in enumerate(ATAN_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return (sat((x * INVERSE_GAIN + 32768) >> 16, bits),
            sat((y * INVERSE_GAIN + 32768) >> 16, bits))


def sat_array(values, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(values, -high - 1, high)


def rotate_array(x, y, angle, bits):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    angle = np.asarray(angle, dtype=np.int64) % 65536
    x, y, angle = np.broadcast_arrays(x, y, angle)

    # flip the two outer quadrants by 180 degrees
    flip = (angle >= 16384) & (angle < 49152)
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)
    angle = np.where(flip, (angle - 32768) % 65536, angle)
    z = np.where(angle >= 32768, angle - 65536, angle)

    for i, step in enumerate(ATAN_TABLE):
        ahead = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(ahead, x - y_shift, x + y_shift),
                   np.where(ahead, y + x_shift, y - x_shift),
                   np.where(ahead, z - step, z + step))

    return (sat_array((x * INVERSE_GAIN + 32768) >> 16, bits),
            sat_array((y * INVERSE_GAIN + 32768) >> 16, bits))


# Hop arithmetic

def ls_estimate(tone_i, tone_q, ref_i, ref_q):
    tone_i = np.asarray(tone_i, dtype=np.int64)
    tone_q = np.asarray(tone_q, dtype=np.int64)
    ref_i = np.asarray(ref_i, dtype=np.int64)
    ref_q = np.asarray(ref_q, dtype=np.int64)
    h_i = (tone_i * ref_i + tone_q * ref_q + 16) >> 5
    h_q = (tone_q * ref_i - tone_i * ref_q + 16) >> 5
    return h_i, h_q


def slope_angle(h_i, h_q):
    coarse_i = np.asarray(h_i, dtype=np.int64) >> 6
    coarse_q = np.asarray(h_q, dtype=np.int64) >> 6
    sum_i = int(np.sum(coarse_i[1:] * coarse_i[:-1] + coarse_q[1:] * coarse_q[:-1]))
    sum_q = int(np.sum(coarse_q[1:] * coarse_i[:-1] - coarse_i[1:] * coarse_q[:-1]))
    return vector(sum_i, sum_q)


def derotation_angles(slope):
    tones = np.arange(TONES_PER_HOP, dtype=np.int64)
    return ((HOP_CENTRE - tones) * slope) % 65536


def derotate(h_i, h_q, slope):
    return rotate_array(h_i, h_q, derotation_angles(slope), 16)


def window_span(group, windows):
    low = max(0, TONES_PER_GROUP * group - 12 * (windows - 1))
    high = min(TONES_PER_HOP - 1, TONES_PER_GROUP * group + 23 + 12 * (windows - 1))
    return low, high


def tap_index(group, tone, windows):
    first_edge = 24 * windows
    last_edge = first_edge + 12 * windows + 12
    if group == 0:
        return first_edge + tone
    if group == GROUPS_PER_PART - 1:
        return last_edge + tone - 384 + 12 * (windows - 1)
    return tone - TONES_PER_GROUP * group + 12 * (windows - 1)


def wiener_matrix(taps, windows):
    if len(taps) != taps_per_class(windows):
        raise ModelError(f"{len(taps)} taps given, {taps_per_class(windows)} needed")
    matrix = np.zeros((GROUPS_PER_PART, TONES_PER_HOP), dtype=np.int64)
    for group in range(GROUPS_PER_PART):
        low, high = window_span(group, windows)
        for tone in range(low, high + 1):
            matrix[group, tone] = taps[tap_index(group, tone, windows)]
    return matrix


def interpolate(d_i, d_q, matrix):
    acc_i = matrix @ np.asarray(d_i, dtype=np.int64)
    acc_q = matrix @ np.asarray(d_q, dtype=np.int64)
    return sat_array((acc_i + 65536) >> 17, 14), sat_array((acc_q + 65536) >> 17, 14)


def hop_groups(tone_i, tone_q, ref_i, ref_q, matrix):
    h_i, h_q = ls_estimate(tone_i, tone_q, ref_i, ref_q)
    slope = slope_angle(h_i, h_q)
    d_i, d_q = derotate(h_i, h_q, slope)
    v_i, v_q = interpolate(d_i, d_q, matrix)
    return v_i, v_q, slope


def phase_step(v_i, v_q, reference):
    ref_i, ref_q = reference
    first_i, first_q = int(v_i[0]), int(v_q[0])
    product_i = first_i * ref_i + first_q * ref_q
    product_q = first_q * ref_i - first_i * ref_q
    theta = vector(product_i, product_q)
    e_i, e_q = rotate_array(v_i, v_q, (-theta) % 65536, 14)
    return e_i, e_q, theta


# Combining

def mean(total, count):
    return sat((total * RECIPROCAL[count - 1] + 32768) >> 16, 15)


def blend(average, target, shift):
    if shift == 0:
        return target
    return sat(average + ((target - average + (1 << (shift - 1))) >> shift), 15)


def estimate_of(combined):
    return sat((combined + 1) >> 1, 14)


# Port formats

def tone_tag(stream, part, symbol, first, last):
    return (stream << 7) | (part << 5) | (symbol << 2) | (int(first) << 1) | int(last)


def split_tone_tag(tag):
    return (tag >> 7) & 31, (tag >> 5) & 3, (tag >> 2) & 7, (tag >> 1) & 1, tag & 1


def estimate_tag(stream, group, symbol, last):
    return (stream << 11) | (group << 4) | (symbol << 1) | int(last)


def estimate_data(value_i, value_q):
    return ((value_i & 0x3FFF) << 14) | (value_q & 0x3FFF)


def unpack_reference(word):
    values = []
    for index in range(REFS_PER_WORD):
        value = (word >> (16 * index)) & 0xFFFF
        values.append((signed(value >> 8, 8), signed(value, 8)))
    return values


@dataclass
class Decision:
    lane: int
    stream: int
    part: int
    symbol: int
    outcome: str
    fold: bool = False
    aligned: bool = False
    count_before: int = 0
    count_after: int = 0
    reference: str = ""
    reference_value: tuple | None = None
    hidden: str = ""
    groups: list = field(default_factory=list)


@dataclass
class CombinedHop:
    stream: int
    part: int
    fold: bool
    aligned: bool
    count: int
    edge_average: tuple
    edge_total: tuple


class Partition:
    def __init__(self, lane):
        self.lane = lane
        self.clear()

    def clear(self):
        self.average = np.zeros((STREAMS, GROUPS, 2), dtype=np.int64)
        self.total = np.zeros((STREAMS, GROUPS, 2), dtype=np.int64)
        self.aligned = np.zeros((STREAMS, PARTS), dtype=bool)
        self.count = np.zeros((STREAMS, PARTS), dtype=np.int64)
        self.pending = np.zeros((STREAMS, PARTS), dtype=bool)
        self.slot_started = False
        self.last_combined = None
        self.lane_drops = 0
        self.left_out = 0

    def entry(self, stream, group):
        return (tuple(int(v) for v in self.average[stream, group]),
                tuple(int(v) for v in self.total[stream, group]))

    def hidden_hop(self, stream, part):
        last = self.last_combined
        if part > 0 and last is not None and (last.stream, last.part) == (stream, part - 1):
            return last
        return None

    def lower_neighbour(self, stream, part):
        # The lower part's hop combined just before this one is not seen,
        # because its last group may still be on its way to the store.
        hidden = self.hidden_hop(stream, part)
        if hidden is not None:
            return hidden.aligned, hidden.count, hidden.edge_average, hidden.edge_total
        lower = part - 1
        average, total = self.entry(stream, GROUPS_PER_PART * part - 1)
        return bool(self.aligned[stream, lower]), int(self.count[stream, lower]), average, total

    def reference(self, stream, part):
        if part == 0:
            if self.aligned[stream, 0]:
                return "average", self.entry(stream, 0)[0]
            if self.count[stream, 0] > 0:
                return "sum", self.entry(stream, 0)[1]
            return "anchor", None
        aligned, count, average, total = self.lower_neighbour(stream, part)
        if aligned:
            return "average", average
        if count > 0:
            return "sum", total
        return "none", None

    def remember(self, stream, part, fold, aligned, count):
        average, total = self.entry(stream, GROUPS_PER_PART * part + GROUPS_PER_PART - 1)
        self.last_combined = CombinedHop(stream, part, fold, aligned, count, average, total)

    def decide(self, stream, part, symbol, armed, v_i, v_q, shift):
        decision = Decision(self.lane, stream, part, symbol, "combined")

        # open the slot for every stream and part with hops
        if self.slot_started:
            self.pending |= self.count > 0
            self.slot_started = False

        if not armed:
            decision.outcome = "unarmed"
            return decision

        aligned = bool(self.aligned[stream, part])
        count = int(self.count[stream, part])
        fold = bool(self.pending[stream, part])
        kind, reference = self.reference(stream, part)
        hidden = self.hidden_hop(stream, part)
        decision.fold, decision.aligned, decision.count_before = fold, aligned, count
        decision.reference, decision.reference_value = kind, reference
        if hidden is not None:
            decision.hidden = "fold" if hidden.fold else "hop"

        if kind == "none" or (not fold and count == MAX_HOPS_PER_SLOT):
            decision.outcome = "left out, no reference" if kind == "none" else "left out, full"
            self.left_out = saturating_increment(self.left_out)
            return decision

        if kind == "anchor":
            e_i, e_q = np.asarray(v_i, dtype=np.int64), np.asarray(v_q, dtype=np.int64)
        else:
            e_i, e_q, _ = phase_step(v_i, v_q, reference)

        new_count = (0 if fold else count) + 1
        self.remember(stream, part, fold, aligned, count)
        for group in range(GROUPS_PER_PART):
            band_group = GROUPS_PER_PART * part + group
            estimate = []
            for axis, value in enumerate((int(e_i[group]), int(e_q[group]))):
                average = int(self.average[stream, band_group, axis])
                total = int(self.total[stream, band_group, axis])
                if fold:
                    slot_mean = mean(total, count)
                    average_new = blend(average, slot_mean, shift) if aligned else slot_mean
                else:
                    average_new = average
                total_new = value if new_count == 1 else total + value
                if not -(1 << 16) <= total_new < (1 << 16):
                    raise ModelError(f"slot sum {total_new} outside 17 bits")
                slot_mean = mean(total_new, new_count)
                combined = blend(average_new, slot_mean, shift) if (aligned or fold) else slot_mean
                self.average[stream, band_group, axis] = average_new
                self.total[stream, band_group, axis] = total_new
                estimate.append(estimate_of(combined))
            decision.groups.append(tuple(estimate))

        self.count[stream, part] = new_count
        self.pending[stream, part] = False
        if fold:
            self.aligned[stream, part] = True
        decision.count_after = new_count
        return decision


@dataclass
class OpenHop:
    first: int
    stream: int
    part: int
    symbol: int
    bank: int | None
    armed: bool
    cycles: list = field(default_factory=list)
    lane_ok: list = field(default_factory=lambda: [True] * LANES)


@dataclass
class Event:
    kind: str
    start: int
    end: int
    detail: str = ""


@dataclass
class RegisterOp:
    kind: int
    address: int = 0
    data: int = 0
    mask: int = 0
    at: int = 0
    note: str = ""
    expect: int | None = None
    start: int | None = None
    effect: int | None = None
    window: tuple | None = None
    sensitive: set = field(default_factory=set)


@dataclass
class LaneTrace:
    reset_n: np.ndarray
    valid: np.ndarray
    tag: np.ndarray
    tone_i: np.ndarray
    tone_q: np.ndarray

    def __len__(self):
        return len(self.reset_n)


@dataclass
class Estimate:
    lane: int
    tag: int
    data: int
    hop_last: int


class Block:
    def __init__(self, windows):
        self.windows = windows
        self.taps = [[None] * taps_per_class(windows) for _ in range(2)]
        self.matrices = [None, None]
        self.snr_class = [None] * LANES
        self.banks = [[None] * REF_WORDS for _ in range(2)]
        self.partitions = [Partition(lane) for lane in range(LANES)]
        self.core_reset()

    def core_reset(self):
        self.active_bank = 0
        self.bank_valid = False
        self.commit_pending = False
        self.late = False
        self.window_dropped = False
        self.lane_mismatch = [False] * LANES
        self.shift = CONTROL_RESET
        self.malformed = 0
        self.armed = False
        self.open_hop = None
        self.previous_symbol = None
        # The staging register is not named among the reset's effects, so the
        # model treats it as unknown until all four quarters are written again.
        self.staging = [None] * 4
        for partition in self.partitions:
            partition.clear()

    # Registers

    def status(self):
        value = int(self.bank_valid) * BANK_VALID
        value |= self.active_bank * ACTIVE_BANK
        value |= int(self.commit_pending) * COMMIT_PENDING
        value |= int(self.late) * LATE
        value |= int(self.window_dropped) * WINDOW_DROPPED
        for lane in range(1, LANES):
            value |= int(self.lane_mismatch[lane]) << (LANE_MISMATCH_SHIFT + lane)
        return value

    def tap_slot(self, address):
        for cls, base in enumerate(TAP_BASE):
            index = (address - base) // 4
            if base <= address and index < taps_per_class(self.windows):
                return cls, index
        return None

    def write(self, address, data):
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.shift = data & 7
        elif address == STATUS:
            if data & LATE:
                self.late = False
            if data & WINDOW_DROPPED:
                self.window_dropped = False
            for lane in range(1, LANES):
                if data >> (LANE_MISMATCH_SHIFT + lane) & 1:
                    self.lane_mismatch[lane] = False
        elif address == COMMIT:
            if data & 1:
                self.commit_pending = True
        elif SNR_CLASS <= address < SNR_CLASS + 4 * LANES:
            self.snr_class[(address - SNR_CLASS) // 4] = data
        elif REF_WINDOW <= address < REF_WINDOW_END:
            self.window_write(address, data)
        elif self.tap_slot(address):
            cls, index = self.tap_slot(address)
            self.taps[cls][index] = signed(data, 16)
            self.matrices[cls] = None

    def window_write(self, address, data):
        if self.commit_pending:
            self.window_dropped = True
            return
        quarter = (address >> 2) & 3
        word = (address >> 4) & 0xFF
        self.staging[quarter] = data
        if quarter == 3:
            if None in self.staging:
                raise AmbiguousStimulus(f"reference word {word} committed from an unwritten staging quarter")
            value = sum(part << (32 * index) for index, part in enumerate(self.staging))
            self.banks[1 - self.active_bank][word] = value

    def read(self, address):
        address &= 0xFFFC
        if address == ID:
            return id_value(self.windows)
        if address == CONTROL:
            return self.shift
        if address == STATUS:
            return self.status()
        if address == MALFORMED:
            return self.malformed
        if SNR_CLASS <= address < SNR_CLASS + 4 * LANES:
            value = self.snr_class[(address - SNR_CLASS) // 4]
            if value is None:
                raise AmbiguousStimulus(f"read of unwritten SNR class register {address:#06x}")
            return value
        if LANE_DROPS <= address < LANE_DROPS + 4 * LANES:
            return self.partitions[(address - LANE_DROPS) // 4].lane_drops
        if LEFT_OUT <= address < LEFT_OUT + 4 * LANES:
            return self.partitions[(address - LEFT_OUT) // 4].left_out
        if self.tap_slot(address):
            cls, index = self.tap_slot(address)
            if self.taps[cls][index] is None:
                raise AmbiguousStimulus(f"read of unwritten tap {index} of class {cls}")
            return self.taps[cls][index] & 0xFFFF
        return 0

    # Hop inputs

    def wiener(self, cls):
        if self.matrices[cls] is None:
            if None in self.taps[cls]:
                raise AmbiguousStimulus(f"class {cls} used with unwritten taps")
            self.matrices[cls] = wiener_matrix(self.taps[cls], self.windows)
        return self.matrices[cls]

    def stream_class(self, lane, stream):
        classes = self.snr_class[lane]
        if classes is None:
            raise AmbiguousStimulus(f"lane {lane} used with an unwritten SNR class register")
        return (classes >> stream) & 1

    def references(self, bank, part):
        ref_i = np.zeros(TONES_PER_HOP, dtype=np.int64)
        ref_q = np.zeros(TONES_PER_HOP, dtype=np.int64)
        for offset in range(REF_WORDS_PER_PART):
            word = self.banks[bank][REF_WORDS_PER_PART * part + offset]
            if word is None:
                raise AmbiguousStimulus(f"hop of part {part} reads unwritten word of bank {bank}")
            for index, (value_i, value_q) in enumerate(unpack_reference(word)):
                ref_i[REFS_PER_WORD * offset + index] = value_i
                ref_q[REFS_PER_WORD * offset + index] = value_q
        return ref_i, ref_q

    def slot_start(self):
        if self.commit_pending:
            self.active_bank ^= 1
            self.bank_valid = True
            self.commit_pending = False
            return "swap"
        self.late = True
        return "late"


@dataclass
class Result:
    estimates: list
    events: list
    decisions: list
    ops: list
    cycles: int


def reset_spans(reset_n):
    low = np.flatnonzero(np.asarray(reset_n) == 0)
    if not len(low):
        return []
    breaks = np.flatnonzero(np.diff(low) > 1)
    starts = [low[0]] + [low[b + 1] for b in breaks]
    ends = [low[b] for b in breaks] + [low[-1]]
    return [(int(first), int(last) + 1) for first, last in zip(starts, ends)]


def schedule(ops, spans):
    # The nominal start assumes transfers of TRANSFER_NOMINAL cycles. The window
    # runs from the earliest start, which is never before that of the operation
    # ahead, to the latest end at TRANSFER_MAX a transfer.
    started = False
    nominal_end = 0
    bound_end = 0
    earliest = 0
    for op in ops:
        if op.kind == OP_START:
            started = True
            continue
        if not started or op.kind == OP_END:
            continue
        earliest = max(earliest, op.at)
        if op.kind == OP_WAIT:
            nominal_end = max(nominal_end, op.at)
            bound_end = max(bound_end, op.at)
            continue
        nominal = max(op.at, nominal_end)
        bound = max(op.at, bound_end)
        duration = TRANSFER_MAX
        if op.kind == OP_PORT_RESET:
            duration += op.data * REG_CLK_IN_CORE_CYCLES

        # hold a request made during a core reset until the core is out of it
        for assertion, release in spans:
            if assertion <= nominal <= release + IGNORE_AFTER_RELEASE:
                nominal = release + IGNORE_AFTER_RELEASE
                bound = max(bound, nominal)
        op.start = nominal
        op.effect = nominal + TRANSFER_TO_CORE
        op.window = (earliest, bound + duration)
        nominal_end = nominal + (duration if op.kind == OP_PORT_RESET else TRANSFER_NOMINAL)
        bound_end = bound + duration
    return bound_end


class Simulation:
    def __init__(self, windows, trace, ops):
        self.block = Block(windows)
        self.trace = trace
        self.ops = ops
        self.events = []
        self.decisions = []
        self.estimates = []
        self.release = -(10 ** 9)
        self.assertion = None
        self.last_close = -(10 ** 9)

    # Schedule

    def sensitivity(self, op):
        address = op.address & 0xFFFC
        if op.kind == OP_WRITE:
            if address == COMMIT:
                return {"slot", "reset"}
            if REF_WINDOW <= address < REF_WINDOW_END:
                return {"slot", "swap", "reset"} if self.block.commit_pending else {"swap", "reset"}
            if address == STATUS:
                return {"slot", "lanediff", "reset"}
            # A write of the value already held changes nothing whenever it lands.
            if address == CONTROL:
                return {"reset"} if op.data & 7 == self.block.shift else {"hop", "reset"}
            if self.block.tap_slot(address):
                cls, index = self.block.tap_slot(address)
                held = self.block.taps[cls][index]
                return set() if held is not None and (held - op.data) & 0xFFFF == 0 else {"hop"}
            if SNR_CLASS <= address < SNR_CLASS + 4 * LANES:
                return set() if self.block.snr_class[(address - SNR_CLASS) // 4] == op.data else {"hop"}
            return set()
        if op.kind == OP_READ:
            if address == STATUS:
                return {"slot", "lanediff", "reset"}
            if address == MALFORMED:
                return {"malformed", "reset"}
            if LANE_DROPS <= address < LANE_DROPS + 4 * LANES:
                return {"lanediff", "reset"}
            if LEFT_OUT <= address < LEFT_OUT + 4 * LANES:
                return {"leftout", "reset"}
            if address == CONTROL:
                return {"reset"}
        return set()

    def check_schedule(self):
        problems = []
        assertions = [event.start for event in self.events if event.kind == "reset"]
        for op in self.ops:
            if op.window is None or op.kind not in (OP_WRITE, OP_READ, OP_PORT_RESET):
                continue
            low, high = op.window
            name = op.note or f"{op.address:#06x}"
            if high > len(self.trace):
                problems.append(f"{name} may still run at cycle {high}, after the lanes end")

            # A transfer that starts after the port sees the core in reset waits
            # for the core, so only one that can start before that is at risk.
            for assertion in assertions:
                margin = QUIET if "reset" in op.sensitive else 0
                if low < assertion + PORT_SEES_RESET and high > assertion - margin:
                    problems.append(f"{name} (cycles {low} to {high}) meets the core reset at {assertion}")

            # A core reset between an event and the transfer keeps them apart.
            for event in self.events:
                if event.kind in op.sensitive and event.kind != "reset":
                    apart = any(event.end < assertion and assertion + PORT_SEES_RESET <= low
                                or high < assertion and assertion < event.start for assertion in assertions)
                    if not apart and event.end >= low - QUIET and event.start <= high + QUIET:
                        problems.append(f"{name} (cycles {low} to {high}) within {QUIET} cycles "
                                        f"of {event.kind} at {event.start} to {event.end}")
        if problems:
            raise ScheduleError("\n".join(problems[:20]))

    # Register operations

    def apply(self, op):
        op.sensitive = self.sensitivity(op)
        if op.kind == OP_WRITE:
            self.block.write(op.address, op.data)
        elif op.kind == OP_READ:
            op.data = self.block.read(op.address)
            if op.expect is not None and (op.data ^ op.expect) & op.mask:
                raise ModelError(f"{op.note or hex(op.address)}: model reads {op.data:#010x}, "
                                 f"generator expects {op.expect:#010x}")

    # Lanes

    def compare_lanes(self, cycle):
        hop = self.block.open_hop
        valid = self.trace.valid[cycle]
        tags = self.trace.tag[cycle]
        for lane in range(1, LANES):
            differs = valid[lane] != valid[0] or (valid[0] and tags[lane] != tags[0])
            if differs:
                hop.lane_ok[lane] = False
                self.block.lane_mismatch[lane] = True

    def open_hop(self, cycle, stream, part, symbol):
        block = self.block
        slot_start = block.previous_symbol is not None and symbol < block.previous_symbol
        block.previous_symbol = symbol
        if slot_start:
            outcome = block.slot_start()
            for partition in block.partitions:
                partition.slot_started = True
            self.events.append(Event("slot", cycle, cycle, outcome))
            if outcome == "swap":
                self.events.append(Event("swap", cycle, cycle))
        if symbol == 0:
            if cycle - self.release < SYMBOL0_CLEARANCE:
                raise AmbiguousStimulus(f"symbol-0 hop at cycle {cycle}, {cycle - self.release} after a core release")
            block.armed = True
        bank = block.active_bank if block.bank_valid else None
        block.open_hop = OpenHop(cycle, stream, part, symbol, bank, block.armed)

    def drop_malformed(self, cycle, reason, hop=None):
        self.block.malformed = saturating_increment(self.block.malformed)
        if hop is not None and not all(hop.lane_ok):
            raise AmbiguousStimulus(f"malformed hop at cycle {cycle} also has a lane difference")
        self.events.append(Event("malformed", cycle, cycle, reason))

    def lane_cycle(self, cycle):
        block = self.block
        valid = self.trace.valid[cycle]
        first = last = False
        if valid[0]:
            stream, part, symbol, first, last = split_tone_tag(int(self.trace.tag[cycle][0]))

        # close an open hop that a new first flag cuts short
        if first and block.open_hop is not None:
            hop, block.open_hop = block.open_hop, None
            self.drop_malformed(cycle, "first flag in an open hop", hop)
        if first:
            self.open_hop(cycle, stream, part, symbol)

        hop = block.open_hop
        if hop is not None:
            self.compare_lanes(cycle)
        if not valid[0]:
            return
        if hop is None:
            if last:
                self.drop_malformed(cycle, "last flag with no open hop")
            return

        hop.cycles.append(cycle)
        if last:
            block.open_hop = None
            if len(hop.cycles) == TONES_PER_HOP:
                self.finish_hop(hop, cycle)
            else:
                self.drop_malformed(cycle, f"{len(hop.cycles)} tones", hop)

    def finish_hop(self, hop, last):
        block = self.block
        self.last_close = last
        if hop.bank is None:
            if not all(hop.lane_ok):
                raise AmbiguousStimulus(f"hop at cycle {hop.first} has no valid bank and a lane difference")
            self.events.append(Event("nobank", hop.first, last))
            return
        self.events.append(Event("hop", last, last + HOP_TAIL))
        cycles = np.asarray(hop.cycles)
        ref_i, ref_q = block.references(hop.bank, hop.part)
        for lane, partition in enumerate(block.partitions):
            if not hop.lane_ok[lane]:
                partition.lane_drops = saturating_increment(partition.lane_drops)
                self.events.append(Event("lanediff", hop.first, last + 10, f"lane {lane}"))
                self.decisions.append(Decision(lane, hop.stream, hop.part, hop.symbol, "lane drop"))
                continue
            matrix = block.wiener(block.stream_class(lane, hop.stream))
            v_i, v_q, _ = hop_groups(self.trace.tone_i[cycles, lane], self.trace.tone_q[cycles, lane],
                                     ref_i, ref_q, matrix)
            decision = partition.decide(hop.stream, hop.part, hop.symbol, hop.armed, v_i, v_q, block.shift)
            self.decisions.append(decision)
            if decision.outcome.startswith("left out"):
                self.events.append(Event("leftout", last, last + 200, f"lane {lane}"))
            for group, (value_i, value_q) in enumerate(decision.groups):
                tag = estimate_tag(hop.stream, GROUPS_PER_PART * hop.part + group, hop.symbol,
                                   group == GROUPS_PER_PART - 1)
                self.estimates.append(Estimate(lane, tag, estimate_data(value_i, value_q), last))

    def run(self):
        schedule(self.ops, reset_spans(self.trace.reset_n))
        pending = []
        for op in self.ops:
            if op.kind == OP_START:
                pending = [o for o in self.ops[self.ops.index(op) + 1:] if o.kind in (OP_WRITE, OP_READ)]
                break
            if op.kind in (OP_WRITE, OP_READ):
                self.apply(op)
        pending.sort(key=lambda o: o.effect)
        next_op = 0

        in_reset = False
        for cycle in range(len(self.trace)):
            while next_op < len(pending) and pending[next_op].effect <= cycle:
                self.apply(pending[next_op])
                next_op += 1
            if not self.trace.reset_n[cycle]:
                if not in_reset:
                    if cycle - self.last_close < HOP_TAIL:
                        raise AmbiguousStimulus(f"core reset at cycle {cycle} while the hop closed at "
                                                f"{self.last_close} still has estimates in flight")
                    self.assertion = cycle
                in_reset = True
                self.block.core_reset()
                continue
            if in_reset:
                in_reset = False
                self.release = cycle
                self.events.append(Event("reset", self.assertion, cycle + IGNORE_AFTER_RELEASE))
            since = cycle - self.release
            if since <= IGNORE_AFTER_RELEASE + 10:
                tags = self.trace.tag[cycle]
                flags = [(int(tags[lane]) & 3) for lane in range(LANES) if self.trace.valid[cycle][lane]]
                if any(flags):
                    raise AmbiguousStimulus(f"hop flag at cycle {cycle}, {since} after a core release")
                continue
            self.lane_cycle(cycle)
        while next_op < len(pending):
            self.apply(pending[next_op])
            next_op += 1
        if len(self.trace) - self.last_close < HOP_TAIL:
            raise AmbiguousStimulus("lanes end before the last hop's estimates have left")

        self.check_schedule()
        return Result(self.estimates, self.events, self.decisions, self.ops, len(self.trace))


def run_model(trace, ops, windows=None):
    if windows is None:
        windows = read_windows()
    return Simulation(windows, trace, ops).run()
