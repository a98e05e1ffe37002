#!/usr/bin/env python3
"""Calibration bench vectors and checks"""

import argparse
import json
import multiprocessing
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import calibration as cal  # noqa: E402
from model import chain  # noqa: E402
from model import quality  # noqa: E402
from model import tracking as track_model  # noqa: E402
from model.converter import CAL_LEVEL, FULL_SCALE, RATE, Converters  # noqa: E402
from model.vectors import load_bank  # noqa: E402

INPUTS = 2
SOURCES = ("normal", "noise", "falling", "rising", "live")
SHAPES = {"falling": quality.LOW, "rising": quality.HIGH}
TAPS_PER_BLOCK = 2 * chain.STEPS
SUM_ROWS = cal.ACC_LAST - cal.ACC_FIRST + 1
LINK_INDEX = 1 << 24

# Use at most three cores, the share of a shared machine
WORKERS = int(os.environ.get("CHECK_WORKERS", "3"))
WORD_MASK = 0xFFFFFFFF


def signed(values, width):
    values = np.asarray(values, dtype=np.int64)
    return values - ((values >> (width - 1)) & 1) * (1 << width)


# Streams

def source_words(case, side, source):
    """Return the packed {b, a} words of one source of one input, as int64."""
    words = case["words"] if source == "live" else case.get("source_words", case["words"])
    spec = case["inputs"][side]
    converters = Converters(**spec["mismatch"], seed=(spec["seed"], SOURCES.index(source)))
    if source == "normal":
        a = np.zeros(words)
        b = np.zeros(words)
        for tone in case.get("normal", []):
            frequency = tone["bin"] * RATE / case.get("image", {}).get("analysis", 16384)
            amplitude = FULL_SCALE * 10.0 ** (tone["dbfs"] / 20.0)
            ta, tb = converters.tone_analog(frequency, amplitude, tone.get("phase", 0.0), words)
            a += ta
            b += tb
        a, b = converters._digitize(a, b)
    elif source == "live":
        # Tracking input: tones through the converters, kept off the full-scale codes
        a = np.zeros(words)
        b = np.zeros(words)
        for tone in case["tracking"]["live"][side]:
            ta, tb = converters.tone_analog(tone["frequency"], tone["amplitude"], tone.get("phase", 0.0), words)
            a += ta
            b += tb
        a, b = converters._digitize(a, b)
        if np.any(track_model.clipped_words(a, b)):
            raise ValueError(f"live input {side} reaches a full-scale code")
    else:
        # Call the method through the class, because the instance's noise floor attribute hides it
        a, b = converters.noise(words, CAL_LEVEL, SHAPES.get(source))
    return chain.pack_words(a, b)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("\n".join(f"{int(v):0{digits}x}" for v in values.tolist()))
        handle.write("\n")


def generate(case, out, base):
    os.makedirs(out, exist_ok=True)
    print(f"case {case['name']}: {case['words']} words per stream, sources {', '.join(case['sources'])}",
          flush=True)
    for side in range(INPUTS):
        for source in case["sources"]:
            words = source_words(case, side, source)
            np.save(os.path.join(out, f"{source}{side}.npy"), words)
            write_hex(os.path.join(out, f"{source}{side}.hex"), words & WORD_MASK, 8)
            a, b = chain.unpack_words(words)
            print(f"  input {side} {source}: rms {np.std(a):.1f} and {np.std(b):.1f} LSB, "
                  f"{int(np.count_nonzero(np.abs(a) >= 32767) + np.count_nonzero(np.abs(b) >= 32767))} "
                  f"converter clips", flush=True)

    # Banks preloaded before the bring-up
    banks = [load_bank(spec, base) for spec in case["banks"]]
    for number, words in enumerate(banks):
        write_hex(os.path.join(out, f"bank{number}.hex"), np.array([int(w) for w in words], dtype=object), 18)
    manifest = dict(case=case, written_by="python3 sim/top/calibration_vectors.py",
                    sources=list(SOURCES), files=sorted(os.listdir(out)))
    with open(os.path.join(out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)


def plusargs(case, out):
    setup = (case["shift"] & 0xF) | ((0 if case["window"] else 1) << 4) | \
            ((1 if case["two_spectra"] else 0) << 5) | ((case["settle"] & 0xFFFF) << 16)
    args = [f"+vectors={out}", f"+sequence={case['sequence']}", f"+cal_blocks={case['blocks']}",
            f"+cal_passes={case['passes']}", f"+cal_setup={setup}", f"+stream_words={case['words']}"]
    if case.get("shaping"):
        args.append("+shaping")
    track = case.get("tracking")
    if track:
        args += [f"+track_blocks={track['blocks']}", f"+track_setup={track_setup(track)}",
                 f"+track_limit={track_limit(track)}", f"+track_cal_blocks={track['cal_blocks']}"]
        if track.get("two_spectra"):
            args.append("+track_two_spectra")
    return " ".join(args)


def track_setup(track):
    return (track["shift"] & 0xF) | ((track["update_shift"] & 0x7) << 4)


def track_limit(track):
    window, step = track["window"], track["step"]
    return sum((window[p] & 0x1F) << (5 * p) for p in range(3)) | \
        sum((step[p] & 0x1F) << (16 + 5 * p) for p in range(3))


# Bench records

class Records:
    def __init__(self, folder):
        self.folder = folder
        self.events = []
        with open(os.path.join(folder, "events.txt")) as handle:
            for line in handle:
                parts = line.split()
                if parts:
                    self.events.append(parts)
        self.taps = self._blocks("taps.txt", TAPS_PER_BLOCK)
        self.sums = self._blocks("sums.txt", 4 * SUM_ROWS)
        self.banks = self._blocks("banks.txt", 1024)
        self.sources = []
        self.frames = []
        for side in range(INPUTS):
            changes = np.loadtxt(os.path.join(folder, f"frontend{side}.txt"), dtype=np.int64, ndmin=2)
            self.sources.append(changes)
            self.frames.append(self._frames(os.path.join(folder, f"frames{side}.txt")))

    def _blocks(self, name, lines):
        out = []
        path = os.path.join(self.folder, name)
        if not os.path.exists(path):
            return out
        with open(path) as handle:
            text = handle.read().split("\n")
        i = 0
        while i < len(text):
            head = text[i].split()
            if not head:
                i += 1
                continue
            body = [int(x, 16) for x in text[i + 1:i + 1 + lines]]
            if len(body) != lines:
                raise ValueError(f"{name}: {head} has {len(body)} of {lines} lines")
            out.append((head, body))
            i += 1 + lines
        return out

    @staticmethod
    def _frames(path):
        times, words = [], []
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 2:
                    times.append(int(parts[0]))
                    words.append(int(parts[1], 16))
        return np.array(times, dtype=np.int64), words

    def find(self, kind):
        return [e[1:] for e in self.events if e[0] == kind]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}".rstrip(), flush=True)
        if not ok:
            print(f"missed: {name}", flush=True)
        return ok


