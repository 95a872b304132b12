# SCE reference model self-test

import math
import shutil
import sys
import tempfile
import unittest
from unittest import mock
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import gen_cases  # noqa: E402
import sce_model as model  # noqa: E402

WINDOWS = model.read_windows()
CASE_FILES = ("lanes.hex", "regs.hex", "expect.hex")


# Checks that return their problems, so that each can be seen to fail

def angle_problems(measured, expected, tolerance=2):
    error = (measured - expected + 32768) % 65536 - 32768
    return [] if abs(error) <= tolerance else [f"angle {measured}, expected {expected}"]


def pair_problems(measured, expected, tolerance=2):
    if all(abs(int(a) - int(b)) <= tolerance for a, b in zip(measured, expected)):
        return []
    return [f"{tuple(int(v) for v in measured)}, expected {tuple(expected)}"]


def estimate_problems(estimates, truth, tolerance=0.03):
    problems = []
    for group, (value_i, value_q) in enumerate(estimates):
        error = abs(complex(value_i, value_q) - truth) / abs(truth)
        if error > tolerance:
            problems.append(f"group {group}: {value_i}{value_q:+d}j against {truth:.0f}, error {error:.3f}")
    return problems


def count_problems(partition):
    over = np.argwhere(partition.count > model.MAX_HOPS_PER_SLOT)
    return [f"stream {s} part {p}: n = {partition.count[s, p]}" for s, p in over]


def flat_hop(part, phase):
    tone_i, tone_q, ref_i, ref_q, _ = clean_hop(part=part, phase=phase, slope=0.0)
    v_i, v_q, _ = model.hop_groups(tone_i, tone_q, ref_i, ref_q, unity_matrix())
    return v_i, v_q


def reference_problems(name, decision, expected, hidden):
    seen = (decision.reference, decision.reference_value)
    if decision.reference == "none":
        seen = ("none", decision.outcome)
    if seen != expected or decision.hidden != hidden:
        return [f"{name}: reference {seen}, hidden '{decision.hidden}', expected {expected}, hidden '{hidden}'"]
    return []


# Part 1 straight after part 0 in the first slot
def first_slot_problems(kind):
    partition = kind(0)
    stream = 6
    partition.decide(stream, 0, 0, True, *flat_hop(0, 0.4), 2)
    decision = partition.decide(stream, 1, 0, True, *flat_hop(1, 1.9), 2)
    problems = reference_problems("part 1 after part 0's first hop", decision,
                                  ("none", "left out, no reference"), "hop")
    if partition.left_out != 1:
        problems.append(f"left-out counter {partition.left_out}, expected 1")

    # A part-0 hop at a right angle moves the edge sum, which part 1 must not see.
    edge_sum = partition.entry(stream, 16)[1]
    partition.decide(stream, 0, 1, True, *flat_hop(0, 0.4 + math.pi / 2), 2)
    if partition.entry(stream, 16)[1] == edge_sum:
        problems.append("the second part-0 hop left the edge sum unchanged")
    decision = partition.decide(stream, 1, 1, True, *flat_hop(1, 2.7), 2)
    problems += reference_problems("part 1 after part 0's second hop", decision, ("sum", edge_sum), "hop")
    return problems


# Part 0 folds in the hop just before part 1, unaligned and then aligned
def fold_problems(kind):
    problems = []
    stream = 9
    for aligned, expected in ((False, ("sum", (4000, -2400))), (True, ("average", (900, 350)))):
        partition = kind(0)
        partition.count[stream, :2] = 8
        partition.aligned[stream, :2] = aligned
        partition.total[stream, [0, 16, 33]] = (4000, -2400)
        partition.average[stream, [0, 16, 33]] = (900, 350)
        partition.slot_started = True
        lower = partition.decide(stream, 0, 0, True, *flat_hop(0, 0.4), 2)
        if not lower.fold or partition.entry(stream, 16) == ((900, 350), (4000, -2400)):
            problems.append(f"part 0 (aligned {aligned}) did not fold or left its edge unchanged")
        decision = partition.decide(stream, 1, 0, True, *flat_hop(1, 1.3), 2)
        problems += reference_problems(f"part 1 after a fold (aligned {aligned})", decision, expected, "fold")
    return problems


