#!/usr/bin/env python3
# Tracking solver vectors

import argparse
import json
import math
import multiprocessing
import os
import pathlib
import sys

# Keep each worker on one thread, so the pool stays within its cores
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model import calibration as cal  # noqa: E402
from model import tracking as tr  # noqa: E402
from model import tracking_quality as tq  # noqa: E402
from model.converter import Converters  # noqa: E402

STEPS = cal.ACC_LAST - cal.ACC_FIRST + 1
ACC_MASK = (1 << cal.ACC_WIDTH) - 1
MOST_PER_BLOCK = 2 * ((1 << (cal.ACC_INPUT - 1)) - 1) ** 2
FAR = 1 << 22
EXPECT_FIELDS = ("blocks", "update_shift", "window_bits", "step_bits", "saturated",
                 "theta0", "theta1", "theta2", "reference0", "reference1", "reference2",
                 "result0", "result1", "result2", "changed", "pairs", "few", "held",
                 "rejected", "clamped", "at_window", "correlated")


def index(k):
    return k - cal.ACC_FIRST


def pack_bits(values):
    return values[0] | (values[1] << 5) | (values[2] << 10)


# Sources of the sums
#
# stream: model.tracking.accumulate_stream on a converter stream of the case's own length
# statistical: model.tracking_quality.statistical_sums, the closed-form mean with a scaled
#   fluctuation of up to 1024 blocks on the bit-exact chain
# built: sums set step by step from a chosen spectrum and residual mismatch

_banks = {}


def bank_of(theta):
    key = tuple(theta)
    if key not in _banks:
        _banks[key] = cal.build_bank(list(theta))
    return _banks[key]


def signal_of(case):
    signal = case["signal"]
    if isinstance(signal, str):
        return tq.scenario_signal(signal, case.get("seed", 1))
    out = {}
    if "tones" in signal:
        out["tones"] = [tuple(tone) for tone in signal["tones"]]
    if "noise" in signal:
        noise = dict(signal["noise"])
        if "band" in noise:
            noise["band"] = tuple(noise["band"])
        out["noise"] = noise
    return out


def stream_sums(case, theta):
    blocks = int(case["blocks"])
    spec = case.get("mismatch", tq.MISMATCH)
    converters = Converters(**spec, seed=case.get("seed", 1))
    words = tr.HOP * (2 * blocks + 4) + tr.BLOCK_WORDS
    a = np.zeros(words)
    b = np.zeros(words)
    for tone in case.get("tones", []):
        ta, tb = converters.tone_analog(tone["frequency"], tone["amplitude"], tone.get("phase", 0.0), words)
        a += ta
        b += tb
    codes = converters._digitize(a, b)
    acc, taken, passed = tr.accumulate_stream(*codes, bank_of(theta), 0, blocks,
                                              case.get("shift", tr.TRACK_SHIFT))
    note = "stream of %d words, blocks %d to %d taken, %d scaled parts saturated" % (
        words, taken[0], taken[-1], acc.clipped)
    return [[int(x) for x in row] for row in acc.sums], acc.clipped != 0, note


def statistical_sums(case, theta):
    blocks = int(case["blocks"])
    spec = case.get("mismatch", tq.MISMATCH)
    converters = Converters(**spec, seed=case.get("seed", 1))
    taken = np.arange(tq.START_BLOCK, tq.START_BLOCK + 2 * blocks, 2)
    sums, clipped = tq.statistical_sums(converters, bank_of(theta), signal_of(case), taken)
    note = "statistical form over %d blocks, fluctuation from %d" % (blocks, min(blocks, tq.FLUCTUATION_BLOCKS))
    return [[int(x) for x in row] for row in sums], clipped != 0, note


