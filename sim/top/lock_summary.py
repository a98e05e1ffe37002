#!/usr/bin/env python3
"""Lock summary of the top-level testbench"""

import argparse
import re
import sys

COMPOSITE_PS = 5000.0
FRACTION_PS = 10000.0 / 256.0
FIELDS = {
    "index": int, "kind": str, "left_phase": int, "lock_wait": int, "divider_half": int, "clock_ps": float,
    "control_phase": int, "right_delay_ps": float, "right_slips": int, "right_edge_ps": float,
    "word_half": str, "beat_choice": int, "landed": str, "found": str, "same_sample": int,
    "latency0_ps": float, "latency1_ps": float, "again0_ps": float, "again1_ps": float,
    "fraction0": int, "fraction1": int, "taken": str, "lead_ps": int,
}


class Judge:
    def __init__(self):
        self.passed = 0
        self.missed = []

    def check(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            print(f"PASS {name} {detail}", flush=True)
        else:
            self.missed.append(name)
            print(f"FAIL {name} {detail}", flush=True)


MARGIN_FIELDS = {"side": int, "reads": int, "least": float, "most": float, "outside": int, "low": float, "high": float}


def parse(paths, judge):
    records = []
    margins = []
    bad = 0
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            judge.check(False, "lock log readable", f"{path}: {error}")
            continue
        for line in lines:
            if line.startswith("MARGIN "):
                pairs = dict(re.findall(r"(\w+)=(\S+)", line))
                try:
                    margins.append({key: kind(pairs[key]) for key, kind in MARGIN_FIELDS.items()})
                except (KeyError, ValueError):
                    bad += 1
                    print(f"unparsed: {line}", flush=True)
                continue
            if not line.startswith("LOCK "):
                continue
            pairs = dict(re.findall(r"(\w+)=(\S+)", line))
            try:
                record = {key: kind(pairs[key]) for key, kind in FIELDS.items()}
            except (KeyError, ValueError):
                bad += 1
                print(f"unparsed: {line}", flush=True)
                continue
            records.append(record)
    judge.check(bad == 0, "lock lines parsed", f"{len(records)} LOCK and {len(margins)} MARGIN lines parsed, {bad} not")
    return sorted(records, key=lambda record: record["index"]), margins


def judge_margins(margins, runs, judge):
    """Buffer margin of each input over every run, against the bounds that the runs applied"""
    sides = sorted(margin["side"] for margin in margins)
    for side in range(2):
        lines = [margin for margin in margins if margin["side"] == side]
        if not lines:
            judge.check(False, f"input {side} elastic buffer margin over every lock", "no MARGIN line")
            continue
        low = max(margin["low"] for margin in lines)
        high = min(margin["high"] for margin in lines)
        least = min(margin["least"] for margin in lines)
        most = max(margin["most"] for margin in lines)
        reads = sum(margin["reads"] for margin in lines)
        outside = sum(margin["outside"] for margin in lines)
        judge.check(sides == sorted([0, 1] * runs) and reads > 0 and outside == 0 and
                    low <= least and most <= high, f"input {side} elastic buffer margin over every lock",
                    f"{reads} used reads in {len(lines)} runs, {least:.3f} to {most:.3f} words after their writes, "
                    f"{outside} outside {low:.1f} to {high:.1f}")


def spread(values):
    return max(values) - min(values)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="sim/top/lock_summary.py")
    parser.add_argument("--expect", type=int, required=True, help="number of locks the runs were given")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args(argv)
    judge = Judge()
    records, margins = parse(args.logs, judge)
    indices = [record["index"] for record in records]
    judge.check(len(records) == args.expect and len(set(indices)) == len(indices), "one LOCK line for every lock",
                f"{len(records)} lines for {args.expect} locks")
    if not records:
        finish(judge)

    # Table of the locks
    print("lock kind     left wait half clock_ps ctrl slips right_edge words beat landed latency0_ns latency1_ns "
          "fraction lead_ps")
    for record in records:
        print(f"{record['index']:4} {record['kind']:8} {record['left_phase']:4} {record['lock_wait']:4} "
              f"{record['divider_half']:4} "
              f"{record['clock_ps']:8.0f} {record['control_phase']:4} {record['right_slips']:5} "
              f"{record['right_edge_ps']:10.0f} {record['word_half']:>5} {record['beat_choice']:4} "
              f"{record['landed']:>6} {record['latency0_ps'] / 1000:11.3f} {record['latency1_ps'] / 1000:11.3f} "
              f"{record['fraction0']:3},{record['fraction1']:<3} {record['lead_ps']:7}", flush=True)

    # Lock phases and beat cycles reached
    kinds = {record["kind"] for record in records}
    judge.check(kinds == {"power-up", "relock"}, "power-ups and relocks",
                f"{sum(r['kind'] == 'power-up' for r in records)} power-ups, "
                f"{sum(r['kind'] == 'relock' for r in records)} relocks")
    phases = {(record["left_phase"], record["divider_half"]) for record in records}
    judge.check(phases == {(phase, half) for phase in range(5) for half in range(2)},
                "every left link PLL phase on both divider halves",
                f"{len(phases)} of 10: {sorted(phases)}")
    clocks = sorted({round(record["clock_ps"]) for record in records})
    print("processing clock edges at " + " ".join(str(clock) for clock in clocks) + " ps of the reference cycle",
          flush=True)
    for side in range(2):
        halves = {int(record["word_half"].split(",")[side]) for record in records}
        judge.check(halves == {0, 1}, f"input {side} word clock on both halves", f"{sorted(halves)}")
    controls = {record["control_phase"] for record in records}
    judge.check(controls == {0, 1}, "both control PLL phases", f"{sorted(controls)}")
    slips = {min(record["right_slips"], 1) for record in records}
    judge.check(slips == {0, 1}, "both right divider halves", "locks with and without a slip" if slips == {0, 1}
                else f"slips {sorted(slips)} only")
    forced = {int(record["landed"].split(",")[1]) for record in records}
    written = {int(record["landed"].split(",")[0]) for record in records}
    judge.check(forced == set(range(6)), "forced syncs on all six beat cycles", f"{sorted(forced)}")
    print(f"SYNC writes landed on beat cycles {sorted(written)}, beat choices {sorted({r['beat_choice'] for r in records})}",
          flush=True)

    # Same sample on both inputs, and the same latency at the next sync
    judge.check(all(record["same_sample"] == 1 for record in records), "same sample on both inputs at every lock",
                f"{sum(record['same_sample'] == 1 for record in records)} of {len(records)}")
    judge.check(all(record["taken"] == "1,1" for record in records), "reference taken at every lock")

    # Spread over the locks, against one composite sample. Input 1 is judged
    # through the same-sample check, because the runs move the right link
    # lead on purpose and a board keeps one lead.
    latency = [record[key] for record in records for key in ("latency0_ps", "again0_ps")]
    judge.check(spread(latency) < COMPOSITE_PS, "input 0 latency the same to the sample over every lock",
                f"{min(latency) / 1000:.3f} to {max(latency) / 1000:.3f} ns, spread {spread(latency):.0f} ps "
                f"({spread(latency) / COMPOSITE_PS:.2f} composite samples)")
    residual = [record[key] - record["fraction0"] * FRACTION_PS for record in records
                for key in ("latency0_ps", "again0_ps")]
    judge.check(spread(residual) < COMPOSITE_PS, "input 0 latency less the reported fraction the same to the sample",
                f"{min(residual) / 1000:.3f} to {max(residual) / 1000:.3f} ns, spread {spread(residual):.0f} ps")
    latency = [record[key] for record in records for key in ("latency1_ps", "again1_ps")]
    led = [record[key] + record["lead_ps"] for record in records for key in ("latency1_ps", "again1_ps")]
    lead = [record["lead_ps"] for record in records]
    print(f"input 1 latency {min(latency) / 1000:.3f} to {max(latency) / 1000:.3f} ns, spread {spread(latency):.0f} ps, "
          f"plus the lead {spread(led):.0f} ps, right link lead {min(lead)} to {max(lead)} ps", flush=True)

    # Buffer margin over every run
    judge_margins(margins, len(args.logs), judge)
    finish(judge)


def finish(judge):
    for name in judge.missed:
        print(f"missed: {name}")
    print(f"{judge.passed} passed, {len(judge.missed)} failed", flush=True)
    sys.exit(0 if not judge.missed else 1)


if __name__ == "__main__":
    main()
