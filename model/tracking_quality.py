"""Tracking quality runs"""

import argparse
import json
import math
import multiprocessing
import os
import sys
import time

import numpy as np

from . import calibration as cal
from . import chain
from . import quality
from . import tracking as tr
from .converter import FULL_SCALE, NOISE_FLOOR, PERIOD, RATE, SEGMENT, Converters

BLOCK_TIME = cal.BLOCK_TIME
GRID = SEGMENT
FLUCTUATION_BLOCKS = 1024
START_BLOCK = 2

# Converter figures of the runs (assumed)
MISMATCH = dict(quality.MISMATCH)
GAIN_DRIFT = 2e-4 / 3600.0
SKEW_DRIFT = 0.5e-12 / 3600.0

# Fitted parameters of the default calibration runs, as recorded to their printed digits
CALIBRATIONS = {
    "white-1": dict(gain=0.005038, skew=5.87e-12, bandwidth=0.0171),
    "white-2": dict(gain=0.005091, skew=7.25e-12, bandwidth=0.0130),
}

TONES = (4.9e6, 10.0e6, 27.3e6, 61.7e6, 88.6e6)
MULTITONE = (3.1e6, 14.7e6, 26.2e6, 37.9e6, 58.3e6, 69.6e6, 81.2e6, 89.4e6)
LEVEL = 4096.0
TONE_LEVEL = 0.99 * FULL_SCALE
FOLLOW_UPDATES = 20
BURST_PERIOD = 10000
BURST_WORDS = 4


# Signals

def signal_tones(signal):
    return [(float(f), float(a), float(p)) for f, a, p in signal.get("tones", [])]