class Builder:
    """Sums set step by step, with the cross-spectrum of a residual mismatch and its noise."""

    def __init__(self, case):
        self.blocks = int(case["blocks"])
        self.delta = case.get("delta", [0, 0, 0])
        self.noise = case.get("noise", 1.0)
        self.rng = np.random.default_rng(case.get("seed", 1))
        self.rom = cal.basis()

    def cross(self, k, su, sv):
        # Give the cross-spectrum that a residual delta (theta LSB) leaves, and its own noise
        beta = lambda p, j: complex(int(self.rom[p, 0, j]), int(self.rom[p, 1, j])) / 65536.0
        c = sum((su * beta(p, 1024 - k) + sv * beta(p, k)) * self.delta[p] / 2.0 ** 24 for p in range(3))
        sd = math.sqrt(su * sv / (2.0 * self.blocks)) * self.noise
        c += sd * complex(self.rng.standard_normal(), self.rng.standard_normal())
        re, im = int(round(c.real)), int(round(c.imag))
        while re * re + im * im > su * sv:
            re, im = re * 15 // 16, im * 15 // 16
        return re, im

    def set(self, sums, k, su, sv):
        sums[0][index(k)] = int(su)
        sums[1][index(k)] = int(sv)
        sums[2][index(k)], sums[3][index(k)] = self.cross(k, int(su), int(sv))

    def profile(self, sums, part):
        steps = part.get("steps") or range(part["span"][0], part["span"][1] + 1, part["span"][2])
        strong = int(part["power"] * self.blocks)
        weak = strong >> part.get("ratio_bits", 0)
        for number, k in enumerate(steps):
            side = part.get("strong", "u")
            if side == "alternate":
                side = "u" if number % 2 == 0 else "v"
            if side == "u":
                self.set(sums, k, strong, weak)
            else:
                self.set(sums, k, weak, strong)


def built_sums(case, theta):
    builder = Builder(case)
    sums = [[0] * STEPS for _ in range(4)]
    for part in case.get("profile", []):
        builder.profile(sums, part)
    return sums, False, "built from %d profile parts" % len(case.get("profile", []))


SOURCES = {"stream": stream_sums, "statistical": statistical_sums, "built": built_sums}


# Edits that put single steps on a rule's boundary

def floor_of(sums, blocks):
    total = sum(sums[0][index(k)] + sums[1][index(k)] for k in range(tr.TRACK_FIRST, tr.TRACK_LAST + 1))
    return max(int(blocks) << tr.FLOOR_BITS, total >> tr.RANGE_BITS)


def strong_side(sums, k):
    return 0 if sums[0][index(k)] >= sums[1][index(k)] else 1


def scale_step(sums, k, strong):
    # Keep the ratio and the normalized cross-spectrum of the step while its stronger power moves
    side = strong_side(sums, k)
    old = sums[side][index(k)]
    for part in range(4):
        if part != side:
            sums[part][index(k)] = sums[part][index(k)] * strong // old if old else 0
    sums[side][index(k)] = strong


def edit_floor(sums, case, edit):
    k = edit["step"]
    target = floor_of(sums, case["blocks"]) + int(edit.get("past", 0))
    if sums[strong_side(sums, k)][index(k)] == target:
        return False
    scale_step(sums, k, target)
    return True


def edit_peak(sums, case, edit):
    k = edit["step"]
    near = max(max(sums[0][index(j)], sums[1][index(j)])
               for j in range(k - tr.PEAK_REACH, k + tr.PEAK_REACH + 1) if j != k)
    scale_step(sums, k, (near >> tr.PEAK_BITS) - int(edit.get("past", 0)))


def edit_ratio(sums, case, edit):
    # Set the weaker mantissa relative to the stronger one, so the raise is exact
    k = edit["step"]
    strong = int(edit["strong_power"])
    e = strong.bit_length() - cal.MANTISSA
    mantissa = cal.rnd(strong, e)
    if "bits" in edit:
        weak = ((mantissa >> edit["bits"]) + int(edit.get("offset", 0))) << max(e, 0)
    else:
        weak = int(edit["weak_power"])
    su, sv = (strong, weak) if edit.get("strong", "u") == "u" else (weak, strong)
    builder = Builder(dict(case, seed=case.get("seed", 1) * 1000 + k))
    builder.set(sums, k, su, sv)


