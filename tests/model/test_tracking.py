# Background tracking

import math

import numpy as np
import pytest

from model import calibration, chain, quality
from model import tracking as tr
from model import tracking_quality as tq
from model.converter import FULL_SCALE, Converters

SEED_2 = calibration.theta_from_physical(**tq.CALIBRATIONS["white-2"])
MISMATCH = dict(gain=0.005, skew=5e-12, bandwidth=0.02)


# Full-scale detector and blocks taken

def test_full_scale_codes_are_flagged():
    a = np.array([0, 32767, -32768, 32766, -32767, 5])
    b = np.array([0, 0, 0, 0, 0, 32767])
    assert tr.clipped_words(a, b).tolist() == [False, True, True, False, False, True]


@pytest.mark.parametrize("word, blocks", [(-32, [0]), (0, [0]), (927, [0]), (928, [0, 1]),
                                          (991, [0, 1]), (992, [1]), (1888, [1, 2]),
                                          (1952, [2])])
def test_word_lands_in_one_or_two_blocks(word, blocks):
    print(f"word {word}: blocks {tr.blocks_holding(word)}")
    assert tr.blocks_holding(word) == blocks
    for m in blocks:
        first, last = tr.block_range(m)
        assert first <= word <= last


def test_clipped_blocks_match_the_framing():
    words = 960 * 8 + 64
    flags = np.zeros(words, bool)
    flags[[100, 950, 3000]] = True
    got = tr.clipped_blocks(flags, 8)
    for m in range(8):
        first, last = tr.block_range(m)
        want = bool(np.any(flags[max(first, 0):last + 1]))
        assert got[m] == want
    assert got.tolist() == [True, True, False, True, False, False, False, False]


def test_skipped_block_never_moves_the_parity_onto_a_clipped_block():
    skip = np.zeros(40, bool)
    skip[[4, 5, 9]] = True
    taken = tr.taken_blocks(skip, 0, 10)
    print(f"taken {taken}")
    assert not any(skip[m] for m in taken)
    assert all(b - a >= 2 for a, b in zip(taken, taken[1:]))
    assert taken[:5] == [0, 2, 6, 8, 10]
    assert tr.taken_blocks(skip, 0, 30) is None


def test_bursts_skip_only_the_blocks_that_hold_them():
    bursts = dict(period=10000, offset=2000)
    taken = tq.burst_taken(bursts, 300)
    words = set()
    for first in range(bursts["offset"], 960 * (taken[-1] + 2), bursts["period"]):
        words.update(range(first, first + tq.BURST_WORDS))
    for m in taken:
        first, last = tr.block_range(m)
        assert not any(first <= w <= last for w in words)
    assert len(taken) == 300


# Solver arithmetic

def synthetic_sums(strong, weak, cross, steps=range(tr.TRACK_FIRST, tr.TRACK_LAST + 1)):
    sums = np.zeros((4, 511), dtype=object)
    for k in steps:
        sums[0, k - 1] = strong
        sums[1, k - 1] = weak
        sums[2, k - 1] = cross[0]
        sums[3, k - 1] = cross[1]
    return sums


@pytest.mark.parametrize("ratio_bits", [0, 16, 25, None])
def test_live_tone_ratios_keep_the_widths(ratio_bits):
    strong = 1 << 53
    weak = 0 if ratio_bits is None else strong >> ratio_bits
    cross = (strong >> 14, -(strong >> 15))
    eq = tr.equations(synthetic_sums(strong, weak, cross), 1 << 21)
    assert eq.qualified == tr.TRACK_LAST - tr.TRACK_FIRST + 1
    for k, m, c in eq.rows:
        for part in c:
            assert abs(part) < 1 << 25
        for term in m:
            for part in term:
                assert abs(part) < 1 << 31
    assert max(abs(x) for row in eq.normal for x in row) < 1 << 71
    assert max(abs(x) for x in eq.rhs) < 1 << 65
    print(f"ratio 2^{ratio_bits}: widest m {max(abs(p) for _, m, _ in eq.rows for t in m for p in t).bit_length()} bits")


def test_review_t1_case_divides_by_no_zero():
    # Su = 2^53 and Sv = 3.6e7 round the weaker mantissa to zero in calibration
    eq = tr.equations(synthetic_sums(1 << 53, 36_000_000, (1 << 40, 0)), 1 << 21)
    assert eq.qualified > 0
    solution = tr.solve(eq, 1 << 21)
    assert solution.reason != "few pairs"


def test_correlated_pair_is_dropped():
    strong = 1 << 50
    plain = tr.equations(synthetic_sums(strong, strong >> 2, (strong >> 12, 0)), 1 << 21)
    correlated = tr.equations(synthetic_sums(strong, strong >> 2, (strong >> 4, 0)), 1 << 21)
    assert plain.correlated == 0 and plain.qualified > 0
    assert correlated.qualified == 0 and correlated.correlated > 0