# Part 0 comes between part 1 and part 2, so part 2 sees part 1's hop
def between_problems(kind):
    partition = kind(0)
    stream = 12
    partition.count[stream, :2] = 1
    partition.total[stream, [0, 16, 33]] = (3000, 1000)
    partition.decide(stream, 1, 1, True, *flat_hop(1, 0.9), 2)
    edge_sum = partition.entry(stream, 33)[1]
    partition.decide(stream, 0, 1, True, *flat_hop(0, 0.2), 2)
    decision = partition.decide(stream, 2, 1, True, *flat_hop(2, 2.2), 2)
    problems = reference_problems("part 2 with part 0 between", decision, ("sum", edge_sum), "")
    if edge_sum == (3000, 1000):
        problems.append("part 1's hop left its edge sum unchanged")
    return problems


# A left-out hop between part 0 and part 1 does not count as combined
def left_out_between_problems(kind):
    partition = kind(0)
    stream = 14
    partition.count[stream, 0] = 1
    partition.total[stream, [0, 16]] = (3000, 1000)
    partition.decide(stream, 0, 1, True, *flat_hop(0, 0.9), 2)
    skipped = partition.decide(stream, 3, 1, True, *flat_hop(3, 0.1), 2)
    problems = [] if skipped.outcome == "left out, no reference" else [f"part 3: {skipped.outcome}"]
    decision = partition.decide(stream, 1, 1, True, *flat_hop(1, 1.5), 2)
    return problems + reference_problems("part 1 with a left-out hop between", decision,
                                         ("sum", (3000, 1000)), "hop")


# Wrong partitions, each of which one of the checks above must catch

class NothingHidden(model.Partition):
    def hidden_hop(self, stream, part):
        return None


class FlagsAfterHop(model.Partition):
    def lower_neighbour(self, stream, part):
        _, _, average, total = super().lower_neighbour(stream, part)
        return bool(self.aligned[stream, part - 1]), int(self.count[stream, part - 1]), average, total


class LastHopOfEachPart(model.Partition):
    def clear(self):
        super().clear()
        self.combined = {}

    def remember(self, stream, part, fold, aligned, count):
        super().remember(stream, part, fold, aligned, count)
        self.combined[stream, part] = self.last_combined

    def hidden_hop(self, stream, part):
        return self.combined.get((stream, part - 1)) if part > 0 else None


class EveryHopCounts(model.Partition):
    def decide(self, stream, part, symbol, armed, v_i, v_q, shift):
        decision = super().decide(stream, part, symbol, armed, v_i, v_q, shift)
        if decision.outcome != "combined":
            self.last_combined = None
        return decision


def check_case(directory, lane_limit=gen_cases.LANE_LIMIT, init_limit=gen_cases.INIT_LIMIT):
    problems = []
    directory = Path(directory)
    data = {}
    for name in CASE_FILES:
        path = directory / name
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith("//") or "model/gen_cases.py" not in lines[0]:
            problems.append(f"{path}: first line does not name the generator")
        data[name] = lines[1:]
    if problems:
        return problems

    def words(name, digits):
        values = []
        for number, line in enumerate(data[name], start=2):
            if len(line) != digits or any(c not in "0123456789ABCDEFabcdef" for c in line):
                problems.append(f"{name} line {number}: not {digits} hex digits")
                values.append(None)
            else:
                values.append(int(line, 16))
        return values

    # lanes: markers, one line a cycle
    lanes = words("lanes.hex", 38)
    markers = [None if value is None else value >> 149 for value in lanes]
    if not markers or markers[-1] != gen_cases.END_MARKER:
        problems.append("lanes.hex: no end marker on the last line")
    if any(marker not in (0, None) for marker in markers[:-1]):
        problems.append("lanes.hex: marker before the last line")
    cycles = len(lanes) - 1
    if cycles > lane_limit:
        problems.append(f"lanes.hex: {cycles} lane cycles, over {lane_limit}")

    # registers: kinds, one start, one end, zero field
    regs = words("regs.hex", 32)
    kinds = [None if value is None else (value >> 92) & 0xF for value in regs]
    if kinds.count(model.OP_START) != 1:
        problems.append("regs.hex: not exactly one lane start")
    if not kinds or kinds[-1] != model.OP_END or kinds.count(model.OP_END) != 1:
        problems.append("regs.hex: end of operations missing or not last")
    for number, (value, kind) in enumerate(zip(regs, kinds), start=2):
        if value is None:
            continue
        if kind not in (model.OP_WRITE, model.OP_READ, model.OP_PORT_RESET, model.OP_START, model.OP_WAIT,
                        model.OP_END):
            problems.append(f"regs.hex line {number}: kind {kind}")
        if value & 0xFFF:
            problems.append(f"regs.hex line {number}: bits 11 to 0 not zero")
        if value >> 96 > cycles:
            problems.append(f"regs.hex line {number}: starts after the lanes end")
    if model.OP_START in kinds and kinds.index(model.OP_START) > init_limit:
        problems.append(f"regs.hex: {kinds.index(model.OP_START)} operations before the lane start")

    # expected estimates: end line, tags and hops of 17 groups
    expect = words("expect.hex", 12)
    if not expect or expect[-1] != 0xFFFFFFFFFFFF or expect.count(0xFFFFFFFFFFFF) != 1:
        problems.append("expect.hex: end line missing or not last")
    position = [0] * model.LANES
    for number, value in enumerate(expect[:-1], start=2):
        if value is None:
            continue
        lane, tag = value >> 46, (value >> 28) & 0xFFFF
        group = (tag >> 4) & 0x7F
        if (value >> 44) & 3:
            problems.append(f"expect.hex line {number}: bits 45 and 44 not zero")
        if group >= model.GROUPS or group % model.GROUPS_PER_PART != position[lane] % model.GROUPS_PER_PART:
            problems.append(f"expect.hex line {number}: group {group} out of order on lane {lane}")
        if (tag & 1) != (group % model.GROUPS_PER_PART == model.GROUPS_PER_PART - 1):
            problems.append(f"expect.hex line {number}: last flag wrong")
        position[lane] += 1
    if any(count % model.GROUPS_PER_PART for count in position):
        problems.append("expect.hex: a lane ends inside a hop")
    return problems