def edit_correlated(sums, case, edit):
    # Put one part of the cross-spectrum exactly on the correlation bound, or one count past it
    k = edit["step"]
    u, v = sums[0][index(k)], sums[1][index(k)]
    strong = max(u, v)
    e = strong.bit_length() - cal.MANTISSA
    u, v = cal.rnd(u, e), cal.rnd(v, e)
    if u >= v:
        v = max(v, u >> tr.WEIGHT_BITS)
    else:
        u = max(u, v >> tr.WEIGHT_BITS)
    g = math.isqrt(u * v)
    shift = max(0, ((int(case["blocks"]).bit_length() - 1) >> 1) - 2)
    bound = (max(u, v) >> tr.PLAUSIBLE_BITS) + (g >> shift)
    value = edit.get("sign", 1) * (bound + int(edit.get("past", 0))) << e
    sums[2 if edit.get("part", "re") == "re" else 3][index(k)] = value


def edit_empty_image(sums, case, edit):
    steps = edit["steps"]
    if steps == "qualified":
        eq = tr.equations(sums, case["blocks"], case["theta"])
        steps = [row[0] for row in eq.rows]
    for k in steps:
        sums[1 - strong_side(sums, k)][index(k)] = 0
        sums[2][index(k)] = sums[3][index(k)] = 0


def edit_pattern(sums, case, edit):
    # Give the qualified steps a cross-spectrum of random signs that no term can follow
    rng = np.random.default_rng(edit.get("seed", 1))
    eq = tr.equations(sums, case["blocks"], case["theta"])
    for row in eq.rows:
        k = row[0]
        size = edit["level"] * math.sqrt(sums[0][index(k)] * sums[1][index(k)])
        sums[2][index(k)] = int(round(size * rng.choice((-1, 1))))
        sums[3][index(k)] = int(round(size * rng.choice((-1, 1))))


def edit_silence(sums, case, edit):
    for k in range(edit["steps"][0], edit["steps"][1] + 1):
        for part in range(4):
            sums[part][index(k)] = 0


EDITS = {"floor": edit_floor, "peak": edit_peak, "ratio": edit_ratio, "correlated": edit_correlated,
         "empty_image": edit_empty_image, "pattern": edit_pattern, "silence": edit_silence}


# Expected outputs and the model's decisions

def solve_case(sums, case, saturated):
    blocks = int(case["blocks"])
    m = int(case["update_shift"])
    theta = [int(t) for t in case["theta"]]
    reference = [int(t) for t in case["reference"]]
    window = tuple(case["window_bits"])
    step = tuple(case["step_bits"])
    eq = tr.equations(sums, blocks, theta)
    solution = tr.solve(eq, blocks, m)
    result = list(theta)
    clamped = bounded = [False] * 3
    if not saturated and not solution.rejected and solution.terms:
        result, clamped, bounded = tr.step(theta, reference, solution, m, window, step)
    edges = [(reference[p] - (1 << window[p]), reference[p] + (1 << window[p])) for p in range(3)]
    out = dict(blocks=blocks, update_shift=m, window_bits=pack_bits(window), step_bits=pack_bits(step),
               saturated=int(saturated), result=result, changed=int(result != theta),
               pairs=eq.qualified, few=int(eq.qualified < tr.MIN_PAIRS),
               held=sum(1 << p for p in range(3) if p not in solution.terms),
               rejected=int(solution.rejected), clamped=int(any(clamped)),
               at_window=int(any(result[p] in edges[p] for p in range(3))),
               correlated=int(eq.correlated > 0))
    return out, eq, solution, clamped, bounded


def cross_check(sums, case, saturated, out):
    # Run the model's own update loop on the same inputs and require the same decisions
    tracker = tr.Tracker(case["theta"], case["reference"], case["blocks"], case["update_shift"],
                         case["window_bits"], case["step_bits"])
    record = tracker.update(sums, 1 if saturated else 0)
    held = sum(1 << p for p in range(3) if p not in record["terms"])
    agree = (record["theta"] == out["result"] and int(record["changed"]) == out["changed"]
             and record["qualified"] == out["pairs"] and held == out["held"]
             and int(any(record["clamped"])) == out["clamped"] and (record["correlated"] > 0) == bool(out["correlated"]))
    if not agree:
        raise ValueError("%s: Tracker.update disagrees (%s)" % (case["name"], record))


