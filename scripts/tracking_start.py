#!/usr/bin/env python3
"""Tracking from a stronger starting calibration"""

import argparse
import json
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import calibration as cal  # noqa: E402
from model import quality  # noqa: E402
from model import tracking as tr  # noqa: E402
from model import tracking_quality as tq  # noqa: E402
from model.converter import PERIOD, RATE, Converters  # noqa: E402

FIRST_PIECE = 1 << 12
LAST_PIECE = 1 << 21
TRUTH = dict(gain=quality.MISMATCH["gain"], skew=quality.MISMATCH["skew"],
             bandwidth=quality.MISMATCH["bandwidth"])
HOLD_KINDS = ("silence", "tone-50.0", "tone-50.3", "symmetric-band", "symmetric-tones", "carrier",
              "overdriven", "bursts")
DRIFT_KINDS = ["tone-%.1f" % (f / 1e6) for f in tq.TONES] + ["multitone", "band", "white"]
LOW_TONE_UPDATES = 180


def piece_sizes(blocks):
    """Return piece lengths whose running totals pass through every power of two from 2^12."""
    sizes = []
    done = 0
    while done < blocks:
        size = FIRST_PIECE if done == 0 else min(done, LAST_PIECE)
        size = min(size, blocks - done)
        sizes.append(size)
        done += size
    return sizes


def errors(theta):
    p = cal.theta_physical(theta)
    return dict(gain=p["gain"] - TRUTH["gain"], skew_ps=(p["skew"] - TRUTH["skew"]) * 1e12,
                bandwidth=p["bandwidth"] - TRUTH["bandwidth"])


def solve_two(sums, blocks, clipped):
    """Solve one two-spectrum pass from the identity kernels as calibrate() does."""
    equations = None
    flags = dict(injection_missing=False, tilt_missing=False, saturated=False)
    for phase, shape in enumerate((cal.SHAPE_FALLING, cal.SHAPE_RISING)):
        part = cal.normal_equations(sums[phase])
        equations = part if equations is None else cal.add_equations(equations, part)
        for name, value in cal.pass_checks(sums[phase], blocks, cal.ACC_SHIFT, shape,
                                           clipped[phase]).items():
            flags[name] = flags[name] or value
    fit = cal.solve_normal(*equations)
    accepted = fit.valid and not any(flags.values())
    theta = cal.update([0, 0, 0], fit) if accepted else [0, 0, 0]
    return theta, fit, accepted, flags


def two_spectrum(seed, blocks, workers, out):
    """Run one two-spectrum pass in resumable pieces and solve it at every power of two."""
    folder = os.path.splitext(out)[0]
    os.makedirs(folder, exist_ok=True)
    identity = cal.build_bank([0, 0, 0])
    bins = quality.tone_bins(40)
    sums = np.zeros((2, 4, cal.ACC_LAST - cal.ACC_FIRST + 1), dtype=np.int64)
    clipped = [0, 0]
    done = 0
    prefixes = []
    start = time.time()
    print("two-spectrum calibration: seed %d, %d blocks per spectrum" % (seed, blocks))
    for piece, size in enumerate(piece_sizes(blocks)):
        path = os.path.join(folder, "piece%03d.npz" % piece)

        # Load a saved piece or accumulate both spectra
        if os.path.exists(path):
            saved = np.load(path)
            part, part_clipped = saved["sums"], [int(x) for x in saved["clipped"]]
        else:
            part = np.zeros_like(sums)
            part_clipped = [0, 0]
            for phase, colour in enumerate((quality.LOW, quality.HIGH)):
                acc = cal.accumulate(quality.MISMATCH, identity, size, (seed, 0, phase, piece),
                                     colour=colour, workers=workers)
                part[phase] = acc.sums
                part_clipped[phase] = acc.clipped
            np.savez(path, sums=part, clipped=part_clipped, blocks=size)
        sums += part
        clipped = [c + d for c, d in zip(clipped, part_clipped)]
        done += size
        print("  seed %d: %d of %d blocks per spectrum (%.0f s)"
              % (seed, done, blocks, time.time() - start))

        # Solve and sweep at every power of two
        if done & (done - 1) == 0 or done == blocks:
            theta, fit, accepted, flags = solve_two(sums, done, clipped)
            images = quality.sweep(cal.build_bank(theta), quality.MISMATCH, bins)
            row = dict(blocks=done, accumulation_s=cal.calibration_time([2 * done]), theta=theta,
                       parameters=quality.physical(theta), errors=errors(theta),
                       qualified=fit.qualified, accepted=accepted, flags=flags, clipped=clipped,
                       worst=max(images), median=float(np.median(images)),
                       worst_mhz=bins[int(np.argmax(images))] * RATE / quality.ANALYSIS / 1e6)
            prefixes.append(row)
            e = row["errors"]
            print("  %d blocks per spectrum: worst image %.1f dBc at %.2f MHz, errors gain %.2e, "
                  "skew %.3f ps, bandwidth %.2e%s"
                  % (done, row["worst"], row["worst_mhz"], e["gain"], e["skew_ps"], e["bandwidth"],
                     "" if accepted else ", theta kept"))
    result = dict(mode="two-spectrum", seed=seed, blocks=blocks, prefixes=prefixes,
                  theta=prefixes[-1]["theta"], model_seconds=time.time() - start)
    with open(out, "w") as handle:
        json.dump(result, handle, indent=1, default=float)
    print("wrote %s" % out)
    return result