# Model of the pins

def stream_of(case, vectors, records, side):
    """Rebuild the words that the converters of one input sent, and whether cal_inject was high."""
    words = case["words"]
    loaded = {}
    out = np.zeros(words, dtype=np.int64)
    injected = np.zeros(words, dtype=bool)
    changes = records.sources[side]
    for row, (entry, code, pin, _) in enumerate(changes):
        end = changes[row + 1][0] if row + 1 < len(changes) else words
        name = SOURCES[code]
        if name not in loaded:
            source = np.load(os.path.join(vectors, f"{name}{side}.npy"))
            loaded[name] = np.concatenate([source, np.zeros(max(0, words - len(source)), dtype=np.int64)])
            if name == "live":
                apply_bursts(loaded[name], records, side)
        out[entry:end] = loaded[name][entry:end]
        injected[entry:end] = pin != 0
    a, b = chain.unpack_words(out)
    return a, b, injected


def apply_bursts(words, records, side):
    """Put the full-scale words that the bench wrote into the live stream."""
    for event in records.find("burst"):
        if int(event[0]) != side:
            continue
        entry, count, half, code = (int(x) for x in event[2:6])
        shift = 16 * half
        for n in range(entry, entry + count):
            words[n] = (words[n] & ~(0xFFFF << shift)) | ((code & 0xFFFF) << shift)


def _outputs(job):
    za, zb, content = job
    result = chain.process_block((za, zb), content)
    return chain.pack_words(result["a"], result["b"]) & WORD_MASK, result["sat"]


def chain_outputs(za, zb, contents, index, workers=None, piece=32):
    """Return output words and clip flags (blocks, 960) with the content of each block's bank."""
    workers = workers or WORKERS
    jobs, rows_of = [], []
    for number, content in enumerate(contents):
        rows = np.nonzero(index == number)[0]
        for first in range(0, len(rows), piece):
            part = rows[first:first + piece]
            jobs.append((za[part], zb[part], content))
            rows_of.append(part)
    if workers > 1 and len(jobs) > 1:
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            results = pool.map(_outputs, jobs)
    else:
        results = [_outputs(job) for job in jobs]
    words = np.zeros((len(index), chain.KEPT), dtype=np.int64)
    sat = np.zeros((len(index), chain.KEPT), dtype=bool)
    for part, (w, s) in zip(rows_of, results):
        words[part] = w
        sat[part] = s
    return words, sat


def chain_taps(za, zb, contents, index):
    """Return Uc and Vc parts (4, blocks, 513) with the content of each block's bank."""
    out = np.zeros((4, len(index), chain.STEPS), dtype=np.int64)
    for number, content in enumerate(contents):
        rows = np.nonzero(index == number)[0]
        if len(rows):
            (ur, ui), (vr, vi) = chain.forward_tap(za[rows], zb[rows], content)
            out[:, rows] = np.stack([ur, ui, vr, vi])
    return out


def pack_taps(taps, m):
    mask = (1 << 28) - 1
    out = np.empty(TAPS_PER_BLOCK, dtype=np.int64)
    out[0::2] = ((taps[1, m] & mask) << 28) | (taps[0, m] & mask)
    out[1::2] = ((taps[3, m] & mask) << 28) | (taps[2, m] & mask)
    return out


# Blocks and the unaligned stretches

# A stretch is widened by 32 stream entries (320 ns) each side for the link
# header path and the capture, and by 1 us in link time
UNALIGNED_MARGIN = 32
UNALIGNED_TIME_MARGIN = 1000000


def find_blocks(taps, blocks):
    """Return the model block of each recorded tap block, None where no model block matches."""
    found = []
    for block in blocks:
        lead = np.nonzero((taps[0, :, 0] == signed(block[0] & ((1 << 28) - 1), 28))
                          & (taps[1, :, 0] == signed(block[0] >> 28, 28)))[0]
        match = [int(m) for m in lead if np.array_equal(pack_taps(taps, m), block)]
        found.append(match[0] if match else None)
    return found


def block_spans(blocks, zero):
    """Return the stream entries that each framed block holds."""
    return [(zero + chain.HOP * j - chain.KEEP_FIRST, zero + chain.HOP * j - chain.KEEP_FIRST + 1024) for j in blocks]


def unaligned_entries(stretches):
    return [(u["first"], u["last"]) for u in stretches]


def touches(blocks, zero, stretches):
    """Whether any of the framed blocks holds an entry of an unaligned stretch."""
    spans = block_spans([j for j in blocks if j is not None], zero)
    return any(s < u["last"] and u["first"] < e for s, e in spans for u in stretches)


# Link output

def find_zero(a, b, identity, frames, predicted, search, checks, side):
    """Find the stream entry of sample zero from block 0 of the link output."""
    block0 = [frames.get(n) for n in range(0, chain.KEPT, 5)]
    if any(f is None for f in block0):
        checks(f"input {side} sample zero found in the data", False, "block 0 not in the link output")
        return None
    seen = np.array([w for f in block0 for w in f[1]], dtype=np.int64)
    first = max(0, predicted - search)
    count = predicted + search + 1 - first
    za = np.stack([np.concatenate([np.zeros(chain.KEEP_FIRST, np.int64), a[d:d + 1024 - chain.KEEP_FIRST]])
                   for d in range(first, first + count)])
    zb = np.stack([np.concatenate([np.zeros(chain.KEEP_FIRST, np.int64), b[d:d + 1024 - chain.KEEP_FIRST]])
                   for d in range(first, first + count)])
    words, _ = _outputs((za, zb, identity))
    hits = [first + i for i in range(count) if np.array_equal(words[i], seen)]
    checks(f"input {side} sample zero found in the data", len(hits) == 1,
           f"{len(hits)} exact candidates within {search} of entry {predicted}, found {hits[:3]}")
    return hits[0] if len(hits) == 1 else None