def trace(sums, case, eq):
    """Give the reason each step of 32 to 464 left or stayed, following model.tracking.equations."""
    blocks = int(case["blocks"])
    floor = floor_of(sums, blocks)
    qualified = {row[0] for row in eq.rows}
    counts = dict(floor=0, side_lobe=0, raised=0, ratios=[], reasons={}, floor_value=floor)
    for k in range(tr.TRACK_FIRST, tr.TRACK_LAST + 1):
        u, v = sums[0][index(k)], sums[1][index(k)]
        strong = max(u, v)
        near = max(max(sums[0][index(j)], sums[1][index(j)]) for j in range(k - 2, k + 3))
        if strong <= floor:
            counts["floor"] += 1
            counts["reasons"][k] = "below the floor"
            continue
        if strong < near >> tr.PEAK_BITS:
            counts["side_lobe"] += 1
            counts["reasons"][k] = "side lobe"
            continue
        e = strong.bit_length() - cal.MANTISSA
        mu, mv = cal.rnd(u, e), cal.rnd(v, e)
        if min(mu, mv) < max(mu, mv) >> tr.WEIGHT_BITS:
            counts["raised"] += 1
        counts["ratios"].append((k, u, v))
        counts["reasons"][k] = "qualified" if k in qualified else "correlated"
    return counts


def pivot_margins(solution, case, weights):
    """Return each pivot test's margin, tested value over need, for printing."""
    system = solution.system
    blocks, m = int(case["blocks"]), int(case["update_shift"])
    length = blocks * ((1 << (m + 1)) - 1)
    need = [tr.pivot_words()[p] + tr.model_words()[p] * weights * length for p in range(3)]
    n, K, det = system.n, system.K, system.det
    three = [det * (length << system.t) / (need[p] * K[p][p]) if K[p][p] > 0 else 0.0 for p in range(3)]
    d2 = system.pair_det(0, 1)
    two = [d2 * (length << system.t) / (need[p] * n[1 - p][1 - p]) if n[1 - p][1 - p] > 0 else 0.0
           for p in range(2)]
    return three, two


def describe(case, note, out, eq, solution, clamped, bounded, counts, sums):
    names = ("gain", "skew", "bandwidth")
    lines = ["case %s (%s): %s" % (case["name"], case["source"], note)]
    lines.append("  L %d, m %d, window %s, step %s, theta %s, reference %s%s"
                 % (out["blocks"], out["update_shift"], list(case["window_bits"]), list(case["step_bits"]),
                    case["theta"], case["reference"], ", saturated" if out["saturated"] else ""))
    ratios = counts["ratios"]
    lines.append("  floor %d, below it %d, side lobes %d, correlated %d, qualified %d, weaker raised on %d"
                 % (counts["floor_value"], counts["floor"], counts["side_lobe"], eq.correlated, eq.qualified,
                    counts["raised"]))
    if ratios:
        spread = [max(u, v) / min(u, v) if min(u, v) else math.inf for _, u, v in ratios]
        lines.append("  power ratio of the candidates from %.4g to %.4g, %d with an empty bin"
                     % (min(spread), max(spread), sum(1 for s in spread if s == math.inf)))
    if eq.qualified < tr.MIN_PAIRS:
        lines.append("  fewer than %d pairs, every term held" % tr.MIN_PAIRS)
    elif solution.system is not None:
        three, two = pivot_margins(solution, case, eq.weights)
        lines.append("  pivots against their need: three by three %s, two by two gain %.3g skew %.3g"
                     % (" ".join("%s %.3g" % (names[p], three[p]) for p in range(3)), two[0], two[1]))
        terms = "+".join(names[p] for p in solution.terms) or "none"
        lines.append("  fitted %s, fit %s" % (terms, solution.fit))
        if solution.terms:
            q, blocks, residual = eq.qualified, out["blocks"], solution.residual
            tests = (residual * blocks > q << 52, residual > q << 34, residual > eq.signal >> 2)
            lines.append("  residual %d: noise test %s, floor test %s, unexplained test %s, %s"
                         % (residual, *("yes" if t else "no" for t in tests),
                            "rejected" if solution.rejected else "accepted"))
    if any(clamped) or any(bounded):
        # Show what the refit did by stepping each term on its own fit alone
        m = out["update_shift"]
        alone = []
        for p in range(3):
            if p in solution.terms:
                move = cal.rnd(solution.fit[p], m)
                limit = 1 << case["step_bits"][p]
                move = max(-limit, min(limit, move))
                low = case["reference"][p] - (1 << case["window_bits"][p])
                high = case["reference"][p] + (1 << case["window_bits"][p])
                alone.append(max(low, min(high, cal.sat(case["theta"][p] - move, 32))))
            else:
                alone.append(case["theta"][p])
        lines.append("  clamped %s, stopped by the window %s, theta without the refit %s, refit moved %s"
                     % ([names[p] for p in range(3) if clamped[p]], [names[p] for p in range(3) if bounded[p]],
                        alone, [names[p] for p in range(3) if alone[p] != out["result"][p]]))
    lines.append("  result %s, changed %d, pairs %d, few %d, held %s, rejected %d, clamped %d, at_window %d, "
                 "correlated %d" % (out["result"], out["changed"], out["pairs"], out["few"], format(out["held"], "03b"),
                                    out["rejected"], out["clamped"], out["at_window"], out["correlated"]))
    return lines


