"""Background tracking"""

import argparse
import json
import math
import os
import sys

import numpy as np

from . import calibration as cal
from . import chain
from .calibration import rdiv, rnd, sat

# Accumulation
TRACK_SHIFT = 9
DEFAULT_TRACK_BLOCKS = 1 << 21
MIN_TRACK_BLOCKS = 1 << 10
FULL_SCALE_CODES = (-32768, 32767)
HOP = chain.HOP
BLOCK_WORDS = chain.N
FIRST_WORD = -chain.KEEP_FIRST

# Qualification
TRACK_FIRST = 32
TRACK_LAST = 464
FLOOR_BITS = 10
RANGE_BITS = 12
PEAK_BITS = 6
PEAK_REACH = 2
WEIGHT_BITS = 16
PLAUSIBLE_BITS = 8
MIN_PAIRS = 3

# Solver
UPDATE_SHIFT = 2
RESIDUAL_BITS = 4
RESIDUAL_FLOOR_BITS = 14
UNEXPLAINED_BITS = 2
PIVOT_IMAGE_SQUARED = 10.0 ** (-90.0 / 10.0)
PIVOT_SIGMAS = 3
CHAIN_IMAGE = 2.0 ** -18
MODEL_IMAGE_SQUARED = 10.0 ** (-86.0 / 10.0)
GAIN, SKEW, BANDWIDTH = 0, 1, 2

# Window and step limits, exponents of theta LSBs
WINDOW_BITS = (13, 12, 13)
STEP_BITS = (8, 7, 8)


# Full-scale detector and blocks taken

def clipped_words(a, b):
    """Flag every word whose a or b sits on a full-scale code."""
    a = np.asarray(a)
    b = np.asarray(b)
    low, high = FULL_SCALE_CODES
    return (a <= low) | (a >= high) | (b <= low) | (b >= high)


def block_range(block):
    """Return the first and last word index that block m holds."""
    first = HOP * block + FIRST_WORD
    return first, first + BLOCK_WORDS - 1