# Starting calibrations and their runs

def load_start(text):
    """Return (name, theta) from NAME=FILE or NAME=FILE@BLOCKS, where BLOCKS picks a prefix."""
    name, rest = text.split("=", 1)
    path, _, blocks = rest.partition("@")
    with open(path) as handle:
        record = json.load(handle)
    if not blocks:
        return name, [int(t) for t in record["theta"]]
    for row in record["prefixes"]:
        if int(row["blocks"]) == int(blocks):
            return name, [int(t) for t in row["theta"]]
    raise SystemExit("%s holds no prefix of %s blocks" % (path, blocks))


def register(name, theta):
    """Add a start to the tracking runs, with its drift set, its hold set and a low tone run."""
    p = cal.theta_physical(theta)
    tq.CALIBRATIONS[name] = dict(gain=p["gain"], skew=p["skew"], bandwidth=p["bandwidth"])
    if cal.theta_from_physical(**tq.CALIBRATIONS[name]) != list(theta):
        raise SystemExit("theta of %s does not survive the physical round trip" % name)
    names = []
    for kind in DRIFT_KINDS:
        names.append("drift-%s-%s" % (name, kind))
        tq.RUNS[names[-1]] = dict(kind="drift", calibration=name, signal=[(0, kind)], updates=180,
                                  drift=True)
    for kind in HOLD_KINDS:
        names.append("hold-%s-%s" % (name, kind))
        tq.RUNS[names[-1]] = dict(kind="hold", calibration=name, signal=[(0, kind)], updates=30,
                                  drift=False)
    names.append("hold-%s-silent-hour" % name)
    tq.RUNS[names[-1]] = dict(kind="hold", calibration=name,
                              signal=[(0, "silence"), (90, "tone-27.3")], updates=120, drift=True)
    names.append("hold-%s-silent-hour-white" % name)
    tq.RUNS[names[-1]] = dict(kind="hold", calibration=name,
                              signal=[(0, "silence"), (90, "white")], updates=120, drift=True)
    names.append("low-%s-tone-4.9-then-88.6" % name)
    tq.RUNS[names[-1]] = dict(kind="drift", calibration=name,
                              signal=[(0, "tone-4.9"), (LOW_TONE_UPDATES + 1, "tone-88.6")],
                              updates=LOW_TONE_UPDATES + 30, drift=True)
    return names


def start_table(starts):
    """Print the theta error of each start and its image on the ideal basis after one tone."""
    for name, theta in starts:
        e = errors(theta)
        print("%s: gain error %.3e, skew error %.3f ps, bandwidth error %.3e"
              % (name, e["gain"], e["skew_ps"], e["bandwidth"]))
    tq.weak_direction()


# Skew on a low tone

def pivots(start, frequency, blocks=tr.DEFAULT_TRACK_BLOCKS, seed=1):
    """Return the two by two pivots of one update on a full-scale tone against their limits.

    Every figure is in real units of the normal matrix: a pivot s passes when
    s >= noise + chain, noise = Pi / (L (2^(m+1) - 1)) and chain = M W / 2^40.
    """
    theta = cal.theta_from_physical(**tq.CALIBRATIONS[start])
    bank = cal.build_bank(theta)
    converters = Converters(**quality.MISMATCH, seed=(seed, 1, 7))
    signal = dict(tones=[(frequency, tq.TONE_LEVEL, 0.7)])
    taken = list(range(tq.START_BLOCK, tq.START_BLOCK + 2 * blocks, 2))
    sums, _ = tq.statistical_sums(converters, bank, signal, taken)
    eq = tr.equations(sums, blocks, theta)
    if eq.qualified < tr.MIN_PAIRS:
        return dict(frequency=frequency, qualified=eq.qualified)
    system = tr.System(eq)
    length = blocks * ((1 << (tr.UPDATE_SHIFT + 1)) - 1)
    limits = tr.pivot_words()
    models = tr.model_words()
    d2 = system.pair_det(tr.GAIN, tr.SKEW)
    row = dict(frequency=frequency, qualified=eq.qualified, weights=eq.weights / 256.0,
               terms=list(tr.choose_terms(system, blocks, eq.weights)))
    for p, label in ((tr.GAIN, "gain"), (tr.SKEW, "skew")):
        other = system.n[1 - p][1 - p]
        row[label] = dict(pivot=d2 * 2.0 ** system.t / other / 2.0 ** 40,
                          noise=(limits[p] >> 40) / length,
                          chain=models[p] * eq.weights / 2.0 ** 40)
    return row