OUTCOMES = {("floor", 0): "below the floor", ("floor", 1): "qualified", ("peak", 0): "qualified",
            ("peak", 1): "side lobe", ("correlated", 0): "qualified", ("correlated", 1): "correlated"}


def edit_outcomes(case, counts):
    # Require every boundary edit to land on the side of its rule that it was placed on
    lines = []
    for edit in case.get("edits", []):
        want = OUTCOMES.get((edit["edit"], int(edit.get("past", 0))))
        if want is None:
            continue
        got = counts["reasons"][edit["step"]]
        if got != want:
            raise ValueError("%s: %s edit of step %d is %s, not %s" % (case["name"], edit["edit"], edit["step"], got, want))
        lines.append("  %s edit of step %d%s: %s" % (edit["edit"], edit["step"],
                                                     " one count past" if edit.get("past") else " exactly on the rule", got))
    return lines


# Features that the cases must show, judged from the model's decisions

def features(case, out, eq, solution, clamped, bounded, counts):
    found = set()
    ratios = [(u, v) for k, u, v in counts["ratios"] if k in {row[0] for row in eq.rows}]
    for u, v in ratios:
        if u == v:
            found.add("ratio 1")
        if min(u, v) and max(u, v) == min(u, v) << 16:
            found.add("ratio 2^16")
        if min(u, v) and max(u, v) >= min(u, v) << 25:
            found.add("ratio 2^25")
        if min(u, v) == 0:
            found.add("empty image bin")
    if counts["raised"]:
        found.add("weaker raised")
    if counts["side_lobe"]:
        found.add("side lobe dropped")
    if eq.correlated:
        found.add("correlated")
    if eq.qualified == 0:
        found.add("no pairs")
    if 0 < eq.qualified < tr.MIN_PAIRS:
        found.add("fewer than 3 pairs")
    if eq.qualified == tr.TRACK_LAST - tr.TRACK_FIRST + 1:
        found.add("433 pairs")
    if solution.rejected:
        found.add("rejected")
    if eq.qualified >= tr.MIN_PAIRS:
        found.add("terms " + ("+".join(("gain", "skew", "bandwidth")[p] for p in solution.terms) or "none"))
    if any(clamped):
        found.add("clamped")
        if any(p in solution.terms and not clamped[p] and not bounded[p] for p in range(3)):
            found.add("clamped with refit")
    if any(bounded):
        found.add("window stop")
    if out["at_window"] and not any(bounded):
        found.add("at window exactly")
    if out["saturated"]:
        found.add("saturated")
    if solution.terms and not out["saturated"] and not solution.rejected and not out["changed"]:
        found.add("fitted, no change")
    found.add("m %d" % out["update_shift"])
    blocks = out["blocks"]
    found.add("L 2^%d" % (blocks.bit_length() - 1) if blocks & (blocks - 1) == 0 else "L not a power of two")
    if tuple(case["window_bits"]) != tr.WINDOW_BITS or tuple(case["step_bits"]) != tr.STEP_BITS:
        found.add("other TRACK_LIMIT")
    if min(abs(t) for t in case["theta"]) >= FAR and min(abs(t) for t in case["reference"]) >= FAR:
        found.add("theta and reference far from zero")
    if counts["floor_value"] == blocks << tr.FLOOR_BITS:
        found.add("floor L << 10")
    else:
        found.add("floor T >> 12")
    return found