def noise_mask(signal, length=GRID):
    """Return the per-bin amplitude of the signal's Gaussian part on the grid, rms LEVEL."""
    noise = signal.get("noise")
    if not noise:
        return None
    f = np.arange(length // 2 + 1) * RATE / length
    mask = np.ones(len(f))
    if noise.get("band"):
        low, high = noise["band"]
        mask = ((f >= low) & (f <= high)).astype(float)
    mask[0] = 0.0
    mask[-1] = 0.0
    return mask * noise["level"] / math.sqrt(np.mean(mask ** 2) * length / (length - 2))


def tone_codes(converters, tones, first_words, words=chain.N):
    """Return the analogue a, b of the tones for blocks starting at the given words."""
    n = np.asarray(first_words, dtype=np.float64)[:, None] + np.arange(words)[None, :]
    a = np.zeros(n.shape)
    b = np.zeros(n.shape)
    for f, amplitude, phase in tones:
        Ha, Hb = converters.response(f)
        omega = 2.0 * np.pi * f * PERIOD
        a += amplitude * np.real(Ha * np.exp(1j * (omega * 2.0 * n + phase)))
        b += amplitude * np.real(Hb * np.exp(1j * (omega * (2.0 * n + 1.0) + phase)))
    return a, b


def block_codes(converters, signal, taken, rng_noise=True):
    """Return the codes a, b (blocks, 1024) of the taken blocks, each with its own noise."""
    first = chain.HOP * np.asarray(taken) + tr.FIRST_WORD
    a, b = tone_codes(converters, signal_tones(signal), first)
    mask = noise_mask(signal)
    if mask is not None:
        count = len(taken)
        scale = math.sqrt(GRID / 2.0)
        spectrum = mask * scale * (converters.rng.standard_normal((count, len(mask)))
                                   + 1j * converters.rng.standard_normal((count, len(mask))))
        na, nb = converters._shaped(spectrum, GRID, None)
        a = a + na[:, :chain.N]
        b = b + nb[:, :chain.N]
    return converters._digitize(a, b)


def burst_taken(bursts, count):
    """Return the blocks taken when every block that holds a clipped burst word is skipped."""
    span = int(2.5 * count) + 16
    skip = np.zeros(span, dtype=bool)
    last_word = chain.HOP * span
    for first in range(bursts["offset"], last_word, bursts["period"]):
        for word in range(first, first + BURST_WORDS):
            for m in tr.blocks_holding(word):
                if m < span:
                    skip[m] = True
    return tr.taken_blocks(skip, START_BLOCK, count)


# Closed-form expected sums

def _coefficients(bank):
    g = chain.coefficients(bank).astype(np.float64) / 65536.0
    return g[:, 0] + 1j * g[:, 1]


def q_map(x, g, shift=tr.TRACK_SHIFT):
    """Return the windowed, scaled accumulator inputs Qu, Qv (..., 511) of composite blocks x."""
    Y = np.fft.fft(x, axis=-1)
    k = np.arange(chain.STEPS)
    U = Y[..., k]
    V = np.conj(Y[..., 1024 - k])
    Uc = g[0] * U + g[1] * V
    Vc = g[2] * U + g[3] * V
    scale = 2.0 ** -shift
    window = lambda X: (2 * X[..., 1:512] - X[..., 0:511] - X[..., 2:513]) * scale
    return window(Uc), window(Vc)


def _composite(a, b):
    x = np.empty(a.shape[:-1] + (2 * a.shape[-1],))
    x[..., 0::2] = a
    x[..., 1::2] = b
    return x


def tone_components(converters, g, frequency, amplitude, first_word=tr.FIRST_WORD):
    """Return alpha and beta of Qu and Qv for a tone, so that Q = alpha e^{j phi} + beta e^{-j phi}."""
    a, b = tone_codes(converters, [(frequency, amplitude, 0.0), ], [first_word])
    q0 = q_map(_composite(a, b), g)
    a, b = tone_codes(converters, [(frequency, amplitude, np.pi / 2)], [first_word])
    q1 = q_map(_composite(a, b), g)
    alpha = [(q0[i][0] - 1j * q1[i][0]) / 2 for i in range(2)]
    beta = [(q0[i][0] + 1j * q1[i][0]) / 2 for i in range(2)]
    return alpha, beta


def noise_moments(converters, g, signal):
    """Return the expected products per block of the signal's Gaussian part, (4, 511)."""
    mask = noise_mask(signal)
    out = np.zeros((4, 511))
    if mask is None:
        return out
    bins = np.nonzero(mask)[0]
    power = 4.0 * mask[bins] ** 2 / GRID
    f = bins * RATE / GRID
    Ha, Hb = converters.response(f)
    i = np.arange(2 * chain.N)
    omega = 2.0 * np.pi * f * PERIOD
    response = np.where(i % 2 == 0, Ha[:, None], Hb[:, None])
    phase = np.exp(1j * omega[:, None] * i[None, :])
    for start in range(0, len(bins), 256):
        part = slice(start, start + 256)
        x0 = np.real(response[part] * phase[part])
        x1 = np.real(response[part] * phase[part] * 1j)
        q0u, q0v = q_map(x0, g)
        q1u, q1v = q_map(x1, g)
        alpha = ((q0u - 1j * q1u) / 2, (q0v - 1j * q1v) / 2)
        beta = ((q0u + 1j * q1u) / 2, (q0v + 1j * q1v) / 2)
        w = power[part][:, None]
        out[0] += np.sum(w * (np.abs(alpha[0]) ** 2 + np.abs(beta[0]) ** 2), axis=0)
        out[1] += np.sum(w * (np.abs(alpha[1]) ** 2 + np.abs(beta[1]) ** 2), axis=0)
        cross = np.sum(w * (alpha[0] * np.conj(alpha[1]) + beta[0] * np.conj(beta[1])), axis=0)
        out[2] += cross.real
        out[3] += cross.imag
    return out


def converter_noise_moments(g, shift=tr.TRACK_SHIFT, noise=NOISE_FLOOR):
    """Return the expected products per block of the converters' white noise and the
    accumulator's rounding, (4, 511)."""
    p0 = 2.0 * chain.N * noise
    uu = (np.abs(g[0]) ** 2 + np.abs(g[1]) ** 2) * p0
    vv = (np.abs(g[2]) ** 2 + np.abs(g[3]) ** 2) * p0
    uv = (g[0] * np.conj(g[2]) + g[1] * np.conj(g[3])) * p0
    taps = lambda X: (4 * X[1:512] + X[0:511] + X[2:513]) * 2.0 ** (-2 * shift)
    rounding = 2.0 / 12.0
    cross = taps(uv)
    return np.array([taps(uu) + rounding, taps(vv) + rounding, cross.real, cross.imag])


def _phase_sum(rate, taken, regular):
    """Return the sum of e^{j rate m} over the taken blocks m (an int64 array)."""
    if regular:
        z = np.exp(2j * rate)
        if abs(1 - z) < 1e-9:
            return len(taken) * np.exp(1j * rate * taken[0])
        return np.exp(1j * rate * taken[0]) * (1 - np.exp(2j * rate * len(taken))) / (1 - z)
    return np.sum(np.exp(1j * np.mod(rate * taken, 2 * np.pi)))


def tone_sums(converters, g, tones, taken):
    """Return the sums of the tones' deterministic part over the taken blocks, (4, 511)."""
    components = []
    for f, amplitude, phase in tones:
        alpha, beta = tone_components(converters, g, f, amplitude)
        rate = 2.0 * np.pi * f * PERIOD * 2 * chain.HOP
        components.append((alpha, phase, rate))
        components.append((beta, -phase, -rate))
    out = np.zeros((4, 511))
    taken = np.asarray(taken, dtype=np.int64)
    regular = len(taken) > 2 and bool(np.all(np.diff(taken) == 2))
    for gq, pq, rq in components:
        for gr, pr, rr in components:
            weight = np.exp(1j * (pq - pr)) * _phase_sum(rq - rr, taken, regular)
            out[0] += np.real(gq[0] * np.conj(gr[0]) * weight)
            out[1] += np.real(gq[1] * np.conj(gr[1]) * weight)
            cross = gq[0] * np.conj(gr[1]) * weight
            out[2] += cross.real
            out[3] += cross.imag
    return out


# Statistical form of one accumulation

def expected_sums(converters, bank, signal, taken):
    g = _coefficients(bank)
    mean = len(taken) * (noise_moments(converters, g, signal) + converter_noise_moments(g))
    return mean + tone_sums(converters, g, signal_tones(signal), taken)


def block_sums(converters, bank, signal, taken, chunk=256):
    """Accumulate the taken blocks on the bit-exact chain, each with its own noise."""
    acc = cal.Accumulator(tr.TRACK_SHIFT, True)
    skipped = 0
    for start in range(0, len(taken), chunk):
        part = taken[start:start + chunk]
        a, b = block_codes(converters, signal, part)
        clean = ~np.any(tr.clipped_words(a, b), axis=1)
        skipped += int(np.count_nonzero(~clean))
        if np.any(clean):
            acc.add(*chain.forward_tap(a[clean], b[clean], bank))
    return acc, skipped


def statistical_sums(converters, bank, signal, taken, fluctuation=FLUCTUATION_BLOCKS):
    """Return sums of the taken blocks from the closed-form mean and a scaled fluctuation.

    The fluctuation is that of the first blocks on the bit-exact chain about their own
    closed-form mean, scaled by the square root of the ratio of the lengths, because the
    blocks are independent and their sums add.
    """
    count = len(taken)
    first = taken[:min(fluctuation, count)]
    acc, skipped = block_sums(converters, bank, signal, first)
    mean_first = expected_sums(converters, bank, signal, first)
    mean = expected_sums(converters, bank, signal, taken)
    scale = math.sqrt(count / len(first))
    sums = np.round(mean + scale * (acc.sums - mean_first)).astype(np.int64)
    return sums, acc.clipped


# Runs

def drifted(start, seconds, drift=True):
    spec = dict(start)
    if drift:
        spec["gain"] += GAIN_DRIFT * seconds
        spec["skew"] += SKEW_DRIFT * seconds
    return spec


def scenario_signal(kind, seed):
    rng = np.random.default_rng(seed)
    phase = lambda: float(2 * np.pi * rng.random())
    if kind.startswith("tone-"):
        f = float(kind.split("-")[1]) * 1e6
        return dict(tones=[(f, TONE_LEVEL, phase())])
    if kind == "multitone":
        return dict(tones=[(f, TONE_LEVEL / len(MULTITONE), phase()) for f in MULTITONE])
    if kind == "band":
        return dict(noise=dict(level=LEVEL, band=(10e6, 40e6)))
    if kind == "white":
        return dict(noise=dict(level=LEVEL))
    if kind == "silence":
        return dict()
    if kind == "symmetric-band":
        return dict(noise=dict(level=LEVEL, band=(30e6, 70e6)))
    if kind == "symmetric-tones":
        return dict(tones=[(30e6, TONE_LEVEL / 2, phase()), (70e6, TONE_LEVEL / 2, phase())])
    if kind == "carrier":
        tones = [(50e6, TONE_LEVEL / 2, phase())]
        for offset in (1.3e6, 4.1e6, 7.9e6, 12.2e6):
            p = phase()
            tones += [(50e6 - offset, TONE_LEVEL / 16, p), (50e6 + offset, TONE_LEVEL / 16, p)]
        return dict(tones=tones)
    if kind == "overdriven":
        return dict(tones=[(27.3e6, 1.25 * FULL_SCALE, phase())])
    if kind == "bursts":
        return dict(tones=[(27.3e6, TONE_LEVEL, phase())], bursts=dict(period=BURST_PERIOD,
                                                                   offset=int(rng.integers(BURST_PERIOD))))
    raise ValueError("unknown signal %s" % kind)


RUNS = {}
for _calibration in CALIBRATIONS:
    for _kind in ["tone-%.1f" % (f / 1e6) for f in TONES] + ["multitone", "band", "white"]:
        RUNS["drift-%s-%s" % (_calibration, _kind)] = dict(
            kind="drift", calibration=_calibration, signal=[(0, _kind)], updates=180, drift=True)
for _kind in ("silence", "tone-50.0", "tone-50.3", "symmetric-band", "symmetric-tones", "carrier",
              "overdriven", "bursts"):
    RUNS["hold-%s" % _kind] = dict(kind="hold", calibration="white-2", signal=[(0, _kind)],
                                   updates=30, drift=False)
RUNS["hold-silent-hour"] = dict(kind="hold", calibration="white-2",
                                signal=[(0, "silence"), (90, "tone-27.3")], updates=120, drift=True)
RUNS["hold-silent-hour-white"] = dict(kind="hold", calibration="white-2",
                                      signal=[(0, "silence"), (90, "white")], updates=120, drift=True)

# The same from the better of the two calibrations
for _kind in ("symmetric-band", "bursts", "tone-27.3"):
    RUNS["hold-%s-white-1" % _kind] = dict(kind="hold", calibration="white-1", signal=[(0, _kind)],
                                           updates=30, drift=False)
RUNS["hold-silent-hour-white-1"] = dict(kind="hold", calibration="white-1",
                                        signal=[(0, "silence"), (90, "tone-27.3")], updates=120,
                                        drift=True)


def read_records(path):
    """Return the records of a run file, leaving out a last line cut by a stopped run."""
    records = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            try:
                records.append(json.loads(line))
            except json.JSONDecodeError:
                break
    return records


def _signal_at(run, update, seed):
    kind = [k for first, k in run["signal"] if first <= update][-1]
    return kind, scenario_signal(kind, (seed, sum(1 for first, _ in run["signal"] if first <= update)))


def run_one(name, folder, blocks=tr.DEFAULT_TRACK_BLOCKS, seed=1, updates=None, sweep_every=1,
            log=print):
    """Run one tracking scenario update by update, appending each record to its file."""
    run = RUNS[name]
    updates = run["updates"] if updates is None else updates
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, name + ".jsonl")
    bins = quality.tone_bins(40)
    start = quality.MISMATCH
    calibrated = cal.theta_from_physical(**{k: v for k, v in CALIBRATIONS[run["calibration"]].items()})
    tracker = tr.Tracker(calibrated, blocks=blocks)
    update_time = 2 * blocks * BLOCK_TIME
    done = 0
    records = []
    if os.path.exists(path):
        records = read_records(path)
        with open(path, "w") as handle:
            handle.write("".join(json.dumps(r) + "\n" for r in records))
        if records:
            tracker.theta = list(records[-1]["theta"])
            tracker.updates = records[-1]["update"]
            done = records[-1]["update"]
    else:
        spec = drifted(start, update_time, run["drift"])
        images = quality.sweep(cal.build_bank(tracker.theta), spec, bins, seed=500)
        record = dict(update=0, seconds=0.0, signal="", theta=tracker.theta, worst=max(images),
                      worst_mhz=bins[int(np.argmax(images))] * RATE / quality.ANALYSIS / 1e6)
        with open(path, "a") as handle:
            handle.write(json.dumps(record) + "\n")
        records.append(record)
        log("%s: start, worst image %.1f dBc" % (name, record["worst"]))

    for update in range(done + 1, updates + 1):
        began = time.time()
        seconds = (update - 1) * update_time
        kind, signal = _signal_at(run, update, seed)
        spec = drifted(start, seconds + update_time / 2, run["drift"])
        converters = Converters(**spec, seed=(seed, update, 7))
        bank = cal.build_bank(tracker.theta)
        taken = list(range(START_BLOCK, START_BLOCK + 2 * blocks, 2))
        if signal.get("bursts"):
            taken = burst_taken(signal["bursts"], blocks)
        if kind == "overdriven":
            a, b = block_codes(converters, signal, taken[:4])
            waiting = bool(np.all(np.any(tr.clipped_words(a, b), axis=1)))
        else:
            waiting = False
        if waiting:
            result = dict(qualified=0, terms=[], changed=False, reason="every block clipped",
                          fit=[0, 0, 0], clamped=[False] * 3, bounded=[False] * 3, correlated=0,
                          residual=0, signal=0, saturated=False, theta=list(tracker.theta))
        else:
            sums, clipped = statistical_sums(converters, bank, signal, taken)
            result = tracker.update(sums, clipped)
        images = None
        if update % sweep_every == 0 or update == updates:
            after = drifted(start, seconds + 2 * update_time, run["drift"])
            images = quality.sweep(cal.build_bank(tracker.theta), after, bins, seed=500 + update)
        record = dict(update=update, seconds=seconds + update_time, signal=kind,
                      theta=list(tracker.theta), qualified=result["qualified"],
                      correlated=result["correlated"], terms=result["terms"],
                      changed=result["changed"], reason=result["reason"], fit=result["fit"],
                      clamped=result["clamped"], bounded=result["bounded"],
                      residual=result["residual"] / 2.0 ** 48, correlation=result["signal"] / 2.0 ** 48,
                      truth=cal.theta_from_physical(spec["gain"], spec["skew"], spec["bandwidth"]))
        if images is not None:
            record["worst"] = max(images)
            record["worst_mhz"] = bins[int(np.argmax(images))] * RATE / quality.ANALYSIS / 1e6
        with open(path, "a") as handle:
            handle.write(json.dumps(record) + "\n")
        log("%s: update %d (%s), %d pairs, terms %s, %s, worst image %s (%.0f s)"
            % (name, update, kind, record["qualified"], record["terms"],
               "theta changed" if record["changed"] else "theta kept: %s" % (record["reason"] or "no step"),
               "%.1f dBc" % record["worst"] if images is not None else "not swept",
               time.time() - began))
    return path