def pivot_sweep(start, frequencies):
    rows = []
    for f in frequencies:
        row = pivots(start, f)
        rows.append(row)
        if "skew" not in row:
            print("  %.1f MHz: %d pairs, every term held" % (f / 1e6, row["qualified"]))
            continue
        g, s = row["gain"], row["skew"]
        print("  %.1f MHz: %d pairs, weights %.2f, fitted %s; gain pivot %.4g against %.4g + %.4g, "
              "skew pivot %.4g against %.4g + %.4g"
              % (f / 1e6, row["qualified"], row["weights"],
                 "".join("gsb"[t] for t in row["terms"]) or "-", g["pivot"], g["noise"], g["chain"],
                 s["pivot"], s["noise"], s["chain"]))
    return rows


def own_images(folder, name, frequency):
    """Return the image of the run's own tone and the worst of the sweep after chosen updates."""
    records = tq.read_records(os.path.join(folder, name + ".jsonl"))
    run = tq.RUNS[name]
    update_time = 2 * tr.DEFAULT_TRACK_BLOCKS * cal.BLOCK_TIME
    analysis_bin = int(round(frequency / (RATE / quality.ANALYSIS)))
    crossing = next((r["update"] for r in records[1:] if r.get("worst", -200) > quality.TARGET), None)
    chosen = sorted({1, 30, 60, 90, 120, 150, LOW_TONE_UPDATES, records[-1]["update"]}
                    | ({crossing} if crossing else set()))
    rows = []
    for r in records:
        if r["update"] not in chosen:
            continue
        spec = tq.drifted(quality.MISMATCH, r["seconds"] + update_time, run["drift"])
        image = quality.image_level(cal.build_bank(r["theta"]), spec, analysis_bin, 900 + r["update"])
        skew_error = (r["theta"][1] - cal.theta_from_physical(skew=spec["skew"])[1]) \
            * cal.theta_units()["skew"] * 1e12
        rows.append(dict(update=r["update"], signal=r.get("signal", ""), own=image,
                         worst=r.get("worst"), worst_mhz=r.get("worst_mhz"), skew_error_ps=skew_error))
        print("  %s update %d (%s): image of the %.2f MHz tone %.1f dBc, worst of the sweep %.1f dBc "
              "at %.2f MHz, skew error %.3f ps"
              % (name, r["update"], r.get("signal", ""), analysis_bin * RATE / quality.ANALYSIS / 1e6,
                 image, r.get("worst", float("nan")), r.get("worst_mhz", float("nan")), skew_error))
    return dict(crossing=crossing, rows=rows)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="scripts/tracking_start.py")
    parser.add_argument("--two-spectrum", type=int, metavar="SEED",
                        help="run one two-spectrum pass from the identity kernels")
    parser.add_argument("--blocks", type=int, default=1 << 20, help="blocks per spectrum")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--out", default="build/start/two")
    parser.add_argument("--start", action="append", default=[],
                        help="NAME=FILE or NAME=FILE@BLOCKS, a starting theta from a calibration record")
    parser.add_argument("--errors", action="store_true", help="print the starts' errors")
    parser.add_argument("--track", action="store_true", help="run the tracking sets of every start")
    parser.add_argument("--summary", action="store_true", help="judge the records of every start")
    parser.add_argument("--csv", help="write every update of the starts' runs to this file")
    parser.add_argument("--pivots", metavar="START", help="pivots of single tones from this start")
    parser.add_argument("--own-images", action="store_true",
                        help="images of the 4.9 MHz tone itself along the low tone runs")
    parser.add_argument("--folder", default="build/start/runs")
    args = parser.parse_args(argv)

    if args.two_spectrum is not None:
        os.makedirs(args.out, exist_ok=True)
        two_spectrum(args.two_spectrum, args.blocks, args.workers,
                     os.path.join(args.out, "two-%d.json" % args.two_spectrum))
        return 0

    starts = [load_start(text) for text in args.start]
    names = []
    for name, theta in starts:
        names += register(name, theta)
    if args.errors:
        start_table(starts)
    if args.pivots:
        frequencies = [f * 1e6 for f in (3.0, 4.0, 4.9, 5.5, 6.0, 6.5, 7.0, 7.5, 8.0, 10.0, 27.3, 88.6)]
        print("pivots from %s, one full-scale tone, default TRACK_BLOCKS and m" % args.pivots)
        pivot_sweep(args.pivots, frequencies)
    if args.own_images:
        out = {}
        for name, _ in starts:
            for run in ("drift-%s-tone-4.9" % name, "low-%s-tone-4.9-then-88.6" % name):
                if os.path.exists(os.path.join(args.folder, run + ".jsonl")):
                    out[run] = own_images(args.folder, run, 4.9e6)
        with open(os.path.join(args.folder, "own-images.json"), "w") as handle:
            json.dump(out, handle, indent=1, default=float)
    if args.track or args.summary or args.csv:
        tq_args = ["--folder", args.folder, "--workers", str(args.workers)]
        for name in names:
            tq_args += ["--run", name]
        if not args.track:
            tq_args.append("--summary")
        if args.csv:
            tq_args += ["--csv", args.csv]
        return tq.main(tq_args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