REQUIRED = ("ratio 1", "ratio 2^16", "ratio 2^25", "empty image bin", "weaker raised", "side lobe dropped",
            "correlated", "no pairs", "fewer than 3 pairs", "433 pairs", "rejected", "terms gain+skew+bandwidth",
            "terms gain+skew", "terms gain", "terms skew", "terms none", "clamped with refit", "window stop",
            "at window exactly", "saturated", "fitted, no change", "L 2^10", "L 2^21", "L 2^26", "m 0", "m 2", "m 7",
            "other TRACK_LIMIT", "theta and reference far from zero", "floor L << 10", "floor T >> 12")


# One case

def defaults(case):
    case = dict(case)
    case.setdefault("update_shift", tr.UPDATE_SHIFT)
    case.setdefault("window_bits", list(tr.WINDOW_BITS))
    case.setdefault("step_bits", list(tr.STEP_BITS))
    case.setdefault("theta", [0, 0, 0])
    case.setdefault("reference", list(case["theta"]))
    return case


def place_window(sums, case, saturated):
    # Move the reference so that the term's step ends exactly on its window edge, or past it
    edge = case.get("window_edge")
    if not edge:
        return case
    p = edge["term"]
    wide = dict(case, window_bits=[30, 30, 30], reference=list(case["theta"]))
    free, _, _, _, _ = solve_case(sums, wide, saturated)
    move = free["result"][p] - case["theta"][p]
    if move == 0:
        raise ValueError("%s: term %d does not move, so no window can stop it" % (case["name"], p))
    reach = (1 << case["window_bits"][p]) + int(edge.get("past", 0))
    reference = list(case["reference"])
    reference[p] = free["result"][p] - reach if move > 0 else free["result"][p] + reach
    return dict(case, reference=reference)