def test_noise_floor_and_side_lobes():
    blocks = 1 << 12
    sums = np.zeros((4, 511), dtype=object)
    sums[0, 199] = blocks << (tr.FLOOR_BITS + 20)
    sums[0, 201] = sums[0, 199] >> (tr.PEAK_BITS + 1)
    sums[0, 300] = blocks << (tr.FLOOR_BITS - 1)
    eq = tr.equations(sums, blocks)
    assert [k for k, _, _ in eq.rows] == [200]


# Terms and steps

def stream_sums(kind, blocks, theta=SEED_2, seed=3):
    signal = tq.scenario_signal(kind, seed)
    converters = Converters(**MISMATCH, seed=seed)
    taken = list(range(tq.START_BLOCK, tq.START_BLOCK + 2 * blocks, 2))
    acc, skipped = tq.block_sums(converters, calibration.build_bank(theta), signal, taken)
    return acc, skipped


@pytest.mark.parametrize("kind, terms", [("tone-61.7", (tr.GAIN, tr.SKEW)),
                                         ("tone-88.6", (tr.GAIN, tr.SKEW)),
                                         ("white", (tr.GAIN, tr.SKEW)),
                                         ("silence", ())])
def test_terms_at_the_default_length(kind, terms):
    acc, _ = stream_sums(kind, 512)
    eq = tr.equations(acc.sums, 512, SEED_2)
    solution = tr.solve(eq, tr.DEFAULT_TRACK_BLOCKS)
    print(f"{kind}: {eq.qualified} pairs, terms {solution.terms}, {solution.reason or 'fitted'}")
    assert solution.terms == terms


def test_low_tone_holds_skew():
    acc, _ = stream_sums("tone-4.9", 256)
    solution = tr.solve(tr.equations(acc.sums, 256, SEED_2), tr.DEFAULT_TRACK_BLOCKS)
    assert solution.terms == (tr.GAIN,)


@pytest.mark.parametrize("kind", ["symmetric-tones", "carrier"])
def test_content_correlated_with_its_image_holds(kind):
    acc, _ = stream_sums(kind, 256)
    eq = tr.equations(acc.sums, 256, SEED_2)
    solution = tr.solve(eq, tr.DEFAULT_TRACK_BLOCKS)
    print(f"{kind}: {eq.correlated} pairs dropped as correlated, {eq.qualified} qualified")
    assert eq.correlated > 0
    assert solution.terms == ()


def test_tone_separates_gain_and_skew():
    """Review T2: a single tone updates gain and skew and moves them towards the converters."""
    theta = calibration.theta_from_physical(0.0052, 5.6e-12, 0.02)
    tracker = tr.Tracker(theta, reference=theta, blocks=tr.DEFAULT_TRACK_BLOCKS,
                         step_bits=(20, 20, 20))
    acc, _ = stream_sums("tone-61.7", 256, theta)
    record = tracker.update(acc.sums, acc.clipped)
    truth = calibration.theta_from_physical(**MISMATCH)
    before = [abs(a - b) for a, b in zip(theta, truth)]
    after = [abs(a - b) for a, b in zip(tracker.theta, truth)]
    print(f"error before {before}, after {after}")
    assert record["terms"] == [tr.GAIN, tr.SKEW]
    assert after[0] < before[0] and after[1] < before[1]


def fake_solution(fit, terms, normal=None):
    eq = tr.Equations()
    eq.normal = normal or [[1 << 40, 0, 0], [0, 1 << 40, 0], [0, 0, 1 << 40]]
    eq.rhs = [0, 0, 0]
    eq.qualified = 10
    system = tr.System(eq)
    return tr.Solution(fit, terms, 10, 0, system=system)


def test_step_is_clamped_not_rejected():
    """Review T5: a large step is clamped, so a drift built up in silence is still followed."""
    theta = [1000, 2000, 3000]
    solution = fake_solution([4 << 20, -(4 << 20), 0], (tr.GAIN, tr.SKEW))
    new, clamped, bounded = tr.step(theta, theta, solution)
    assert new[0] == theta[0] - (1 << tr.STEP_BITS[0])
    assert new[1] == theta[1] + (1 << tr.STEP_BITS[1])
    assert clamped[:2] == [True, True] and bounded == [False] * 3


def test_window_bounds_theta():
    reference = [0, 0, 0]
    theta = [(1 << tr.WINDOW_BITS[0]) - 10, 0, 0]
    solution = fake_solution([-(1 << 12), 0, 0], (tr.GAIN,))
    new, clamped, bounded = tr.step(theta, reference, solution)
    assert new[0] == 1 << tr.WINDOW_BITS[0]
    assert bounded[0]