def _run_job(job):
    name, folder, blocks, seed = job
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    try:
        return name, run_one(name, folder, blocks, seed), None
    except Exception as error:
        return name, None, repr(error)


def summarize(folder, names):
    """Return one row per run from the records on disk."""
    rows = []
    for name in names:
        path = os.path.join(folder, name + ".jsonl")
        if not os.path.exists(path):
            rows.append(dict(name=name, updates=0, complete=False))
            continue
        records = read_records(path)
        swept = [r for r in records[1:] if "worst" in r]
        first_follow = None
        row = dict(name=name, updates=records[-1]["update"], complete=records[-1]["update"] >= RUNS[name]["updates"],
                   start=records[0]["worst"], worst=max((r["worst"] for r in swept), default=None),
                   last=swept[-1]["worst"] if swept else None,
                   changed=sum(1 for r in records[1:] if r.get("changed")),
                   clamped=sum(1 for r in records[1:] if any(r.get("clamped", []))),
                   bounded=sum(1 for r in records[1:] if any(r.get("bounded", []))),
                   terms=sorted({tuple(r.get("terms", [])) for r in records[1:]}))
        if swept:
            row["worst_at"] = max(swept, key=lambda r: r["worst"])["update"]
        run = RUNS[name]
        if run["drift"] and len(records) > 2:
            update_time = records[2]["seconds"] - records[1]["seconds"]
            rates = cal.theta_from_physical(GAIN_DRIFT * update_time, SKEW_DRIFT * update_time, 0.0)[:2]
            first = max(first for first, _ in run["signal"])
            row["following"] = following(records, rates, first if first else 1)
            back = [r for r in swept if r["update"] > first and r["worst"] <= quality.TARGET]
            row["back_after"] = back[0]["update"] - first if (first and back) else None

        # Judge every update on a signal; after a silence, from FOLLOW_UPDATES after it ends
        start_judging = max(first for first, _ in run["signal"])
        if start_judging:
            start_judging += FOLLOW_UPDATES
        judged = [r["worst"] for r in swept if r["update"] >= start_judging]
        row["judged"] = max(judged) if judged else None
        rows.append(row)
    return rows