def block_banks(frames, side, checks):
    """Return the bank bit of every output block from its headers, -1 where incomplete."""
    last = max(frames) if frames else -1
    blocks = (last + 5) // chain.KEPT
    per = np.full(blocks, -1, dtype=np.int64)
    for m in range(blocks):
        heads = [frames.get(n) for n in range(m * chain.KEPT, (m + 1) * chain.KEPT, 5)]
        if all(h is not None for h in heads):
            bits = {(h[0] >> 24) & 1 for h in heads}
            per[m] = bits.pop() if len(bits) == 1 else -2
    checks(f"input {side} one bank bit per block in the headers", not np.any(per == -2),
           f"{int(np.sum(per >= 0))} complete blocks, {int(np.sum(per == -2))} name both banks")
    return per


def bank_contents(per, initial, builds):
    """Give each block the content of its bank. A change of bank takes the next built content."""
    contents = [initial[0], initial[1]]
    held = {0: 0, 1: 1}
    index = np.zeros(len(per), dtype=np.int64)
    pending = list(builds)
    active = None
    changes = []
    for m, bank in enumerate(per):
        if bank < 0:
            bank = active if active is not None else 0
        if active is not None and bank != active:
            changes.append(m)
            if pending:
                contents.append(pending.pop(0))
                held[bank] = len(contents) - 1
        active = bank
        index[m] = held[bank]
    return contents, index, changes


# Checks