def test_limited_term_refits_the_coupled_term():
    # Gain and skew coupled: with gain stopped, skew is fitted again given the gain step
    normal = [[1 << 40, 1 << 39, 0], [1 << 39, 1 << 40, 0], [0, 0, 1 << 40]]
    eq = tr.Equations()
    eq.normal = normal
    eq.rhs = [1 << 40, 1 << 40, 0]
    eq.qualified = 10
    system = tr.System(eq)
    fit = system.fit((tr.GAIN, tr.SKEW))
    solution = tr.Solution(fit, (tr.GAIN, tr.SKEW), 10, 0, system=system)
    wide = (30, 30, 30)
    free, _, _ = tr.step([0, 0, 0], [0, 0, 0], solution, window_bits=wide, step_bits=wide)
    limited, clamped, _ = tr.step([0, 0, 0], [0, 0, 0], solution, window_bits=wide,
                                  step_bits=(10, 30, 30))
    conditional = system.fit((tr.SKEW,), {tr.GAIN: (1 << 10) << tr.UPDATE_SHIFT})
    print(f"fit {fit}, free step {free}, limited step {limited}")
    assert clamped[0] and limited[0] == -(1 << 10)
    assert limited[1] == -calibration.rnd(conditional[1], tr.UPDATE_SHIFT)
    assert limited[1] != free[1]


def test_residual_outside_the_basis_is_rejected():
    blocks = 1 << 21
    acc, _ = stream_sums("multitone", 256)
    eq = tr.equations(acc.sums, 256, SEED_2)
    good = tr.solve(eq, blocks)
    assert not good.rejected

    # Add content correlated with its image on a few pairs, below the pair limit
    sums = np.array(acc.sums, dtype=object)
    strong = [max(sums[0, k - 1], sums[1, k - 1]) for k in range(1, 512)]
    picked = [k for _, k in sorted((-strong[k - 1], k) for k, _, _ in eq.rows)[:4]]
    for k in picked:
        sums[2, k - 1] += strong[k - 1] >> 10
    bad = tr.solve(tr.equations(sums, 256, SEED_2), blocks)
    print(f"residual {good.residual:.3g} against {bad.residual:.3g}")
    assert bad.rejected


def test_saturated_input_keeps_theta():
    tracker = tr.Tracker(SEED_2)
    acc, _ = stream_sums("tone-61.7", 64)
    record = tracker.update(acc.sums, clipped=3)
    assert record["reason"] == "saturated" and tracker.theta == SEED_2


def test_rounding_of_the_bank_is_known():
    left = tr.rounding(SEED_2)
    limit = 1 << (calibration.THETA_FRACTION - 1)
    assert max(abs(x) for part in left for x in part) <= limit
    assert any(x != 0 for x in left[0])


def test_pivot_limits_follow_the_basis():
    limits = tr.pivot_limits()
    print("pivot limits per unit of L (2^(m+1) - 1): " + ", ".join(f"{x:.4g}" for x in limits))
    assert limits[0] == pytest.approx(9 * 0.25 / 2e-9)
    assert limits[2] < limits[0] < limits[1]


# Statistical form against the block-by-block model

def test_closed_form_mean_matches_the_chain():
    bank = calibration.build_bank(SEED_2)
    converters = Converters(**MISMATCH, seed=8)
    signal = tq.scenario_signal("band", 8)
    taken = list(range(2, 2 + 2 * 1024, 2))
    acc, _ = tq.block_sums(converters, bank, signal, taken)
    mean = tq.expected_sums(converters, bank, signal, taken)
    su, sv, cr, ci = np.asarray(acc.sums, dtype=float)
    steps = np.arange(tr.TRACK_FIRST, tr.TRACK_LAST + 1) - 1
    spread = np.sqrt(su[steps] * sv[steps] / len(taken) / 2)
    z = np.concatenate([(cr[steps] - mean[2, steps]) / spread, (ci[steps] - mean[3, steps]) / spread])
    power = (su[steps] - mean[0, steps]) / mean[0, steps]
    print(f"cross-spectrum z rms {np.sqrt(np.mean(z ** 2)):.2f}, power median error {np.median(np.abs(power)):.3f}")
    assert 0.8 < np.sqrt(np.mean(z ** 2)) < 1.25
    assert np.median(np.abs(power)) < 3 / math.sqrt(len(taken))


def test_statistical_form_agrees_with_blocks():
    fits, qualified = tq.agreement("white", 1 << 11, 8, fluctuation=256, log=None)
    block, stat = fits["block"], fits["statistical"]
    for term in (tr.GAIN, tr.SKEW):
        spread = math.sqrt((block[:, term].var(ddof=1) + stat[:, term].var(ddof=1)) / len(block))
        ratio = stat[:, term].std(ddof=1) / block[:, term].std(ddof=1)
        print(f"{calibration.TERMS[term]}: means {block[:, term].mean():.0f} and {stat[:, term].mean():.0f}, "
              f"spread ratio {ratio:.2f}")
        assert abs(block[:, term].mean() - stat[:, term].mean()) < 4 * spread
        assert 0.4 < ratio < 2.5
    assert qualified["block"] == qualified["statistical"]


def test_case_writer_skips_the_clipped_blocks(tmp_path):
    import json
    with open("tests/cases/track_clipped.json") as handle:
        case = json.load(handle)
    manifest = tr.write_case(case, str(tmp_path))
    assert manifest["clipped_blocks"] > 0
    assert manifest["taken_last"] - manifest["taken_first"] + 1 > 2 * case["blocks"] - 1
    for name in ("sums.hex", "fit.hex", "bank.hex", "manifest.json"):
        assert (tmp_path / name).exists()
    assert len((tmp_path / "fit.hex").read_text().split()) == 6
