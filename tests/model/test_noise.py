# Overflow cases of the noise run

import numpy as np

from model import chain, noise
from model.coef import identity_bank
from model.fixed import WrapError


class RecordingChain:
    """Stand-in for the bit-exact chain that keeps its inputs and can wrap."""

    inputs = {}
    wrap = False

    def __init__(self, banks):
        self.counts = {}

    def run(self, a, b, keep_taps=False):
        RecordingChain.inputs[len(RecordingChain.inputs)] = (np.asarray(a), np.asarray(b))
        if RecordingChain.wrap:
            raise WrapError("corr wraps")
        return {"sat": np.zeros(4, dtype=bool)}


def overflow_rows(monkeypatch, wrap):
    RecordingChain.inputs = {}
    RecordingChain.wrap = wrap
    monkeypatch.setattr(chain, "Chain", RecordingChain)
    return noise.overflow_runs({"identity": identity_bank()}, 1, lambda line: None)


def test_overflow_cases_are_full_scale(monkeypatch):
    rows = overflow_rows(monkeypatch, wrap=False)
    names = [row[0] for row in rows]
    assert names[:4] == ["DC +32767", "DC -32768", "Nyquist, full scale", "alternating words"]
    nyquist_a, nyquist_b = RecordingChain.inputs[2]
    assert np.all(nyquist_a == 32767) and np.all(nyquist_b == -32768)

    # Alternate every word on both converters, in opposite phase
    a, b = RecordingChain.inputs[3]
    assert set(a[0::2]) == {-32768} and set(a[1::2]) == {32767}
    assert np.array_equal(b, -1 - a)


def test_overflow_wrap_is_reported(monkeypatch):
    rows = overflow_rows(monkeypatch, wrap=True)
    assert rows
    for name, bank, wrapped, corrections, merges, clipped in rows:
        assert wrapped == "corr wraps"
        assert clipped == -1


def test_overflow_without_wrap_counts_clips(monkeypatch):
    rows = overflow_rows(monkeypatch, wrap=False)
    for name, bank, wrapped, corrections, merges, clipped in rows:
        assert wrapped == "none"
        assert clipped == 0
