"""Tracking checker of the calibration bench"""

import os
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "sim", "top"))

import calibration_vectors as bench  # noqa: E402
from model import calibration as cal  # noqa: E402
from model import chain  # noqa: E402
from model import tracking as track_model  # noqa: E402
from model.converter import Converters  # noqa: E402

BLOCKS = 12
ZERO = 700


class Records:
    def __init__(self, events):
        self.events = events

    def find(self, kind):
        return [e[1:] for e in self.events if e[0] == kind]


class Checks:
    def __init__(self):
        self.failed = []

    def __call__(self, name, ok, detail=""):
        if not ok:
            self.failed.append(f"{name} {detail}")
        return ok


def stream(bursts):
    """Return a, b of two tones with full-scale words forced onto converter a."""
    words = ZERO + chain.HOP * 60 + 1024
    converters = Converters(seed=3)
    a, b = converters.tone_analog(17.3e6, 12000.0, 0.4, words)
    c, d = converters.tone_analog(61.1e6, 12000.0, 1.3, words)
    a, b = converters._digitize(a + c, b + d)
    for word in bursts:
        a[ZERO + word] = 32767
    return a, b


def headers(blocks):
    """Data frames of complete blocks on bank 0, as data_epochs gives them."""
    return {n: (0xA000_0000, [], 0) for n in range(0, blocks * chain.KEPT, 5)}


def schedule(a, b, epochs, last):
    events = [["epoch", "0", str(k + 1), str(index), str(taps)] for k, (index, taps) in enumerate(last)]
    frames = [headers(count) for count in epochs]
    zeros = [ZERO + chain.HOP * 0 for _ in epochs]
    return bench.Schedules(0, (a, b, None), zeros, frames, Records(events), Checks())


def model_commits(sched, order_blocks, bank):
    """Commit lines as the bench writes them, from the model's own taps and counts."""
    taps = sched.taps(order_blocks, [bank], np.zeros(sched.total, dtype=np.int64))
    order, _, clip = sched.sequence()
    where = {block: i for i, block in enumerate(order)}
    first = where[order_blocks[0]]
    commits = []
    for i, block in enumerate(order_blocks):
        lead = bench.pack_taps(taps, i)[:2]
        commits.append(block + (bench.TAPS_PER_BLOCK, int(np.count_nonzero(clip[first:where[block] + 1])),
                                int(lead[0]), int(lead[1])))
    accumulator = cal.Accumulator(9, True)
    accumulator.add((taps[0], taps[1]), (taps[2], taps[3]))
    return commits, [int(x) & ((1 << 64) - 1) for x in accumulator.sums.T.ravel()]


def judge(sched, commits, sums, skipped, start=(0, 2)):
    checks = Checks()
    pending = [None, None]
    settings = dict(label="test", blocks=BLOCKS, shift=9, update_shift=4, window=(13, 12, 13), step=(8, 7, 8))
    bank = cal.build_bank([0, 0, 0])
    bench.track_accumulation({}, sched, 0, 1, settings, [[0, 0, 0], [0, 0, 0]], [[0, 0, 0], [0, 0, 0]], [[], []],
                             [bank, bank], commits, start, None, sums, skipped, pending, checks)
    return checks.failed, pending[0]


def test_one_schedule_matches_accumulate_stream():
    # Bursts on a body word, on both edges of a block and on the words that two blocks hold
    bursts = [960 * 4 + 500, 960 * 7 + 928, 960 * 11 - 32, 960 * 14 + 991, 960 * 18 + 992]
    a, b = stream(bursts)
    bank = cal.build_bank([0, 0, 0])
    acc, taken, passed = track_model.accumulate_stream(a[ZERO:], b[ZERO:], bank, 2, BLOCKS)
    sched = schedule(a, b, [40], [])
    order, _, _ = sched.sequence()
    commits, sums = model_commits(sched, [order[m] for m in taken], bank)
    assert [c[1] for c in commits] == taken
    assert sums == [int(x) & ((1 << 64) - 1) for x in acc.sums.T.ravel()]
    failed, result = judge(sched, commits, sums, passed)
    assert not failed, failed
    assert result is not None
    assert passed >= 4


def test_block_of_two_hops_is_never_taken():
    a, b = stream([960 * 6 + 930])
    sched = schedule(a, b, [40], [])
    _, skip, clip = sched.sequence()
    assert list(np.nonzero(clip)[0]) == [6, 7]
    assert not any(i in (6, 7) for i in bench.taken_prefix(skip, 2, BLOCKS))


def test_planted_faults_fail():
    a, b = stream([960 * 5 + 100, 960 * 9 + 960])
    bank = cal.build_bank([0, 0, 0])
    sched = schedule(a, b, [40], [])
    order, skip, clip = sched.sequence()
    taken = bench.taken_prefix(skip, 2, BLOCKS)
    commits, sums = model_commits(sched, [order[m] for m in taken], bank)
    passed = int(np.count_nonzero(clip[taken[0]:taken[-1] + 1]))

    # A clipped block taken in place of the next clean one
    shifted = [c if c[1] < 9 else (c[0], c[1] - 1) + c[2:] for c in commits]
    assert any("clean block rule" in f for f in judge(sched, shifted, sums, passed)[0])

    # A skipped count one short, at done and at a commit
    assert any("TRACK_SKIPPED" in f for f in judge(sched, commits, sums, passed - 1)[0])
    late = [c[:3] + (c[3] - 1,) + c[4:] if i == len(commits) - 1 else c for i, c in enumerate(commits)]
    assert any("every commit" in f for f in judge(sched, late, sums, passed)[0])

    # One sum wrong
    wrong = list(sums)
    wrong[100] ^= 1
    assert any("sums bit for bit" in f for f in judge(sched, commits, wrong, passed)[0])


def test_sync_cut_block_restarts_parity():
    # Schedule 0 ends with block 9 cut short, and schedule 1 starts at its block 0
    a, b = stream([])
    sched = schedule(a, b, [10, 30], [(9, 500)])
    order, skip, _ = sched.sequence()
    taken = [order[i] for i in bench.taken_prefix(skip, 0, BLOCKS)]
    assert taken[:5] == [(0, 0), (0, 2), (0, 4), (0, 6), (0, 8)]
    assert taken[5:7] == [(1, 0), (1, 2)]

    # A whole block at the sync keeps the parity across it
    sched = schedule(a, b, [10, 30], [(8, bench.TAPS_PER_BLOCK)])
    order, skip, _ = sched.sequence()
    taken = [order[i] for i in bench.taken_prefix(skip, 0, BLOCKS)]
    assert taken[4:6] == [(0, 8), (1, 1)]