def stale_files(name, windows, scratch):
    gen_cases.write_case(gen_cases.CASES[name](windows), Path(scratch) / name)
    return [file for file in CASE_FILES
            if (Path(scratch) / name / file).read_text() != (gen_cases.CASES_DIR / name / file).read_text()]


def decode_case(directory):
    def values(name):
        return [int(line, 16) for line in (Path(directory) / name).read_text().splitlines()[1:]]

    lanes = values("lanes.hex")[:-1]
    count = len(lanes)
    reset_n = np.zeros(count, dtype=np.int64)
    valid = np.zeros((count, model.LANES), dtype=bool)
    tag = np.zeros((count, model.LANES), dtype=np.int64)
    tone_i = np.zeros((count, model.LANES), dtype=np.int64)
    tone_q = np.zeros((count, model.LANES), dtype=np.int64)
    for cycle, value in enumerate(lanes):
        reset_n[cycle] = value >> 148 & 1
        for lane in range(model.LANES):
            valid[cycle, lane] = value >> (144 + lane) & 1
            tag[cycle, lane] = value >> (96 + 12 * lane) & 0xFFF
            tone = value >> (24 * lane) & 0xFFFFFF
            tone_i[cycle, lane] = model.signed(tone >> 12, 12)
            tone_q[cycle, lane] = model.signed(tone, 12)
    trace = model.LaneTrace(reset_n, valid, tag, tone_i, tone_q)

    ops = []
    for value in values("regs.hex"):
        kind = value >> 92 & 0xF
        data, mask = value >> 44 & 0xFFFFFFFF, value >> 12 & 0xFFFFFFFF
        ops.append(model.RegisterOp(kind, value >> 76 & 0xFFFF, data, mask, value >> 96,
                                    expect=data if kind == model.OP_READ else None))
    return trace, ops, values("expect.hex")[:-1]


def clean_hop(part=0, phase=1.0, slope=0.02, gain=8.0, root=5):
    ref_i, ref_q = gen_cases.zadoff_chu(root)
    span = slice(model.TONES_PER_HOP * part, model.TONES_PER_HOP * (part + 1))
    reference = ref_i[span] + 1j * ref_q[span]
    tones = np.arange(model.TONES_PER_HOP)
    samples = gain * np.exp(1j * (phase + slope * tones)) * reference
    truth = gain * np.mean(np.abs(reference) ** 2) / 32 / 4 * np.exp(1j * (phase + slope * model.HOP_CENTRE))
    return (np.round(samples.real).astype(np.int64), np.round(samples.imag).astype(np.int64),
            ref_i[span], ref_q[span], truth)


def unity_matrix():
    return model.wiener_matrix(gen_cases.class_taps(WINDOWS, 6.0), WINDOWS)