def write_case(case, out_dir):
    case = defaults(case)
    theta = [int(t) for t in case["theta"]]
    sums, saturated, note = SOURCES[case["source"]](case, theta)
    for edit in case.get("edits", []):
        EDITS[edit["edit"]](sums, case, edit)

    # Settle the floor edits together, since each moves the total that sets the floor of all
    floors = [edit for edit in case.get("edits", []) if edit["edit"] == "floor"]
    for _ in range(64):
        if not any(edit_floor(sums, case, edit) for edit in floors):
            break
    else:
        raise ValueError("%s: the floor edits do not settle" % case["name"])
    saturated = bool(case.get("saturated", saturated))
    case = place_window(sums, case, saturated)

    # Keep the sums within what an accumulation of L blocks can hold
    most = int(case["blocks"]) * MOST_PER_BLOCK
    for k in range(cal.ACC_FIRST, cal.ACC_LAST + 1):
        u, v, re, im = (sums[part][index(k)] for part in range(4))
        if not (0 <= u <= most and 0 <= v <= most and re * re + im * im <= u * v):
            raise ValueError("%s: step %d holds sums no accumulation gives (%d %d %d %d)" % (case["name"], k, u, v, re, im))

    out, eq, solution, clamped, bounded = solve_case(sums, case, saturated)
    cross_check(sums, case, saturated, out)
    counts = trace(sums, case, eq)
    if len([1 for k, _, _ in counts["ratios"]]) != eq.qualified + eq.correlated:
        raise ValueError("%s: the trace counts %d candidates, the model %d" % (case["name"], len(counts["ratios"]),
                                                                              eq.qualified + eq.correlated))
    lines = describe(case, note, out, eq, solution, clamped, bounded, counts, sums)
    lines += edit_outcomes(case, counts)
    found = features(case, out, eq, solution, clamped, bounded, counts)

    folder = os.path.join(out_dir, case["name"])
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "sums.hex"), "w") as handle:
        handle.write("".join("%016x\n" % (sums[part][i] & ACC_MASK) for i in range(STEPS) for part in range(4)))
    values = [out["blocks"], out["update_shift"], out["window_bits"], out["step_bits"], out["saturated"]]
    values += theta + [int(r) for r in case["reference"]] + out["result"]
    values += [out[name] for name in EXPECT_FIELDS[14:]]
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.write("".join("%d\n" % value for value in values))
    manifest = dict(case=case, note=note, expect=dict(zip(EXPECT_FIELDS, values)), fit=solution.fit,
                    terms=list(solution.terms), residual=solution.residual, signal=eq.signal,
                    weights=eq.weights, correlated_steps=eq.correlated,
                    qualified_steps=[row[0] for row in eq.rows], features=sorted(found))
    with open(os.path.join(folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    verify(folder, case, values)
    return case["name"], lines, sorted(found)


def verify(folder, case, values):
    # Read the written files back and solve them again, as the bench will see them
    words = [int(line, 16) for line in open(os.path.join(folder, "sums.hex"))]
    sums = [[0] * STEPS for _ in range(4)]
    for i in range(STEPS):
        for part in range(4):
            word = words[4 * i + part]
            sums[part][i] = word - (1 << 64) if part >= 2 and word >> 63 else word
    read = [int(line) for line in open(os.path.join(folder, "expect.txt"))]
    window = [(read[2] >> (5 * p)) & 31 for p in range(3)]
    step = [(read[3] >> (5 * p)) & 31 for p in range(3)]
    again = dict(case, blocks=read[0], update_shift=read[1], window_bits=window, step_bits=step,
                 theta=read[5:8], reference=read[8:11])
    out, _, _, _, _ = solve_case(sums, again, bool(read[4]))
    expected = read[11:14] + read[14:]
    got = out["result"] + [out[name] for name in EXPECT_FIELDS[14:]]
    if read != values or expected != got:
        raise ValueError("%s: the files do not solve to their own expectation" % case["name"])


def run_one(job):
    case, out_dir = job
    try:
        return write_case(case, out_dir)
    except Exception as error:
        return case["name"], ["case %s: FAIL, %s" % (case["name"], error)], None


def main(argv=None):
    parser = argparse.ArgumentParser(prog="sim/unit/track_vectors.py")
    parser.add_argument("--cases", default="tests/cases/track_solver.json")
    parser.add_argument("--out", default="build/unit/vectors/track")
    parser.add_argument("--set", choices=("ci", "full"), default="full")
    parser.add_argument("--list", action="store_true", help="print the case names of the set and stop")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("names", nargs="*", help="only these cases")
    args = parser.parse_args(argv)
    with open(args.cases) as handle:
        cases = json.load(handle)["cases"]
    chosen = [case for case in cases if args.set == "full" or case.get("ci")]
    if args.names:
        chosen = [case for case in cases if case["name"] in args.names]
    if args.list:
        print(" ".join(case["name"] for case in chosen))
        return 0

    print("track_vectors: %d cases into %s" % (len(chosen), args.out), flush=True)
    jobs = [(case, args.out) for case in chosen]
    failed = 0
    seen = {}
    with multiprocessing.get_context("fork").Pool(max(1, args.jobs)) as pool:
        for name, lines, found in pool.imap(run_one, jobs):
            print("\n".join(lines), flush=True)
            if found is None:
                failed += 1
                continue
            for feature in found:
                seen.setdefault(feature, []).append(name)

    # Say which case shows each feature, and fail a full set that misses one
    print("features:")
    missing = []
    for feature in REQUIRED:
        names = seen.get(feature, [])
        print("  %-34s %s" % (feature, " ".join(names) if names else "MISSING"))
        if not names:
            missing.append(feature)
    if missing and not args.names:
        print("track_vectors: FAIL, no case shows %s" % ", ".join(missing))
        failed += 1
    print("track_vectors: %d cases written, %d failed" % (len(chosen) - min(failed, len(chosen)), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