def following(records, rates, first=1):
    """Return, per term, the change of theta over the records from update first on, the change
    of the converters, and the lag at the end in updates of drift."""
    start = next((r for r in records if r["update"] >= first and r.get("truth")), None)
    end = records[-1]
    if start is None or end is start:
        return None
    out = []
    for p in (0, 1):
        moved = end["theta"][p] - start["theta"][p]
        drifted_by = end["truth"][p] - start["truth"][p]
        lag = ((end["truth"][p] - end["theta"][p]) - (start["truth"][p] - start["theta"][p])) / rates[p]
        out.append(dict(moved=moved, drifted=drifted_by, lag=lag))
    return out


def write_csv(folder, names, path):
    """Write every update of the runs, with theta's error against the converters in physical units."""
    units = cal.theta_units()
    with open(path, "w") as handle:
        handle.write("# python3 -m model.tracking_quality --summary --csv, from the records of each run\n")
        handle.write("run,update,seconds,signal,worst_dbc,worst_mhz,pairs,terms,changed,reason,"
                     "gain_error,skew_error_ps,bandwidth_error\n")
        for name in names:
            path_run = os.path.join(folder, name + ".jsonl")
            if not os.path.exists(path_run):
                continue
            for r in read_records(path_run):
                truth = r.get("truth")
                error = ["", "", ""]
                if truth:
                    error = ["%.3e" % ((r["theta"][0] - truth[0]) * units["gain"]),
                             "%.4f" % ((r["theta"][1] - truth[1]) * units["skew"] * 1e12),
                             "%.3e" % ((r["theta"][2] - truth[2]) * units["bandwidth"])]
                handle.write(",".join([name, str(r["update"]), "%.1f" % r["seconds"], r.get("signal", ""),
                                       "%.2f" % r["worst"] if "worst" in r else "",
                                       "%.2f" % r["worst_mhz"] if "worst_mhz" in r else "",
                                       str(r.get("qualified", "")),
                                       "".join("gsb"[t] for t in r.get("terms", [])) or "-",
                                       "1" if r.get("changed") else "0",
                                       (r.get("reason") or "").replace(",", ";")] + error) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.tracking_quality")
    parser.add_argument("--run", action="append", default=[], help="run name, or 'all', 'drift', 'hold'")
    parser.add_argument("--folder", default="build/tracking/runs")
    parser.add_argument("--blocks", type=int, default=tr.DEFAULT_TRACK_BLOCKS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--summary", action="store_true", help="print the table of the records on disk")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--csv", help="write one line per update of every run to this file")
    parser.add_argument("--agreement", type=int, metavar="SEEDS",
                        help="compare the statistical form with the block-by-block model")
    parser.add_argument("--chain-image", action="store_true",
                        help="measure the chain's own image on full-scale tones")
    parser.add_argument("--weak-direction", action="store_true",
                        help="worst image on the ideal basis after one tone is nulled")
    args = parser.parse_args(argv)
    if args.weak_direction:
        weak_direction()
        return 0
    if args.chain_image:
        chain_image()
        return 0
    if args.agreement:
        return run_agreement(args.agreement, os.path.join(args.folder, "agreement.json"))
    if args.list:
        for name in RUNS:
            print(name)
        return 0
    names = []
    for item in args.run or ["all"]:
        if item == "all":
            names += list(RUNS)
        elif item in ("drift", "hold"):
            names += [n for n in RUNS if RUNS[n]["kind"] == item]
        else:
            names.append(item)
    os.makedirs(args.folder, exist_ok=True)
    if not args.summary:
        jobs = [(name, args.folder, args.blocks, args.seed) for name in names]
        failed = 0
        with multiprocessing.get_context("fork").Pool(args.workers, maxtasksperchild=1) as pool:
            for name, path, error in pool.imap_unordered(_run_job, jobs):
                if error:
                    failed += 1
                    print("FAIL: %s (%s)" % (name, error))
                else:
                    print("done: %s (%s)" % (name, path))
    rows = summarize(args.folder, names)
    if args.csv:
        write_csv(args.folder, names, args.csv)
    misses = 0
    for row in rows:
        if not row.get("updates"):
            print("%-40s no records" % row["name"])
            misses += 1
            continue
        ok = row["complete"] and row.get("judged") is not None and row["judged"] <= quality.TARGET
        misses += not ok
        print("%s: %-40s %4d updates, start %.1f dBc, judged %s, worst %s at update %s, last %s, %d changed, %d clamped"
              % ("PASS" if ok else "FAIL", row["name"], row["updates"], row["start"],
                 "%.1f dBc" % row["judged"] if row.get("judged") is not None else "none",
                 "%.1f dBc" % row["worst"] if row["worst"] is not None else "none",
                 row.get("worst_at"), "%.1f dBc" % row["last"] if row["last"] is not None else "none",
                 row["changed"], row["clamped"]))
        if row.get("following"):
            gain, skew = row["following"]
            print("      gain moved %d of %d LSB (lag %.1f updates), skew moved %d of %d LSB (lag %.1f updates)%s"
                  % (gain["moved"], gain["drifted"], gain["lag"], skew["moved"], skew["drifted"], skew["lag"],
                     "" if row.get("back_after") is None else ", below %d dBc %d updates after the signal"
                     % (quality.TARGET, row["back_after"])))
    print("%d passed, %d failed" % (len(rows) - misses, misses))
    return 1 if misses else 0



def agreement(kind, blocks, seeds, fluctuation=FLUCTUATION_BLOCKS, calibration="white-2",
              decide_blocks=tr.DEFAULT_TRACK_BLOCKS, log=print):
    """Compare the statistical form with the block-by-block model at one length.

    Both forms run the same seeds on the same converters and bank, and each fit is solved
    with the decisions of decide_blocks, so both fit the same terms. Returns the fits of
    both forms, (seeds, 3) each, and the qualified counts.
    """
    theta = cal.theta_from_physical(**CALIBRATIONS[calibration])
    bank = cal.build_bank(theta)
    taken = list(range(START_BLOCK, START_BLOCK + 2 * blocks, 2))
    fits = {"block": [], "statistical": []}
    qualified = {"block": [], "statistical": []}
    for seed in range(seeds):
        signal = scenario_signal(kind, (seed, 11))
        for form in fits:
            converters = Converters(**MISMATCH, seed=(seed, 13, form == "block"))
            if form == "block":
                acc, _ = block_sums(converters, bank, signal, taken)
                sums = acc.sums
            else:
                sums, _ = statistical_sums(converters, bank, signal, taken, fluctuation)
            eq = tr.equations(sums, blocks)
            solution = tr.solve(eq, decide_blocks)
            fits[form].append(solution.fit)
            qualified[form].append(eq.qualified)
        if log:
            log("  %s seed %d: block %s, statistical %s" % (kind, seed, fits["block"][-1],
                                                              fits["statistical"][-1]))
    return {k: np.array(v, dtype=float) for k, v in fits.items()}, qualified



def chain_image(frequencies=TONES, blocks=4096, log=print):
    """Return the cross-spectrum of the strongest step over its power for full-scale tones on
    matched converters through the identity bank, which is the chain's own image."""
    bank = cal.build_bank([0, 0, 0])
    matched = dict(gain=0.0, skew=0.0, bandwidth=0.0)
    out = []
    for f in frequencies:
        converters = Converters(**matched, seed=5)
        signal = dict(tones=[(f, TONE_LEVEL, 0.7)])
        taken = list(range(START_BLOCK, START_BLOCK + 2 * blocks, 2))
        acc, _ = block_sums(converters, bank, signal, taken)
        su, sv, cr, ci = np.asarray(acc.sums, dtype=float)
        power = np.maximum(su, sv)
        i = int(np.argmax(power[tr.TRACK_FIRST - 1:tr.TRACK_LAST])) + tr.TRACK_FIRST - 1
        ratio = complex(cr[i], ci[i]) / power[i]
        noise = math.sqrt(min(su[i], sv[i]) / power[i] / 2 / blocks)
        out.append(dict(frequency=f, step=i + 1, ratio=[ratio.real, ratio.imag], noise=noise))
        log("%.1f MHz, step %d: chain image %.2e %+.2ej of the tone, noise %.1e"
            % (f / 1e6, i + 1, ratio.real, ratio.imag, noise))
    return out


def weak_direction(tones=(5e6, 10e6, 30e6, 60e6, 89e6), log=print):
    """Return the worst image on the ideal basis after gain and skew null the image of one tone,
    with the bandwidth of each recorded calibration held, for every tone."""
    responses = cal.ideal_basis()
    truth = np.array([MISMATCH["gain"], MISMATCH["skew"] / PERIOD, MISMATCH["bandwidth"]])
    image_bins = 1024 - np.arange(10, 922)
    out = {}
    for name, fitted in CALIBRATIONS.items():
        error = np.array([fitted["gain"], fitted["skew"] / PERIOD, fitted["bandwidth"]]) - truth
        worst = lambda e: float(20 * np.log10(np.abs(e @ responses)[image_bins].max()))
        row = dict(calibration=worst(error), tones={})
        for f in tones:
            k = int(round(1024 - f / (RATE / 2048)))
            A = np.array([[responses[0, k].real, responses[1, k].real],
                          [responses[0, k].imag, responses[1, k].imag]])
            left = error @ responses[:, k]
            step = np.linalg.solve(A, -np.array([left.real, left.imag]))
            row["tones"][f] = worst(error + np.array([step[0], step[1], 0.0]))
        out[name] = row
        log("%s: %.1f dBc as calibrated; one tone nulled at %s MHz: %s dBc"
            % (name, row["calibration"], ", ".join("%.0f" % (f / 1e6) for f in tones),
               ", ".join("%.1f" % v for v in row["tones"].values())))
    return out


AGREEMENT_KINDS = ("white", "band", "tone-61.7", "tone-27.3")
AGREEMENT_BLOCKS = 1 << 13


def run_agreement(seeds, path, blocks=AGREEMENT_BLOCKS, log=print):
    """Compare both forms over many seeds and judge the means and spreads of the fits.

    The means must agree within four combined standard errors plus the chain's own image read
    as gain (twice CHAIN_IMAGE of a unit, 128 LSB), which the statistical form scales with the
    fluctuation rather than the mean. The spreads must agree within a factor of 1.5, or both
    stay within 8 LSB, where the fit's own rounding sets them.
    """
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    allowance = 2 * tr.CHAIN_IMAGE * 2 ** cal.THETA_FRACTION
    out = dict(blocks=blocks, seeds=seeds, fluctuation=FLUCTUATION_BLOCKS, kinds={})
    failed = 0
    for kind in AGREEMENT_KINDS:
        fits, qualified = agreement(kind, blocks, seeds, log=None)
        block, stat = fits["block"], fits["statistical"]
        rows = []
        for term in range(3):
            if not np.any(block[:, term]) and not np.any(stat[:, term]):
                continue
            error = math.sqrt((block[:, term].var(ddof=1) + stat[:, term].var(ddof=1)) / seeds)
            difference = abs(block[:, term].mean() - stat[:, term].mean())
            ratio = stat[:, term].std(ddof=1) / max(block[:, term].std(ddof=1), 1e-9)
            spreads = (block[:, term].std(ddof=1), stat[:, term].std(ddof=1))
            ok = difference <= 4 * error + allowance and (1 / 1.5 <= ratio <= 1.5 or max(spreads) <= 8)
            failed += not ok
            rows.append(dict(term=cal.TERMS[term], block_mean=block[:, term].mean(),
                             statistical_mean=stat[:, term].mean(), block_spread=block[:, term].std(ddof=1),
                             statistical_spread=stat[:, term].std(ddof=1), difference=difference,
                             allowed=4 * error + allowance, ratio=ratio, ok=ok))
            log("%s: %s %s, means %.1f and %.1f (allowed %.1f apart), spreads %.1f and %.1f"
                % ("PASS" if ok else "FAIL", kind, cal.TERMS[term], block[:, term].mean(),
                   stat[:, term].mean(), 4 * error + allowance, block[:, term].std(ddof=1),
                   stat[:, term].std(ddof=1)))
        same = qualified["block"] == qualified["statistical"]
        log("%s: %s qualified pairs %s" % ("PASS" if same else "FAIL", kind,
                                           "equal" if same else "differ"))
        failed += not same
        out["kinds"][kind] = dict(terms=rows, qualified_block=qualified["block"],
                                  qualified_statistical=qualified["statistical"])
        with open(path, "w") as handle:
            json.dump(out, handle, indent=1, default=float)
    log("%d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