class CordicTest(unittest.TestCase):
    def test_tables(self):
        print("checking the arctangent and reciprocal tables")
        atan = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]
        self.assertEqual(list(model.ATAN_TABLE), atan)
        self.assertEqual(list(model.RECIPROCAL), [round(2 ** 17 / n) for n in range(1, 9)])
        self.assertEqual(model.INVERSE_GAIN, round(65536 / 1.64676))

    def test_vector_known_angles(self):
        print("checking vector() on the axes and diagonals")
        cases = [((10000, 0), 0), ((0, 10000), 16384), ((-10000, 0), 32768), ((0, -10000), 49152),
                 ((7071, 7071), 8192), ((-7071, 7071), 24576), ((1 << 30, 1 << 30), 8192)]
        for (x, y), expected in cases:
            self.assertEqual(angle_problems(model.vector(x, y), expected), [], (x, y))
        self.assertEqual(model.vector(0, 0), sum(model.ATAN_TABLE))

    def test_vector_wrong_angle_detected(self):
        print("checking that a wrong angle is reported")
        self.assertNotEqual(angle_problems(model.vector(0, 10000), 0), [])
        self.assertNotEqual(angle_problems(model.vector(10000, 0), 16384), [])

    def test_rotate_quarter_turns(self):
        print("checking rotate() by quarter turns")
        for angle, expected in ((0, (4000, 0)), (16384, (0, 4000)), (32768, (-4000, 0)), (49152, (0, -4000)),
                                (-16384, (0, -4000))):
            self.assertEqual(pair_problems(model.rotate(4000, 0, angle, 14), expected), [], angle)
        self.assertEqual(pair_problems(model.rotate(3000, 4000, 8192, 16), (-707, 4950)), [])
        self.assertNotEqual(pair_problems(model.rotate(4000, 0, 16384, 14), (4000, 0)), [])

    def test_rotate_saturates(self):
        print("checking the saturation of rotate()")
        self.assertEqual(model.rotate(8191, 8191, 8192, 14)[1], 8191)
        self.assertEqual(model.rotate(-8192, -8192, 8192, 14)[1], -8192)

    def test_array_matches_scalar(self):
        print("checking the array CORDIC against the scalar one")
        rng = np.random.default_rng(7)
        x = rng.integers(-32768, 32768, 3000)
        y = rng.integers(-32768, 32768, 3000)
        angle = rng.integers(0, 65536, 3000)
        for bits in (14, 16):
            out_i, out_q = model.rotate_array(x, y, angle, bits)
            scalar = [model.rotate(a, b, c, bits) for a, b, c in zip(x, y, angle)]
            self.assertEqual([(int(i), int(q)) for i, q in zip(out_i, out_q)], scalar)

    def test_derotation_matches_accumulator(self):
        print("checking the phase accumulator")
        for slope in (0, 1, 209, 40000, 65535):
            angle = (204 * slope) % 65536
            steps = []
            for _ in range(model.TONES_PER_HOP):
                steps.append(angle)
                angle = (angle - slope) % 65536
            self.assertEqual(list(model.derotation_angles(slope)), steps)