def blocks_holding(word):
    """Return the one or two blocks that hold a word."""
    last = (int(word) - FIRST_WORD) // HOP
    first = -((BLOCK_WORDS - 1 + FIRST_WORD - int(word)) // HOP)
    return list(range(max(first, 0), last + 1))


def clipped_blocks(word_flags, blocks):
    """Flag each block that holds a flagged word; words before the sync count as clean."""
    flags = np.zeros(blocks, dtype=bool)
    for n in np.nonzero(np.asarray(word_flags, dtype=bool))[0]:
        for m in blocks_holding(n):
            if m < blocks:
                flags[m] = True
    return flags


def taken_blocks(skip, start, count):
    """Return the blocks that one accumulation takes from block start on.

    A block is taken unless the block just before it was taken, or it is skipped (clipped or
    cut by a sync). The count is of taken blocks, so skipped blocks lengthen the update.
    Returns None if the stream ends first.
    """
    taken = []
    previous = False
    for m in range(start, len(skip)):
        if previous or skip[m]:
            previous = False
            continue
        taken.append(m)
        previous = True
        if len(taken) == count:
            return taken
    return None


# Solver

def pivot_limits(rom=None):
    """Return the real limits that each Schur pivot must reach, per unit of L (2^(m+1) - 1).

    A pivot s gives a fitted step whose standard deviation is at most 1 / sqrt(2 L s), because
    each weighted equation carries at most 1 / (2 L) of noise per part. The held estimate
    averages 2^-m of each step, which leaves a variance of 1 / (2^(m+1) - 1) of one step. The
    limit asks that three standard deviations of the image that a parameter leaves on any
    tone up to 90% of the band stay below -90 dBc.
    """
    rom = cal.basis() if rom is None else rom
    image_bins = np.arange(1024 - 922, 1024 - 10 + 1)
    limits = []
    for p in range(3):
        response = np.hypot(rom[p, 0, image_bins], rom[p, 1, image_bins]) / 65536.0
        sensitivity = float(response.max())
        limits.append(PIVOT_SIGMAS ** 2 * sensitivity ** 2 / (2.0 * PIVOT_IMAGE_SQUARED))
    return limits


def model_limits(rom=None):
    """Return the limits that each Schur pivot must reach per unit of the summed weights.

    The chain's own image (CHAIN_IMAGE of the stronger power at most) is the same in every
    block, so it does not average away. Through the weights it moves a parameter by at most
    CHAIN_IMAGE sqrt(W / s), where W sums the weight of each pair in units of the stronger
    power. The limit asks that this leaves less than -86 dBc on any tone.
    """
    rom = cal.basis() if rom is None else rom
    image_bins = np.arange(1024 - 922, 1024 - 10 + 1)
    limits = []
    for p in range(3):
        sensitivity = float((np.hypot(rom[p, 0, image_bins], rom[p, 1, image_bins]) / 65536.0).max())
        limits.append(sensitivity ** 2 * CHAIN_IMAGE ** 2 / MODEL_IMAGE_SQUARED)
    return limits


_pivot_words = None
_model_words = None


def model_words():
    """Return the model limits in Q40 of the matrix per Q8 of the summed weights."""
    global _model_words
    if _model_words is None:
        _model_words = tuple(int(math.ceil(limit * 2.0 ** 32)) for limit in model_limits())
    return _model_words


def pivot_words():
    """Return the pivot limits, rounded up to whole units, in the Q40 scale of the normal matrix."""
    global _pivot_words
    if _pivot_words is None:
        _pivot_words = tuple(int(math.ceil(limit)) << 40 for limit in pivot_limits())
    return _pivot_words


class Equations:
    def __init__(self):
        self.normal = [[0] * 3 for _ in range(3)]
        self.rhs = [0] * 3
        self.qualified = 0
        self.correlated = 0
        self.signal = 0
        self.weights = 0
        self.rows = []


def rounding(theta, rom=None):
    """Return what the kernel builder's rounding left in each bin of the bank built from theta,
    per part, in Q40 of the coefficient."""
    rom = cal.basis() if rom is None else rom
    Ga, Gb = cal.build(theta, rom)
    out = [[0] * cal.BINS for _ in range(2)]
    for part in range(2):
        for k in range(cal.BINS):
            exact = sum(int(t) * int(rom[p, part, k]) for p, t in enumerate(theta))
            out[part][k] = (int(Gb[part, k]) << cal.THETA_FRACTION) - exact
    return out


def equations(sums, blocks, theta=None, rom=None, first=TRACK_FIRST, last=TRACK_LAST):
    """Qualify the steps of one accumulation and form the weighted normal equations.

    theta is that of the bank in use, whose rounding is taken out of every equation.
    """
    rom = cal.basis() if rom is None else rom
    su, sv, cr, ci = [[int(x) for x in row] for row in sums]
    beta = [[[int(x) for x in part] for part in term] for term in rom]
    left = rounding(theta, rom) if theta is not None else [[0] * cal.BINS for _ in range(2)]
    index = lambda k: k - cal.ACC_FIRST
    steps = range(first, last + 1)
    out = Equations()

    # Floors on the stronger power
    total = sum(su[index(k)] + sv[index(k)] for k in steps)
    floor = max(int(blocks) << FLOOR_BITS, total >> RANGE_BITS)
    noise_shift = max(0, ((int(blocks).bit_length() - 1) >> 1) - 2)

    for k in steps:
        u, v = su[index(k)], sv[index(k)]
        strong = max(u, v)
        if strong <= floor:
            continue

        # Drop a side lobe, whose window sum mixes the corrections of three bins
        near = max(max(su[index(j)], sv[index(j)]) for j in range(k - PEAK_REACH, k + PEAK_REACH + 1))
        if strong < near >> PEAK_BITS:
            continue

        # Scale both powers and the cross-spectrum to the stronger power's exponent
        e = strong.bit_length() - cal.MANTISSA
        u, v = rnd(u, e), rnd(v, e)
        c_re, c_im = rnd(cr[index(k)], e), rnd(ci[index(k)], e)

        # Raise the weaker power to 2^-16 of the stronger
        if u >= v:
            v = max(v, u >> WEIGHT_BITS)
        else:
            u = max(u, v >> WEIGHT_BITS)
        g = math.isqrt(u * v)

        # Drop a pair whose bins are correlated far beyond any mismatch in the window
        bound = (max(u, v) >> PLAUSIBLE_BITS) + (g >> noise_shift)
        if max(abs(c_re), abs(c_im)) > bound:
            out.correlated += 1
            continue

        inverse = (1 << 48) // g
        ratio_u = rnd(u * inverse, 24)
        ratio_v = rnd(v * inverse, 24)
        image = 1024 - k

        # Take the bank's own rounding out of the cross-spectrum
        c = tuple(rnd(c_part * inverse, 24)
                  - rnd(ratio_u * left[part][image] + ratio_v * left[part][k], 40)
                  for part, c_part in enumerate((c_re, c_im)))
        m = [(rnd(ratio_u * t[0][image] + ratio_v * t[0][k], cal.MODEL_FRACTION),
              rnd(ratio_u * t[1][image] + ratio_v * t[1][k], cal.MODEL_FRACTION)) for t in beta]

        out.qualified += 1
        out.signal += c[0] * c[0] + c[1] * c[1]
        out.weights += rnd(max(ratio_u, ratio_v) ** 2, 40)
        out.rows.append((k, m, c))
        for p in range(3):
            out.rhs[p] += m[p][0] * c[0] + m[p][1] * c[1]
            for q in range(p, 3):
                out.normal[p][q] += m[p][0] * m[q][0] + m[p][1] * m[q][1]
    for p in range(3):
        for q in range(p):
            out.normal[p][q] = out.normal[q][p]
    return out


class Solution:
    def __init__(self, fit, terms, qualified, correlated, residual=0, rejected=False, reason="",
                 system=None):
        self.fit = fit
        self.terms = tuple(terms)
        self.qualified = qualified
        self.correlated = correlated
        self.residual = residual
        self.rejected = rejected
        self.reason = reason
        self.system = system

    @property
    def held(self):
        return [p not in self.terms for p in range(3)]


def _adjugate(n):
    a = [[0] * 3 for _ in range(3)]
    a[0][0] = n[1][1] * n[2][2] - n[1][2] * n[1][2]
    a[0][1] = n[0][2] * n[1][2] - n[0][1] * n[2][2]
    a[0][2] = n[0][1] * n[1][2] - n[0][2] * n[1][1]
    a[1][1] = n[0][0] * n[2][2] - n[0][2] * n[0][2]
    a[1][2] = n[0][1] * n[0][2] - n[0][0] * n[1][2]
    a[2][2] = n[0][0] * n[1][1] - n[0][1] * n[0][1]
    a[1][0], a[2][0], a[2][1] = a[0][1], a[0][2], a[1][2]
    return a


class System:
    """Normal equations of one accumulation in block floating point, as in calibration."""

    def __init__(self, eq):
        normal, rhs = eq.normal, eq.rhs
        top = max(normal[p][p] for p in range(3))
        self.t = max(0, top.bit_length() - cal.MATRIX_WIDTH)
        self.n = [[rnd(x, self.t) for x in row] for row in normal]
        self.x = max(0, max(abs(v) for v in rhs).bit_length() - self.t - cal.MATRIX_WIDTH)
        self.bn = [rnd(v, self.t + self.x) for v in rhs]
        self.shift = cal.MODEL_FRACTION + self.x
        self.K = [[rnd(v, cal.MATRIX_WIDTH) for v in row] for row in _adjugate(self.n)]
        self.det = sum(self.n[0][j] * self.K[0][j] for j in range(3))

    def pair_det(self, p, q):
        n = self.n
        return n[p][p] * n[q][q] - n[p][q] * n[p][q]

    def fit(self, terms, fixed=None):
        """Solve for the terms, with every other term at its fixed fit (Q24) or at zero."""
        n, shift = self.n, self.shift
        fixed = fixed or {}
        bn = list(self.bn)
        for p in terms:
            bn[p] -= rnd(sum(n[p][q] * value for q, value in fixed.items()), shift)
        out = [0, 0, 0]
        for q, value in fixed.items():
            out[q] = value
        terms = tuple(terms)
        if len(terms) == 3:
            for p in range(3):
                out[p] = sat(rdiv(sum(self.K[p][j] * bn[j] for j in range(3)) << shift, self.det),
                             cal.THETA_WIDTH)
        elif len(terms) == 2:
            p, q = terms
            d = self.pair_det(p, q)
            out[p] = sat(rdiv((n[q][q] * bn[p] - n[p][q] * bn[q]) << shift, d), cal.THETA_WIDTH)
            out[q] = sat(rdiv((n[p][p] * bn[q] - n[p][q] * bn[p]) << shift, d), cal.THETA_WIDTH)
        elif len(terms) == 1:
            p = terms[0]
            out[p] = sat(rdiv(bn[p] << shift, n[p][p]), cal.THETA_WIDTH)
        return out


def choose_terms(system, blocks, weights, update_shift=UPDATE_SHIFT, limits=None, models=None):
    """Return the terms to fit.

    Bandwidth is fitted only if every pivot of the three by three system reaches its limit.
    Otherwise gain and skew are judged on the two by two system, each against its pivot
    after the other is eliminated, and a term that fails is held.
    """
    limits = pivot_words() if limits is None else limits
    models = model_words() if models is None else models
    n, K, det = system.n, system.K, system.det
    length = int(blocks) * ((1 << (update_shift + 1)) - 1)
    gain = length << system.t
    need = [limits[p] + models[p] * weights * length for p in range(3)]

    # Three by three pivots: det / K[p][p]
    if det > 0 and all(K[p][p] > 0 and det * gain >= need[p] * K[p][p] for p in range(3)):
        return (GAIN, SKEW, BANDWIDTH)

    # Two by two pivots: d2 / n[q][q] for the other term q
    d2 = system.pair_det(GAIN, SKEW)
    passes = [d2 > 0 and n[1 - p][1 - p] > 0 and d2 * gain >= need[p] * n[1 - p][1 - p]
              for p in (GAIN, SKEW)]
    if all(passes):
        return (GAIN, SKEW)
    if passes[GAIN]:
        return (GAIN,)
    if passes[SKEW]:
        return (SKEW,)
    return ()


def solve(eq, blocks, update_shift=UPDATE_SHIFT, limits=None):
    """Fit the residual parameters (Q24) of one accumulation with the tracking rules."""
    if eq.qualified < MIN_PAIRS:
        return Solution([0, 0, 0], (), eq.qualified, eq.correlated, reason="few pairs")
    system = System(eq)
    terms = choose_terms(system, blocks, eq.weights, update_shift, limits)
    if not terms:
        return Solution([0, 0, 0], (), eq.qualified, eq.correlated, reason="all held",
                        system=system)
    fit = system.fit(terms)

    # Judge the residual of the terms that the noise alone allows, so a term held for the chain's
    # own image never reads as content outside the basis
    seen = choose_terms(system, blocks, eq.weights, update_shift, limits, models=(0, 0, 0))
    full = system.fit(seen) if len(seen) > len(terms) else fit
    residual = 0
    for _, m, c in eq.rows:
        for part in range(2):
            model = rnd(sum(m[p][part] * full[p] for p in range(3)), cal.MODEL_FRACTION)
            error = sat(c[part] - model, 32)
            residual += error * error
    rejected = (residual * int(blocks) > eq.qualified << (48 + RESIDUAL_BITS)
                and residual > eq.qualified << (48 - RESIDUAL_FLOOR_BITS)
                and residual > eq.signal >> UNEXPLAINED_BITS)
    return Solution(fit, terms, eq.qualified, eq.correlated, residual, rejected,
                    "residual" if rejected else "", system)


def _limited(theta, reference, move, p, window_bits, step_bits):
    """Return the step of term p after the step limit and the window."""
    limit = 1 << step_bits[p]
    clamped = max(-limit, min(limit, move))
    low = reference[p] - (1 << window_bits[p])
    high = reference[p] + (1 << window_bits[p])
    value = max(low, min(high, sat(theta[p] - clamped, cal.THETA_WIDTH)))
    return theta[p] - value, clamped != move, value != theta[p] - clamped


def step(theta, reference, solution, update_shift=UPDATE_SHIFT, window_bits=WINDOW_BITS,
         step_bits=STEP_BITS):
    """Move theta by 2^-m of the fit within the step limit and the window.

    A term whose step is limited is fixed at the limited step, and the other fitted terms
    are fitted again with it, so a coupled term never moves on the assumption that the
    limited one moves all the way. Returns the new theta and, per term, whether the step
    limit or the window stopped it.
    """
    terms = list(solution.terms)
    fit = list(solution.fit)
    fixed = {}
    clamped = [False] * 3
    bounded = [False] * 3
    while True:
        moves = {p: rnd(fit[p], update_shift) for p in terms}
        limited = {}
        for p, move in moves.items():
            applied, was_clamped, was_bounded = _limited(theta, reference, move, p, window_bits,
                                                         step_bits)
            if was_clamped or was_bounded:
                limited[p] = applied
                clamped[p] = clamped[p] or was_clamped
                bounded[p] = bounded[p] or was_bounded
        if not limited:
            break
        for p, applied in limited.items():
            fixed[p] = applied << update_shift
            terms.remove(p)
        fit = solution.system.fit(terms, fixed) if terms else [fixed.get(p, 0) for p in range(3)]
    new = list(theta)
    for p in range(3):
        if p in fixed:
            new[p] = theta[p] - (fixed[p] >> update_shift)
        elif p in terms:
            new[p] = theta[p] - rnd(fit[p], update_shift)
    return new, clamped, bounded


class Tracker:
    """Tracking state of one input between updates."""

    def __init__(self, theta, reference=None, blocks=DEFAULT_TRACK_BLOCKS,
                 update_shift=UPDATE_SHIFT, window_bits=WINDOW_BITS, step_bits=STEP_BITS):
        self.theta = [int(t) for t in theta]
        self.reference = list(self.theta if reference is None else [int(r) for r in reference])
        self.blocks = int(blocks)
        self.update_shift = update_shift
        self.window_bits = tuple(window_bits)
        self.step_bits = tuple(step_bits)
        self.updates = 0
        self.history = []

    def update(self, sums, clipped=0):
        """Run the solver on one accumulation and return the record of the update."""
        eq = equations(sums, self.blocks, self.theta)
        solution = solve(eq, self.blocks, self.update_shift)
        record = dict(qualified=solution.qualified, correlated=solution.correlated,
                      terms=list(solution.terms), fit=solution.fit, residual=solution.residual,
                      signal=eq.signal,
                      saturated=clipped != 0, changed=False, clamped=[False] * 3,
                      bounded=[False] * 3, reason=solution.reason)
        if clipped:
            record["reason"] = "saturated"
        elif not solution.rejected and solution.terms:
            theta, clamped, bounded = step(self.theta, self.reference, solution,
                                           self.update_shift, self.window_bits, self.step_bits)
            record.update(clamped=clamped, bounded=bounded, changed=theta != self.theta)
            self.theta = theta
        record["theta"] = list(self.theta)
        self.updates += 1
        self.history.append(record)
        return record


# Block-by-block accumulation on the bit-exact chain

def accumulate_stream(a, b, bank, start, count, shift=TRACK_SHIFT, skip=None):
    """Accumulate count taken blocks of a word stream from block start on.

    Returns the accumulator, the taken blocks and the number of clipped blocks passed over.
    """
    words = len(a)
    blocks = max(0, (words + FIRST_WORD - BLOCK_WORDS) // HOP + 1)
    clip = clipped_blocks(clipped_words(a, b), blocks)
    skip_all = clip if skip is None else (clip | np.asarray(skip[:blocks], dtype=bool))
    taken = taken_blocks(skip_all, start, count)
    if taken is None:
        raise ValueError("the stream ends before %d blocks are taken" % count)
    za, zb = chain.frame_blocks(a, b, taken[-1] + 1)
    acc = cal.Accumulator(shift, True)
    for first in range(0, len(taken), 256):
        rows = taken[first:first + 256]
        acc.add(*chain.forward_tap(za[rows], zb[rows], bank))
    passed = int(np.count_nonzero(clip[taken[0]:taken[-1] + 1]))
    return acc, taken, passed


def write_case(case, out):
    """Write the sums, the solver's decisions and the new theta and bank of one case."""
    from .converter import Converters
    os.makedirs(out, exist_ok=True)
    spec = case.get("mismatch", dict(gain=0.005, skew=5e-12, bandwidth=0.02))
    theta = [int(t) for t in case.get("theta", [0, 0, 0])]
    reference = [int(t) for t in case.get("reference", theta)]
    blocks = int(case["blocks"])
    bank = cal.build_bank(theta)
    converters = Converters(**spec, seed=case.get("seed", 1))
    bursts = case.get("bursts")
    words = HOP * ((3 if bursts else 2) * blocks + 4) + BLOCK_WORDS
    a = np.zeros(words)
    b = np.zeros(words)
    rng = np.random.default_rng(case.get("seed", 1))
    for tone in case.get("tones", []):
        ta, tb = converters.tone_analog(tone["frequency"], tone["amplitude"],
                                        tone.get("phase", 2 * np.pi * rng.random()), words)
        a += ta
        b += tb
    if case.get("noise_level"):
        na, nb = converters.noise(words, case["noise_level"], case.get("colour"))
        a = a + na
        b = b + nb
    codes = converters._digitize(a, b)

    # Force full-scale bursts onto converter a
    if bursts:
        for first in range(bursts["offset"], words, bursts["period"]):
            codes[0][first:first + bursts.get("words", 4)] = FULL_SCALE_CODES[1]
    acc, taken, passed = accumulate_stream(*codes, bank, 0, blocks, case.get("shift", TRACK_SHIFT))
    tracker = Tracker(theta, reference, blocks, case.get("update_shift", UPDATE_SHIFT))
    record = tracker.update(acc.sums, acc.clipped)
    with open(os.path.join(out, "sums.hex"), "w") as handle:
        handle.write(cal._hex(acc.sums.T.ravel(), cal.ACC_WIDTH))
    with open(os.path.join(out, "fit.hex"), "w") as handle:
        handle.write(cal._hex(record["fit"] + record["theta"], cal.THETA_WIDTH))
    with open(os.path.join(out, "bank.hex"), "w") as handle:
        handle.write(cal._hex(cal.build_bank(record["theta"]), 72))
    manifest = dict(case=case, taken_first=taken[0], taken_last=taken[-1], clipped_blocks=passed,
                    **record)
    with open(os.path.join(out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1, default=int)
    print("case %s: %d pairs qualified, terms %s, theta %s%s"
          % (case["name"], record["qualified"], record["terms"], record["theta"],
             "" if record["changed"] else " (kept, %s)" % (record["reason"] or "no change")))
    return manifest


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.tracking")
    parser.add_argument("--case", action="append", default=[], help="case file (track_*.json)")
    parser.add_argument("--out", default="build/tracking/vectors")
    parser.add_argument("--limits", action="store_true", help="print the derived pivot limits")
    args = parser.parse_args(argv)
    if args.limits:
        for term, limit, word in zip(cal.TERMS, pivot_limits(), pivot_words()):
            print("%s: pivot limit %.4g per unit of L (2^(m+1) - 1), %d in Q40" % (term, limit, word))
    for path in args.case:
        with open(path) as handle:
            case = json.load(handle)
        target = os.path.join(args.out, case["name"]) if len(args.case) > 1 else args.out
        write_case(case, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