def check_run(case, vectors, folder, checks):
    try:
        records = Records(folder)
    except (OSError, ValueError) as error:
        checks("bench records readable", False, f"{type(error).__name__}: {error}")
        return
    checks("bench records readable", True,
           f"{len(records.events)} events, {len(records.taps)} tap blocks, {len(records.sums)} sum sets")
    stream = records.find("stream")
    predicted = {int(e[0]): int(e[1]) for e in records.find("zero")}
    if not stream or len(predicted) != INPUTS:
        checks("stream base and sample zero logged", False)
        return
    base = int(stream[0][0])
    initial = [load_bank(spec, os.path.dirname(os.path.abspath(vectors))) for spec in case["banks"]]

    # Sample zero and the stream of each input
    streams, zero, frames, epochs = [], [], [], []
    for side in range(INPUTS):
        a, b, source = stream_of(case, vectors, records, side)
        streams.append((a, b, source))
        epochs.append(data_epochs(records.frames[side]))
        frames.append(epochs[side][0] if epochs[side] else {})
        zero.append(find_zero(a, b, initial[0], frames[side], predicted[side] - base, case["search"],
                              checks, side))
    if None in zero:
        return
    checks("same sample zero on both inputs", zero[0] == zero[1], f"stream entries {zero[0]} and {zero[1]}")

    # Passes and accumulations as the bench saw them, and the stretches in
    # which an input's headers showed alignment lost during a pass
    passes = []
    unaligned = [[], []]
    for event in records.events:
        if event[0] == "pass":
            passes.append(dict(label=event[1], kind=event[2], starts=[[], []], unaligned=[[], []]))
        elif event[0] == "start" and passes and not (len(event) > 7 and event[7] == "1"):
            passes[-1]["starts"][int(event[1])].append(
                dict(id=int(event[2]), blocks=int(event[3]), shift=int(event[4]), window=int(event[5]) != 0,
                     shape=int(event[6])))
        elif event[0] == "unaligned":
            side = int(event[1])
            stretch = dict(first=int(event[2]) - UNALIGNED_MARGIN, last=int(event[3]) + UNALIGNED_MARGIN,
                           start=int(event[4]) - UNALIGNED_TIME_MARGIN, end=int(event[5]) + UNALIGNED_TIME_MARGIN)
            unaligned[side].append(stretch)
            if passes:
                passes[-1]["unaligned"][side].append(stretch)
    sums_rtl = {(int(h[1]), int(h[2])): body for h, body in records.sums}
    tap_blocks = {}
    for head, body in records.taps:
        tap_blocks.setdefault((int(head[1]), int(head[2])), []).append(np.array(body, dtype=np.int64))
    thetas = {e[0]: [int(x) for x in e[1:7]] for e in records.find("theta")}
    statuses = {e[0]: int(e[1], 16) for e in records.find("cal_status")}
    clipped_read = {e[0]: int(e[1], 16) for e in records.find("cal_clipped")}
    per = [block_banks(frames[side], side, checks) for side in range(INPUTS)]

    # Framed input blocks of each input from sample zero
    framed = []
    for side in range(INPUTS):
        a, b, _ = streams[side]
        count = min(len(per[side]) + 2, (len(a) - zero[side] - 1024) // chain.HOP)
        framed.append(chain.frame_blocks(a[zero[side]:], b[zero[side]:], count))

    # Follow the loop pass by pass. The banks built by a pass are known only
    # after its solve, so the taps of each pass are made with the banks so far.
    theta = [[0, 0, 0], [0, 0, 0]]
    builds = [[], []]
    for record in passes:
        label = record["label"]
        print(f"pass {label} ({record['kind']})", flush=True)
        equations = [None, None]
        flags = [dict(injection_missing=False, tilt_missing=False, saturated=False) for _ in range(INPUTS)]
        clipped = [0, 0]
        for side in range(INPUTS):
            starts = record["starts"][side]
            if not starts:
                continue
            za, zb = framed[side]
            padded = np.concatenate([per[side], np.full(len(za) - len(per[side]), -1)])[:len(za)]
            contents, index, _ = bank_contents(padded, initial, builds[side])
            taps = chain_taps(za, zb, contents, index)
            stretches = record["unaligned"][side]

            # Only the last accumulation of each spectrum goes to the solver
            last = {start["shape"]: start["id"] for start in starts}
            for start in starts:
                key = (side, start["id"])
                recorded = tap_blocks.get(key, [])
                name = f"{label} input {side} accumulation {start['id']}"
                if key not in sums_rtl:
                    print(f"  {name}: abandoned after {len(recorded)} committed blocks", flush=True)
                    if stretches:
                        found = find_blocks(taps, recorded)
                        checks(f"{name}: blocks committed before the abandonment match the model, none from the "
                               f"unaligned stretch", None not in found and not touches(found, zero[side], stretches),
                               f"{len(recorded)} committed, {sum(f is not None for f in found)} match, blocks {found}")
                    continue
                used = recorded[:start["blocks"]]
                if not checks(f"{name}: blocks recorded", len(used) == start["blocks"],
                              f"{len(recorded)} committed, {start['blocks']} taken"):
                    continue

                # Find each accumulated block among the model's blocks
                found = find_blocks(taps, used)
                checks(f"{name}: chain taps bit for bit", None not in found,
                       f"{sum(f is not None for f in found)} of {len(found)} blocks match a model block")
                if None in found:
                    continue
                if stretches:
                    spans = block_spans(found, zero[side])
                    checks(f"{name}: no block holds a sample of the unaligned stretch",
                           not touches(found, zero[side], stretches),
                           f"input entries {spans[0][0]} to {spans[-1][1]}, unaligned "
                           f"{', '.join(f'{u[0]} to {u[1]}' for u in unaligned_entries(stretches))}")
                checks(f"{name}: every second block", all(j - i == 2 for i, j in zip(found, found[1:])),
                       f"blocks {found}")
                checks(f"{name}: one bank content", len({int(index[j]) for j in found}) == 1,
                       f"contents {sorted({int(index[j]) for j in found})}")

                # Every input sample of the blocks taken while cal_inject was high
                injected_pin = streams[side][2]
                spans = [(zero[side] + chain.HOP * j - chain.KEEP_FIRST,
                          zero[side] + chain.HOP * j - chain.KEEP_FIRST + 1024) for j in found]
                injected = all(np.all(injected_pin[max(0, s):e]) for s, e in spans)
                checks(f"{name}: blocks wholly injected after the settle time", injected,
                       f"input entries {spans[0][0]} to {spans[-1][1]}")

                # Sums from the model taps of exactly these blocks
                accumulator = cal.Accumulator(start["shift"], start["window"])
                rows = np.array(found)
                accumulator.add((taps[0, rows], taps[1, rows]), (taps[2, rows], taps[3, rows]))
                model = [int(x) & ((1 << 64) - 1) for x in accumulator.sums.T.ravel()]
                rtl = sums_rtl[key]
                differ = [i for i in range(len(model)) if model[i] != rtl[i]]
                detail = f"{len(model)} sums, {len(differ)} differ"
                if differ:
                    i = differ[0]
                    detail += f", first step {i // 4 + 1} sum {i % 4}: {rtl[i]:016x}, model {model[i]:016x}"
                checks(f"{name}: sums bit for bit", not differ, detail)
                if start["id"] != last[start["shape"]]:
                    print(f"  {name}: started again later, not solved", flush=True)
                    continue
                part = cal.normal_equations(accumulator.sums)
                equations[side] = part if equations[side] is None else cal.add_equations(equations[side], part)
                for flag, value in cal.pass_checks(accumulator.sums, start["blocks"], start["shift"],
                                                   start["shape"], accumulator.clipped).items():
                    flags[side][flag] = flags[side][flag] or value
                clipped[side] = min(65535, clipped[side] + accumulator.clipped)

        # Solve and update as the solver does
        status = 0
        record["built"] = [None, None]
        for side in range(INPUTS):
            if equations[side] is None or record["kind"] == "reset_solve":
                continue
            fit = cal.solve_normal(*equations[side])
            changed = fit.valid and not any(flags[side].values())
            status |= ((fit.qualified & 0x3FF) | (changed << 10) | (flags[side]["saturated"] << 11)
                       | (flags[side]["tilt_missing"] << 12) | (flags[side]["injection_missing"] << 13)) << (16 * side)
            print(f"  input {side}: {fit.qualified} steps qualified, fit {fit.theta}, valid {fit.valid}, "
                  f"flags {[k for k, v in flags[side].items() if v] or 'none'}", flush=True)
            if any(flags[side].values()) and record["kind"] != "quiet":
                checks(f"{label} input {side}: the fit alone would change theta", fit.valid and any(fit.theta),
                       "so a flag is what keeps theta")
            # A pass cut before its bank request leaves theta as it was
            if changed:
                solved = cal.update(theta[side], fit)
                record["built"][side] = cal.build_bank(solved)
                if record["kind"] != "reset_build":
                    theta[side] = solved
                if record["kind"] in ("complete", "quiet"):
                    builds[side].append(record["built"][side])
        record["theta"] = [list(theta[0]), list(theta[1])]
        if label in thetas:
            want = theta[0] + theta[1]
            checks(f"{label}: THETA registers bit for bit", thetas[label] == want,
                   f"read {thetas[label]}, model {want}")
        if record["kind"] in ("complete", "quiet"):
            if label in statuses:
                checks(f"{label}: CAL_STATUS", statuses[label] == status,
                       f"read {statuses[label]:08x}, model {status:08x}")
            if label in clipped_read:
                want = clipped[0] | (clipped[1] << 16)
                checks(f"{label}: CAL_CLIPPED", clipped_read[label] == want,
                       f"read {clipped_read[label]:08x}, model {want:08x}")

    # Bank memories dumped by the bench
    by_label = {p["label"]: p for p in passes}
    for head, body in records.banks:
        side, bank, label, state = int(head[1]), int(head[2]), head[3], head[4]
        want = by_label.get(label, {}).get("built", [None, None])[side]
        if state == "built":
            differ = 1024 if want is None else sum(int(x) != y for x, y in zip(want, body))
            checks(f"{label}: chain {side} bank {bank} as built from theta", differ == 0,
                   "no bank built by the model" if want is None else f"{differ} of 1024 words differ")
        elif state == "partial":
            new = 0 if want is None else sum(int(x) == y for x, y in zip(want, body))
            checks(f"{label}: chain {side} bank {bank} half written at the reset", 0 < new < 1024,
                   f"{new} of 1024 words as the model builds them")

    # Tracking commands, then the link output of every schedule
    schedules = check_tracking(case, records, streams, zero, epochs, theta, builds, initial, sums_rtl, checks)
    if schedules is not None:
        check_link_epochs(schedules, epochs, initial, builds, unaligned, checks)

    # Link output of every complete block against the model
    for side in range(INPUTS if schedules is None and not records.find("track_command") else 0):
        za, zb = framed[side]
        usable = np.nonzero(per[side][:len(za)] >= 0)[0]
        if unaligned[side]:
            kept = [m for m in usable if not touches([m], zero[side], unaligned[side])]
            print(f"  input {side}: {len(usable) - len(kept)} blocks with input from an unaligned stretch not compared",
                  flush=True)
            usable = np.array(kept, dtype=np.int64)
        contents, index, changes = bank_contents(per[side][:len(za)], initial, builds[side])
        words, sat = chain_outputs(za[usable], zb[usable], contents, index[usable])
        bad = bad_header = 0
        first_bad = None
        for row, m in enumerate(usable):
            for i, n in enumerate(range(m * chain.KEPT, (m + 1) * chain.KEPT, 5)):
                header, seen, _ = frames[side][n]
                if list(words[row, 5 * i:5 * i + 5]) != seen:
                    bad += 1
                    if first_bad is None:
                        first_bad = (int(m), n)
                lost_allowed = any(u["start"] <= frames[side][n][2] <= u["end"] for u in unaligned[side])
                if ((header >> 27) & 1) != int(sat[row, 5 * i:5 * i + 5].any()) or ((header >> 26) & 1 and not lost_allowed):
                    bad_header += 1
        detail = f"{len(usable)} blocks, {bad} frames differ"
        if first_bad:
            detail += f", first in block {first_bad[0]} at word {first_bad[1]}"
        checks(f"input {side} link data bit for bit, old bank before each swap and new after", bad == 0 and len(usable) > 0,
               detail)
        checks(f"input {side} clip and alignment flags in the headers", bad_header == 0, f"{bad_header} frames wrong")
        checks(f"input {side} one bank swap per built bank", len(changes) == len(builds[side]),
               f"bank changes before blocks {changes}, {len(builds[side])} banks built and requested")

    # Calibrating bit of the headers against the injection pins, away from each change
    pins = [(int(e[0]), int(e[1]), int(e[2])) for e in records.find("inject")]
    for side in range(INPUTS):
        edges = [time for i, (_, _, time) in enumerate(pins) if i == 0 or pins[i - 1][side] != pins[i][side]]
        on = outside = wrong = 0
        for time, value in zip(records.frames[side][0].tolist(), records.frames[side][1]):
            if any(abs(time - edge) < 3e6 for edge in edges):
                continue
            level = 0
            for row in pins:
                if row[2] <= time:
                    level = row[side]
            if level:
                on += 1
            else:
                outside += 1
            wrong += ((value >> 25) & 1) != level
        checks(f"input {side} calibrating bit in the headers follows cal_inject", wrong == 0 and on > 0,
               f"{on} frames with the injection on, {outside} with it off, {wrong} wrong")

    if case.get("image") and not records.find("track_command"):
        check_images(case, streams, zero, frames, per, checks)
    return


# Tracking

TRACK_FIELDS = dict(changed=4, rejected=5, saturated=6, few=7, clamped=11, window=12, correlated=13)


def data_epochs(frames):
    """Split the data frames at each run of training frames: one dict per sync, as data_frames gives."""
    times, words = frames
    epochs = []
    training = False
    for time, value in zip(times.tolist(), words):
        header = value & WORD_MASK
        if header >> 28 == 0b0101:
            if not training:
                epochs.append({})
            training = True
            continue
        training = False
        if header >> 28 != 0b1010 or not epochs:
            continue
        index = (header & (LINK_INDEX - 1)) // 2
        epochs[-1][index] = (header, [(value >> (32 * (i + 1))) & WORD_MASK for i in range(5)], time)
    return epochs


def tracked_commits(folder):
    """Return {(side, id): [(epoch, block, taps, skipped, first tap, second tap)]} of the tracking accumulations."""
    out = {}
    path = os.path.join(folder, "tracked.txt")
    if not os.path.exists(path):
        return out
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 9 and parts[0] == "commit":
                key = (int(parts[1]), int(parts[2]))
                out.setdefault(key, []).append(tuple(int(x) for x in parts[3:7]) + (int(parts[7], 16), int(parts[8], 16)))
    return out


def track_flags(sums, blocks, theta, reference, settings):
    """Run one update through the model. Returns the new theta and the expected TRACK_STATUS bits 13:4."""
    accumulator_clipped = settings["clipped"]
    eq = track_model.equations(sums, blocks, theta)
    solution = track_model.solve(eq, blocks, settings["update_shift"])
    new, clamped = list(theta), [False] * 3
    if not accumulator_clipped and not solution.rejected and solution.terms:
        new, clamped, _ = track_model.step(theta, reference, solution, settings["update_shift"], settings["window"],
                                           settings["step"])
    at_window = any(new[p] in (reference[p] - (1 << settings["window"][p]), reference[p] + (1 << settings["window"][p]))
                    for p in range(3))
    status = ((new != list(theta)) << 4 | bool(solution.rejected) << 5 | bool(accumulator_clipped) << 6
              | (eq.qualified < track_model.MIN_PAIRS) << 7 | sum(held << (8 + p) for p, held in enumerate(solution.held))
              | any(clamped) << 11 | at_window << 12 | (eq.correlated > 0) << 13)
    summary = (f"{eq.qualified} pairs, {eq.correlated} correlated, terms {list(solution.terms)}, fit {solution.fit}, "
               f"{solution.reason or 'fitted'}")
    return new, status, eq.qualified, summary


def taken_prefix(skip, first, count):
    """Return the positions that an accumulation takes from first on, as many as the blocks seen allow."""
    padded = np.concatenate([skip, np.zeros(2 * count + 2, dtype=bool)])
    return [i for i in track_model.taken_blocks(padded, first, count) if i < len(skip)]


def decode_settings(blocks, setup, limit):
    return dict(blocks=blocks, shift=setup & 0xF, update_shift=(setup >> 4) & 0x7,
                window=tuple((limit >> (5 * p)) & 0x1F for p in range(3)),
                step=tuple((limit >> (16 + 5 * p)) & 0x1F for p in range(3)))


class Schedules:
    """The tap blocks of one input over every sync, in the order they reached the accumulator."""

    def __init__(self, side, stream, zeros, epoch_frames, records, checks):
        a, b, _ = stream
        self.side = side
        self.zeros = zeros
        self.last = {}
        for event in records.find("epoch"):
            if int(event[0]) == side and int(event[1]) > 0:
                self.last[int(event[1]) - 1] = (int(event[2]), int(event[3]))
        self.per, self.framed, self.clip, self.base = [], [], [], []
        total = 0
        for k, zero in enumerate(zeros):
            frames = epoch_frames[k] if k < len(epoch_frames) else {}
            per = block_banks(frames, side, checks) if frames else np.zeros(0, dtype=np.int64)
            count = max(len(per), self.last.get(k, (-1, 0))[0] + 1) + 3
            count = min(count, (len(a) - zero - 1024) // chain.HOP)
            per = np.concatenate([per, np.full(max(0, count - len(per)), -1)])[:count]
            self.per.append(per)
            self.framed.append(chain.frame_blocks(a[zero:], b[zero:], count))
            words = track_model.clipped_words(a[zero:zero + chain.HOP * count + 1024], b[zero:zero + chain.HOP * count + 1024])
            self.clip.append(track_model.clipped_blocks(words, count))
            self.base.append(total)
            total += count
        self.total = total

    def position(self, epoch, block):
        return self.base[epoch] + block

    def sequence(self):
        """Return (epoch, block) and its skip and clip flags for every block that reached the taps."""
        order, skip, clip = [], [], []
        for k in range(len(self.zeros)):
            last = self.last.get(k, (len(self.per[k]) - 1, TAPS_PER_BLOCK))
            for m in range(min(last[0] + 1, len(self.per[k]))):
                cut = m == last[0] and last[1] < TAPS_PER_BLOCK
                order.append((k, m))
                clip.append(bool(self.clip[k][m]))
                skip.append(bool(self.clip[k][m]) or cut)
        return order, np.array(skip, dtype=bool), np.array(clip, dtype=bool)

    def all_per(self):
        return np.concatenate(self.per)

    def taps(self, blocks, contents, index):
        """Model taps (4, n, 513) of the (epoch, block) list, each with its own bank content."""
        out = np.zeros((4, len(blocks), chain.STEPS), dtype=np.int64)
        for number, content in enumerate(contents):
            rows = [i for i, (k, m) in enumerate(blocks) if index[self.position(k, m)] == number]
            if not rows:
                continue
            za = np.stack([self.framed[blocks[i][0]][0][blocks[i][1]] for i in rows])
            zb = np.stack([self.framed[blocks[i][0]][1][blocks[i][1]] for i in rows])
            (ur, ui), (vr, vi) = chain.forward_tap(za, zb, content)
            out[:, rows] = np.stack([ur, ui, vr, vi])
        return out


def check_tracking(case, records, streams, zero, epochs, theta, builds, initial, sums_rtl, checks):
    """Follow every tracking command through the model. Appends the banks it builds to builds and
    returns the Schedules of each input for the link check."""
    commands = records.find("track_command")
    if not commands:
        return None
    label0 = commands[0][0]

    # Word 0 of every schedule: the first from the link data, the later ones from the chain input
    zeros = []
    for side in range(INPUTS):
        found = {int(e[1]): int(e[2]) for e in records.find("chainzero") if int(e[0]) == side}
        if found.get(0, -1) >= 0:
            checks(f"{label0} input {side}: word 0 at the chain input is sample zero", found[0] == zero[side],
                   f"chain input entry {found[0]}, link data entry {zero[side]}")
        found[0] = zero[side]
        count = len(epochs[side])
        missing = [k for k in range(count) if found.get(k, -1) < 0]
        checks(f"{label0} input {side}: word 0 of every schedule found", not missing and count > 0,
               f"{count} schedules, none for {missing}")
        if missing:
            return None
        zeros.append([found[k] for k in range(count)])
    schedules = [Schedules(side, streams[side], zeros[side], epochs[side], records, checks) for side in range(INPUTS)]

    commits = tracked_commits(records.folder)
    reference = [list(t) for t in theta]
    settings = None
    updates = [0, 0]
    pending = [None, None]
    awaiting = [[], []]
    starts = {}

    # An update ends before the next accumulation of its input starts, and
    # the bench reads its registers just after that start
    def finish(side):
        result = pending[side]
        pending[side] = None
        if result["theta"] != theta[side]:
            builds[side].append(cal.build_bank(result["theta"]))
        theta[side] = result["theta"]
        awaiting[side].append(result)

    first_taps = {(int(e[0]), int(e[1])): (int(e[2]), int(e[3]), int(e[4])) for e in records.find("first_tap")}
    skipped_reads = {(int(e[0]), int(e[1])): int(e[2]) for e in records.find("skipped_read")}
    banks_seen = {(int(h[1]), h[3], h[4]): body for h, body in records.banks}
    tracking = False
    for event in records.events:
        kind = event[0]
        if kind == "reference":
            want = reference[0] + reference[1]
            checks(f"{event[1]}: REFERENCE registers bit for bit", [int(x) for x in event[2:8]] == want,
                   f"read {[int(x) for x in event[2:8]]}, model {want}")
        elif kind == "track_command":
            settings = decode_settings(*(int(x) for x in event[2:5]))
            settings["label"] = event[1]
            updates = [0, 0]
            pending[:] = [None, None]
            awaiting = [[], []]
            tracking = True
        elif kind == "start" and len(event) > 8 and event[7] == "1" and tracking:
            side, ident = int(event[1]), int(event[2])
            if pending[side] is not None:
                finish(side)
            starts[(side, ident)] = (int(event[8]), int(event[9]))
            track_accumulation(case, schedules[side], side, ident, settings, theta, reference, builds, initial,
                               commits.get((side, ident), []), starts[(side, ident)], first_taps.get((side, ident)),
                               sums_rtl.get((side, ident)), skipped_reads.get((side, ident)), pending, checks)
        elif kind == "update" and tracking:
            label, side, count = event[1], int(event[2]), int(event[3])
            status, pairs, registers = int(event[4], 16), int(event[5], 16), int(event[6], 16)
            read = [int(x) for x in event[7:10]]
            updates[side] += 1
            if pending[side] is not None:
                finish(side)
            result = awaiting[side].pop(0) if awaiting[side] else None
            if not checks(f"{label}: an accumulation done before the update", result is not None):
                continue
            new, want_status, qualified = result["theta"], result["status"], result["pairs"]
            checks(f"{label}: theta bit for bit", read == new, f"read {read}, model {new} ({result['summary']})")
            field = (status >> (16 * side)) & 0xFFFF
            checks(f"{label}: TRACK_STATUS flags", field & 0x7FF8 == want_status,
                   f"read {field & 0x7FF8:04x}, model {want_status:04x}")
            checks(f"{label}: TRACK_PAIRS", (pairs >> (16 * side)) & 0x1FF == qualified & 0x1FF,
                   f"read {(pairs >> (16 * side)) & 0x1FF}, model {qualified}")
            checks(f"{label}: TRACK_UPDATES", (registers >> (16 * side)) & 0xFFFF == updates[side] & 0xFFFF,
                   f"read {(registers >> (16 * side)) & 0xFFFF}, model {updates[side]}")
            body = banks_seen.get((side, label, "update"))
            if body is not None:
                differ = sum(int(x) != y for x, y in zip(cal.build_bank(new), body))
                checks(f"{label}: bank in use as built from theta", differ == 0, f"{differ} of 1024 words differ")
        elif kind == "stop" and tracking:
            label = event[1]
            states = [int(event[2]), int(event[3])]
            stopped = [None, None]
            for side in range(INPUTS):
                result = pending[side]
                pending[side] = None
                stopped[side] = result
                if result is None or states[side] in (TRACK_WAITING, TRACK_ACCUMULATING, TRACK_SOLVING, TRACK_BUILDING):
                    continue
                if states[side] == TRACK_SWAPPING:
                    if result["theta"] != theta[side]:
                        builds[side].append(cal.build_bank(result["theta"]))
                    theta[side] = result["theta"]
            tracking = False
            track_stop(label, states, stopped, theta, builds, records, banks_seen, checks)
    return schedules


TRACK_WAITING, TRACK_ACCUMULATING, TRACK_SOLVING, TRACK_BUILDING, TRACK_SWAPPING = 1, 2, 3, 4, 5


def track_stop(label, states, stopped, theta, builds, records, banks_seen, checks):
    """After a stop: THETA against the model and each bank in use against theta."""
    read = {e[0]: [int(x) for x in e[1:7]] for e in records.find("theta")}.get(label)
    if not checks(f"{label}: THETA read after the stop", read is not None):
        return
    for side in range(INPUTS):
        got = read[3 * side:3 * side + 3]
        result = stopped[side]

        # A side whose state the bench could not read may have finished its swap or not
        if states[side] < 0 and result is not None and got == result["theta"] and got != theta[side]:
            builds[side].append(cal.build_bank(got))
            theta[side] = got
        checks(f"{label} input {side}: theta kept by the stop in state {states[side]}", got == theta[side],
               f"read {got}, model {theta[side]}")
        body = banks_seen.get((side, label, "inuse"))
        if checks(f"{label} input {side}: bank in use dumped", body is not None):
            differ = sum(int(x) != y for x, y in zip(cal.build_bank(got), body))
            checks(f"{label} input {side}: bank in use as built from THETA", differ == 0,
                   f"{differ} of 1024 words differ")


def track_accumulation(case, schedule, side, ident, settings, theta, reference, builds, initial, committed, start,
                       first_tap, sums, skipped_read, pending, checks):
    """Judge the blocks, the skipped count and the sums of one tracking accumulation, and leave the
    model's update in pending if it ended."""
    name = f"{settings['label']} input {side} accumulation {ident}"
    order, skip, clip = schedule.sequence()
    where = {block: i for i, block in enumerate(order)}
    if start not in where:
        checks(f"{name}: start block reached the taps", False, f"start at {start}, {len(order)} blocks seen")
        return
    count = settings["blocks"]
    candidates = [where[start]]

    # A first tap within 200 ns of the start may fall either side of its crossing
    if first_tap is not None and first_tap[2] < 200:
        candidates.append(where[start] + 1)
    expected = None
    for first in candidates:
        rows = [order[i] for i in taken_prefix(skip, first, count)]
        if expected is None or rows[:1] == [(c[0], c[1]) for c in committed[:1]]:
            expected = (first, rows)
    first, rows = expected
    seen = [(c[0], c[1]) for c in committed]
    done = sums is not None
    want = rows[:count] if done else rows[:len(seen)]
    detail = f"committed {len(seen)} from schedule {seen[0] if seen else None}, first difference at " + \
        str(next((i for i, (x, y) in enumerate(zip(seen, want)) if x != y), None))
    checks(f"{name}: blocks taken by the clean block rule", seen == want and all(c[2] == TAPS_PER_BLOCK for c in committed)
           and (not done or len(seen) == count), detail + f", {int(np.count_nonzero(clip))} clipped blocks seen")

    # Clipped blocks passed over, at each commit and at the end
    positions = [where[b] for b in seen if b in where]
    wrong = [i for i, c in enumerate(committed) if i < len(positions)
             and c[3] != int(np.count_nonzero(clip[positions[0]:positions[i] + 1]))]
    checks(f"{name}: clipped blocks passed over at every commit", not wrong,
           f"{len(wrong)} commits differ" + (f", first {committed[wrong[0]][3]} at commit {wrong[0]}" if wrong else ""))
    if not done:
        print(f"  {name}: ended after {len(seen)} blocks without done", flush=True)
        return
    passed = int(np.count_nonzero(clip[positions[0]:positions[-1] + 1])) if positions else 0
    checks(f"{name}: TRACK_SKIPPED at done", skipped_read == passed, f"read {skipped_read}, model {passed}")

    # Sums of the taken blocks, each with the bank its headers name
    contents, index, _ = bank_contents(schedule.all_per(), initial, builds[side])
    used = {int(index[schedule.position(*b)]) for b in seen}
    checks(f"{name}: every taken block on one bank", len(used) == 1, f"contents {sorted(used)}")
    taps = schedule.taps(seen, contents, index)
    leads = [c[4:6] for c in committed]
    model_leads = [tuple(int(x) for x in pack_taps(taps, i)[:2]) for i in range(len(seen))]
    checks(f"{name}: first taps of every block bit for bit", leads == model_leads,
           f"{sum(x != y for x, y in zip(leads, model_leads))} of {len(seen)} blocks differ")
    accumulator = cal.Accumulator(settings["shift"], True)
    accumulator.add((taps[0], taps[1]), (taps[2], taps[3]))
    model = [int(x) & ((1 << 64) - 1) for x in accumulator.sums.T.ravel()]
    differ = [i for i in range(len(model)) if model[i] != sums[i]]
    checks(f"{name}: sums bit for bit", not differ, f"{len(model)} sums, {len(differ)} differ")
    new, status, qualified, summary = track_flags(accumulator.sums, count, theta[side], reference[side],
                                                  dict(settings, clipped=accumulator.clipped))
    print(f"  {name}: {summary}, theta {theta[side]} to {new}", flush=True)
    pending[side] = dict(theta=new, status=status, pairs=qualified, summary=summary)


def check_link_epochs(schedules, epochs, initial, builds, unaligned, checks):
    """Every complete block of every schedule against the model, each with the bank its headers name."""
    for side in range(INPUTS):
        schedule = schedules[side]
        contents, index, changes = bank_contents(schedule.all_per(), initial, builds[side])
        bad = bad_header = compared = left_out = 0
        first_bad = None
        for k, zero in enumerate(schedule.zeros):
            za, zb = schedule.framed[k]
            per = schedule.per[k][:len(za)]
            usable = [m for m in np.nonzero(per >= 0)[0] if not touches([m], zero, unaligned[side])]
            left_out += int(np.count_nonzero(per >= 0)) - len(usable)
            if not usable:
                continue
            usable = np.array(usable, dtype=np.int64)
            words, sat = chain_outputs(za[usable], zb[usable], contents, index[schedule.base[k] + usable])
            frames = epochs[side][k]
            for row, m in enumerate(usable):
                compared += 1
                for i, n in enumerate(range(m * chain.KEPT, (m + 1) * chain.KEPT, 5)):
                    header, seen, time = frames[n]
                    if list(words[row, 5 * i:5 * i + 5]) != seen:
                        bad += 1
                        if first_bad is None:
                            first_bad = (k, int(m), n)
                    lost_allowed = any(u["start"] <= time <= u["end"] for u in unaligned[side])
                    if ((header >> 27) & 1) != int(sat[row, 5 * i:5 * i + 5].any()) or ((header >> 26) & 1 and not lost_allowed):
                        bad_header += 1
        if left_out:
            print(f"  input {side}: {left_out} blocks with input from an unaligned stretch not compared", flush=True)
        detail = f"{compared} blocks over {len(schedule.zeros)} schedules, {bad} frames differ"
        if first_bad:
            detail += f", first in schedule {first_bad[0]} block {first_bad[1]} at word {first_bad[2]}"
        checks(f"input {side} link data bit for bit, old bank before each swap and new after", bad == 0 and compared > 0,
               detail)
        checks(f"input {side} clip and alignment flags in the headers", bad_header == 0, f"{bad_header} frames wrong")
        checks(f"input {side} one bank swap per built bank", len(changes) == len(builds[side]),
               f"bank changes before blocks {changes}, {len(builds[side])} banks built and requested")


# Images

def image_levels(words, bins, analysis):
    a, b = chain.unpack_words(np.asarray(words, dtype=np.int64))
    y = np.empty(2 * len(a))
    y[0::2] = a
    y[1::2] = b
    spectrum = np.abs(np.fft.rfft(y[:analysis]))
    return [float(20 * np.log10(spectrum[analysis // 2 - k] / spectrum[k])) for k in bins]


def check_images(case, streams, zero, frames, per, checks):
    settings = case["image"]
    analysis = settings["analysis"]
    bins = [tone["bin"] for tone in case["normal"]]
    needed = analysis // 2
    margin = 40
    for side in range(INPUTS):
        injected = streams[side][2]
        spec = case["inputs"][side]["mismatch"]

        # Stretches of output words whose input is plain and whose blocks share one bank
        plain = []
        run = None
        for n in sorted(frames[side]):
            entry = zero[side] + n
            bank = per[side][n // chain.KEPT] if n // chain.KEPT < len(per[side]) else -1
            ok = bank >= 0 and entry >= margin and not np.any(injected[entry - margin:entry + 5 + margin])
            if ok and run is not None and n == run[1] + 5 and bank == run[2]:
                run[1] = n
            else:
                if run is not None:
                    plain.append(run)
                run = [n, n, bank] if ok else None
        if run is not None:
            plain.append(run)
        plain = [r for r in plain if r[1] + 5 - r[0] >= needed]
        if len(plain) < 2:
            checks(f"input {side} plain stretches before and after the calibration", False,
                   f"{len(plain)} stretches of {needed} words")
            continue
        levels = []
        for first, _, _ in (plain[0], plain[-1]):
            words = [w for n in range(first, first + needed, 5) for w in frames[side][n][1]]
            levels.append(image_levels(words, bins, analysis))
        before, after = levels
        print(f"  input {side}: images before {[round(x, 1) for x in before]} dBc, "
              f"after {[round(x, 1) for x in after]} dBc", flush=True)
        uncorrected = [float(quality.image_level(cal.build_bank([0, 0, 0]), spec, k, 100 + i))
                       for i, k in enumerate(bins)]
        checks(f"input {side} uncorrected images as the model gives them",
               all(abs(x - y) <= settings["uncorrected_db"] for x, y in zip(before, uncorrected)),
               f"pins {[round(x, 1) for x in before]}, model {[round(x, 1) for x in uncorrected]} dBc")
        checks(f"input {side} images reduced by the calibration", max(after) <= max(before) - settings["reduction_db"],
               f"worst {max(before):.1f} to {max(after):.1f} dBc")

        # The model's loop over the same passes on independent noise
        blocks = 2 * case["blocks"] if case["two_spectra"] else case["blocks"]
        spectra = (quality.LOW, quality.HIGH) if case["two_spectra"] else (None,)
        worst = []
        for seed in settings["seeds"]:
            _, bank, _ = cal.calibrate(spec, [blocks] * case["passes"], seed=seed, spectra=spectra,
                                       window=case["window"], shift=case["shift"], workers=WORKERS, log=None)
            worst.append(float(max(quality.sweep(bank, spec, bins))))
        low, high = min(worst) - settings["tolerance_db"], max(worst) + settings["tolerance_db"]
        checks(f"input {side} worst image as the model predicts for {case['passes']} passes of "
               f"{case['blocks']} blocks", low <= max(after) <= high,
               f"{max(after):.1f} dBc, model {min(worst):.1f} to {max(worst):.1f} dBc over "
               f"{len(worst)} seeds, tolerance {settings['tolerance_db']} dB")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="sim/top/calibration_vectors.py")
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True, help="vector folder")
    parser.add_argument("--plusargs", action="store_true", help="print the simulator plusargs only")
    parser.add_argument("--check", metavar="RUN", help="check the records of a bench run in this folder")
    args = parser.parse_args(argv)

    with open(args.case) as handle:
        case = json.load(handle)
    if args.plusargs:
        print(plusargs(case, args.out))
        return 0
    if args.check:
        print(f"checking the run in {args.check} against the model", flush=True)
        checks = Checks()
        try:
            check_run(case, args.out, args.check, checks)
        except Exception as error:
            traceback.print_exc()
            checks("checker ran to the end", False, f"{type(error).__name__}: {error}")
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1 if checks.failed else 0
    try:
        generate(case, args.out, os.path.dirname(os.path.abspath(args.case)))
    except Exception as error:
        print(f"  {args.case}: {type(error).__name__}: {error}", flush=True)
        print("0 passed, 1 failed")
        return 1
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