class HopTest(unittest.TestCase):
    def test_clean_channel_slope_and_estimate(self):
        print("checking a clean hop with a known slope and phase")
        tone_i, tone_q, ref_i, ref_q, truth = clean_hop()
        v_i, v_q, slope = model.hop_groups(tone_i, tone_q, ref_i, ref_q, unity_matrix())
        self.assertEqual(angle_problems(slope, round(0.02 * 65536 / (2 * math.pi)), 3), [])
        self.assertEqual(estimate_problems(list(zip(v_i, v_q)), truth), [])

    def test_corrupted_estimate_detected(self):
        print("checking that a corrupted estimate is reported")
        tone_i, tone_q, ref_i, ref_q, truth = clean_hop()
        v_i, v_q, _ = model.hop_groups(tone_i, tone_q, ref_i, ref_q, unity_matrix())
        estimates = list(zip(v_i, v_q))
        estimates[9] = (estimates[9][0] + 40, estimates[9][1])
        self.assertEqual(len(estimate_problems(estimates, truth)), 1)

    def test_hops_add_coherently(self):
        print("checking that part 0 hops 180 degrees apart add coherently")
        partition = model.Partition(0)
        matrix = unity_matrix()
        truth = clean_hop(phase=1.0)[4]
        groups = []
        for symbol, phase in enumerate((1.0, 1.0 + math.pi, 1.0, 1.0 + math.pi)):
            tone_i, tone_q, ref_i, ref_q, _ = clean_hop(phase=phase)
            v_i, v_q, _ = model.hop_groups(tone_i, tone_q, ref_i, ref_q, matrix)
            groups.append(list(zip(v_i, v_q)))
            decision = partition.decide(3, 0, symbol, True, v_i, v_q, 2)
            self.assertEqual(decision.reference, "anchor" if symbol == 0 else "sum")
            self.assertEqual(estimate_problems(decision.groups, truth), [], symbol)

        # Without the phase step the two hops would cancel.
        plain = [((a + c) // 2, (b + d) // 2) for (a, b), (c, d) in zip(groups[0], groups[1])]
        self.assertEqual(len(estimate_problems(plain, truth)), model.GROUPS_PER_PART)

    def test_parts_follow_lower_neighbour(self):
        print("checking that part 1 takes its phase from part 0's edge")
        partition = model.Partition(0)
        matrix = unity_matrix()
        anchor = clean_hop(part=0, phase=0.3, slope=0.0)
        v_i, v_q, _ = model.hop_groups(*anchor[:4], matrix)
        lower = partition.decide(5, 0, 0, True, v_i, v_q, 2)

        # Put another stream's hop between them, so that part 1 sees part 0's hop.
        partition.decide(8, 0, 0, True, v_i, v_q, 2)
        upper = clean_hop(part=1, phase=2.5, slope=0.0)
        v_i, v_q, _ = model.hop_groups(*upper[:4], matrix)
        decision = partition.decide(5, 1, 0, True, v_i, v_q, 2)
        self.assertEqual(decision.reference, "sum")

        # The slope of a flat channel comes out as one unit, which tilts each
        # part by about a degree, so only the edge is held tight.
        edge = complex(*lower.groups[-1])
        self.assertEqual(estimate_problems(decision.groups[:1], edge, 0.01), [])
        self.assertEqual(estimate_problems(decision.groups, anchor[4], 0.06), [])
        self.assertNotEqual(estimate_problems(decision.groups[:1], upper[4], 0.06), [])

    def test_count_never_exceeds_eight(self):
        print("checking that n never exceeds 8")
        partition = model.Partition(0)
        tone_i, tone_q, ref_i, ref_q, _ = clean_hop()
        v_i, v_q, _ = model.hop_groups(tone_i, tone_q, ref_i, ref_q, unity_matrix())
        outcomes = []
        for hop in range(11):
            outcomes.append(partition.decide(7, 0, hop % 8, True, v_i, v_q, 3).outcome)
            self.assertEqual(count_problems(partition), [])
        self.assertEqual(outcomes.count("left out, full"), 3)
        self.assertEqual(partition.left_out, 3)
        partition.slot_started = True
        self.assertEqual(partition.decide(7, 0, 0, True, v_i, v_q, 3).count_after, 1)
        partition.count[7, 0] = 9
        self.assertNotEqual(count_problems(partition), [])

    def test_reference_table(self):
        print("checking every row of the reference table")
        partition = model.Partition(0)
        partition.average[2, 0] = (11, 12)
        partition.total[2, 0] = (21, 22)
        partition.average[2, 33] = (31, 32)
        partition.total[2, 33] = (41, 42)
        rows = [
            (0, {}, ("anchor", None)),
            (0, {"count": {(2, 0): 3}}, ("sum", (21, 22))),
            (0, {"count": {(2, 0): 3}, "aligned": {(2, 0): True}}, ("average", (11, 12))),
            (2, {}, ("none", None)),
            (2, {"count": {(2, 1): 1}}, ("sum", (41, 42))),
            (2, {"aligned": {(2, 1): True}}, ("average", (31, 32))),
            (2, {"count": {(2, 2): 5}, "aligned": {(2, 2): True}}, ("none", None)),
        ]
        for part, flags, expected in rows:
            partition.count[:] = 0
            partition.aligned[:] = False
            for key, value in flags.get("count", {}).items():
                partition.count[key] = value
            for key, value in flags.get("aligned", {}).items():
                partition.aligned[key] = value
            self.assertEqual(partition.reference(2, part), expected, (part, flags))
        partition.aligned[2, 1] = True
        self.assertNotEqual(partition.reference(2, 2), ("sum", (41, 42)))

    def test_combine_arithmetic(self):
        print("checking mean, blend and estimate rounding")
        self.assertEqual(model.mean(65528, 8), 16382)
        self.assertEqual(model.mean(-65536, 8), -16384)
        self.assertEqual(model.mean(-24576, 3), -16384)
        self.assertEqual(model.mean(100, 1), 200)
        self.assertEqual(model.blend(100, 200, 1), 150)
        self.assertEqual(model.blend(0, 3, 2), 1)
        self.assertEqual(model.blend(0, -3, 2), -1)
        self.assertEqual(model.blend(5, -9, 0), -9)
        self.assertEqual(model.estimate_of(16383), 8191)
        self.assertEqual(model.estimate_of(-16384), -8192)
        self.assertEqual(model.estimate_of(-3), -1)

    def test_fold_aligns_and_blends(self):
        print("checking the fold at the next slot")
        partition = model.Partition(0)
        tone_i, tone_q, ref_i, ref_q, truth = clean_hop()
        v_i, v_q, _ = model.hop_groups(tone_i, tone_q, ref_i, ref_q, unity_matrix())
        for symbol in range(8):
            partition.decide(4, 0, symbol, True, v_i, v_q, 2)
        partition.slot_started = True
        decision = partition.decide(4, 0, 0, True, v_i, v_q, 2)
        self.assertTrue(decision.fold)
        self.assertFalse(decision.aligned)
        self.assertTrue(partition.aligned[4, 0])
        self.assertEqual(decision.count_after, 1)
        self.assertEqual(estimate_problems(decision.groups, truth), [])
        self.assertEqual(partition.decide(4, 0, 1, True, v_i, v_q, 2).reference, "average")


class HiddenHopTest(unittest.TestCase):
    def test_first_slot(self):
        print("checking part 1 straight after part 0 in the first slot")
        self.assertEqual(first_slot_problems(model.Partition), [])

    def test_first_slot_detects_wrong_rule(self):
        print("checking that the first-slot check catches a partition that sees the hop or its flags")
        self.assertNotEqual(first_slot_problems(NothingHidden), [])
        self.assertNotEqual(first_slot_problems(FlagsAfterHop), [])

    def test_fold(self):
        print("checking part 1 straight after a fold of part 0")
        self.assertEqual(fold_problems(model.Partition), [])

    def test_fold_detects_wrong_rule(self):
        print("checking that the fold check catches a partition that takes the flags after the fold")
        self.assertNotEqual(fold_problems(FlagsAfterHop), [])
        self.assertNotEqual(fold_problems(NothingHidden), [])

    def test_hop_between(self):
        print("checking that a hop between part 1 and part 2 lets part 2 see part 1's hop")
        self.assertEqual(between_problems(model.Partition), [])

    def test_hop_between_detects_wrong_rule(self):
        print("checking that the hop-between check catches a partition that hides any earlier hop")
        self.assertNotEqual(between_problems(LastHopOfEachPart), [])

    def test_left_out_between(self):
        print("checking that a left-out hop between part 0 and part 1 does not count")
        self.assertEqual(left_out_between_problems(model.Partition), [])

    def test_left_out_between_detects_wrong_rule(self):
        print("checking that the left-out check catches a partition that counts every decided hop")
        self.assertNotEqual(left_out_between_problems(EveryHopCounts), [])

    def test_case_without_hidden_hops_rejected(self):
        print("checking that the generator rejects a phase_reference case with no hidden hop")
        with mock.patch.object(model, "Partition", NothingHidden):
            with self.assertRaisesRegex(model.ModelError, "lower neighbour"):
                gen_cases.CASES["phase_reference"](WINDOWS)


class RegisterTest(unittest.TestCase):
    def test_map(self):
        print("checking the register map")
        block = model.Block(WINDOWS)
        self.assertEqual(block.read(model.ID), 0x5CE00001 + 256 * WINDOWS)
        self.assertEqual(block.read(model.CONTROL), 3)
        block.write(model.CONTROL + 2, 0xFFFFFFFE)
        self.assertEqual(block.read(model.CONTROL), 6)
        block.write(model.TAP_BASE[1] + 8, 0x1234FFFF)
        self.assertEqual(block.read(model.TAP_BASE[1] + 8), 0xFFFF)
        self.assertEqual(block.taps[1][2], -1)
        self.assertEqual(block.read(model.TAP_BASE[1] + 4 * model.taps_per_class(WINDOWS)), 0)
        self.assertEqual(block.read(model.COMMIT), 0)
        self.assertEqual(block.read(0x1CC0), 0)

    def test_staging_commit_and_swap(self):
        print("checking the reference window, commit and swap")
        block = model.Block(WINDOWS)
        for quarter in range(4):
            block.write(model.REF_WINDOW + 16 * 9 + 4 * quarter, 0x11111111 * (quarter + 1))
        self.assertEqual(block.banks[1][9], sum((0x11111111 * (q + 1)) << (32 * q) for q in range(4)))
        block.write(model.COMMIT, 1)
        block.write(model.REF_WINDOW + 16 * 9 + 12, 0)
        self.assertEqual(block.read(model.STATUS), model.COMMIT_PENDING | model.WINDOW_DROPPED)
        self.assertEqual(block.slot_start(), "swap")
        self.assertEqual(block.read(model.STATUS), model.BANK_VALID | model.ACTIVE_BANK | model.WINDOW_DROPPED)
        self.assertEqual(block.slot_start(), "late")
        block.write(model.STATUS, model.WINDOW_DROPPED)
        self.assertEqual(block.read(model.STATUS), model.BANK_VALID | model.ACTIVE_BANK | model.LATE)
        block.core_reset()
        self.assertEqual(block.read(model.STATUS), 0)
        self.assertIsNotNone(block.banks[1][9])
        with self.assertRaises(model.AmbiguousStimulus):
            block.write(model.REF_WINDOW + 16 * 9 + 12, 0)


class CaseFileTest(unittest.TestCase):
    def test_committed_cases(self):
        for name in gen_cases.CASES:
            print(f"checking the format of tests/cases/{name}")
            self.assertEqual(check_case(gen_cases.CASES_DIR / name), [], name)

    def test_cases_decode_to_their_estimates(self):
        for name in gen_cases.CASES:
            print(f"running the model on the files of {name}")
            trace, ops, expected = decode_case(gen_cases.CASES_DIR / name)
            result = model.run_model(trace, ops, WINDOWS)
            produced = [(e.lane << 46) | (e.tag << 28) | e.data for e in result.estimates]
            self.assertTrue(produced == expected, f"{name}: the model's estimates differ from expect.hex")

    def test_decoded_case_detects_a_wrong_estimate(self):
        print("checking that a changed tone changes the estimates")
        trace, ops, expected = decode_case(gen_cases.CASES_DIR / "registers")
        first = int(np.flatnonzero(trace.valid[:, 2])[600])
        trace.tone_i[first, 2] ^= 0x400
        result = model.run_model(trace, ops, WINDOWS)
        produced = [(e.lane << 46) | (e.tag << 28) | e.data for e in result.estimates]
        self.assertNotEqual(produced, expected)

    def test_checker_rejects_bad_files(self):
        print("checking that the format check reports bad files")
        with tempfile.TemporaryDirectory() as scratch:
            source = gen_cases.CASES_DIR / "ack_window"
            corruptions = [
                ("lanes.hex", lambda lines: lines[:-1]),
                ("lanes.hex", lambda lines: lines[:5] + [lines[5][:-1]] + lines[6:]),
                ("regs.hex", lambda lines: lines[:-1]),
                ("regs.hex", lambda lines: lines[:2] + [lines[2][:-1] + "1"] + lines[3:]),
                ("expect.hex", lambda lines: lines[:-1] + ["000000000000", lines[-1]]),
                ("expect.hex", lambda lines: ["// hand edited"] + lines[1:]),
            ]
            for index, (name, corrupt) in enumerate(corruptions):
                target = Path(scratch) / str(index)
                shutil.copytree(source, target)
                lines = (target / name).read_text().splitlines()
                (target / name).write_text("\n".join(corrupt(lines)) + "\n")
                self.assertNotEqual(check_case(target), [], (name, index))
            self.assertNotEqual(check_case(source, lane_limit=100), [])

    def test_generator_reproduces_cases(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name in gen_cases.CASES:
                print(f"regenerating {name}")
                self.assertEqual(stale_files(name, WINDOWS, scratch), [], f"tests/cases/{name} is out of date")

    def test_stale_case_detected(self):
        print("checking that a case written for another window count is reported")
        with tempfile.TemporaryDirectory() as scratch:
            self.assertEqual(stale_files("ack_window", WINDOWS % 3 + 1, scratch), ["regs.hex"])


if __name__ == "__main__":
    unittest.main(verbosity=2)
