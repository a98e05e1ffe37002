#!/usr/bin/env python3
"""Compare the gate-level run of tb_top with an RTL run of the same case"""

import argparse
import collections
import re
import sys

LINE = re.compile(r"^\[\s*[0-9.]+ us\] (.*)$")
CHECK = re.compile(r"^(PASS|FAIL) (.*)$")
SYNC = re.compile(r"^(.*): sync, stimulus from pin sample (\d+)$")
WINDOW = re.compile(r"^(input [01]) latency window ([0-9.]+) ns \([0-9.]+ composite samples\) from pin sample (\d+)$")
NUMBER = re.compile(r"\S*[\d/]\S*")
SAMPLE_PS = 5000.0

# The bench times the elastic buffers from capture registers that the netlist
# does not keep, so these checks run in the RTL run alone
RTL_ONLY = re.compile(r"^input # elastic buffer margin ")


def read(path):
    """Checks, and the latency and sample zero of every segment after its sync"""
    checks = collections.Counter()
    latencies = []
    segment = None
    start = 0
    try:
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line.rstrip("\n"))
                if not match:
                    continue
                text = match.group(1)
                sync = SYNC.match(text)
                if sync:
                    segment = sync.group(1)
                    start = int(sync.group(2))
                    continue
                check = CHECK.match(text)
                if not check:
                    continue

                # Details hold times, status words and pin sample numbers that
                # move with the random host frame gaps, and the vector folder,
                # so only the words count
                checks[(check.group(1), NUMBER.sub("#", check.group(2)))] += 1
                window = WINDOW.match(check.group(2))
                if window and segment is not None:
                    latencies.append((segment, window.group(1), float(window.group(2)) * 1000.0,
                                      int(window.group(3)) - start))
    except OSError as error:
        print(f"compare: {error}", file=sys.stderr)
        sys.exit(1)
    return checks, latencies


def main():
    parser = argparse.ArgumentParser(prog="sim/gate/compare.py")
    parser.add_argument("--rtl", required=True, help="log of sim/top/run.sh ci")
    parser.add_argument("--gate", required=True, help="log of sim/gate/run.sh")
    args = parser.parse_args()

    rtl_checks, rtl_latency = read(args.rtl)
    gate_checks, gate_latency = read(args.gate)
    failed = 0

    # Set aside the RTL-only checks, which must not appear on the netlist
    rtl_only = [key for key in rtl_checks if RTL_ONLY.match(key[1])]
    for key in rtl_only:
        print(f"compare: RTL only, {rtl_checks[key]} of {key[0]} {key[1]}")
        del rtl_checks[key]
    for key in [key for key in gate_checks if RTL_ONLY.match(key[1])]:
        failed += 1
        print(f"compare: FAIL {key[0]} {key[1]} on the netlist, where the bench leaves it out")

    # Same sample zero after every sync, and the same latency to the sample
    print(f"compare: {len(gate_latency)} latency results on the netlist, {len(rtl_latency)} in the RTL run")
    if not gate_latency or len(gate_latency) != len(rtl_latency):
        print("compare: FAIL the runs measured a different number of segments")
        failed += 1
    largest = 0.0
    for rtl, gate in zip(rtl_latency, gate_latency):
        difference = abs(gate[2] - rtl[2])
        largest = max(largest, difference)
        same = rtl[:2] == gate[:2] and rtl[3] == gate[3] and difference < SAMPLE_PS
        if not same:
            failed += 1
        print(f"compare: {'same' if same else 'FAIL'} {gate[0]}, {gate[1]}: netlist {gate[2] / 1000.0:.3f} ns, "
              f"sample zero {gate[3]} after the stimulus start, RTL {rtl[2] / 1000.0:.3f} ns, {rtl[3]}")
    print(f"compare: largest latency difference {largest:.0f} ps")

    # Same checks passed and failed
    for key in sorted(set(rtl_checks) | set(gate_checks)):
        if rtl_checks[key] != gate_checks[key]:
            failed += 1
            print(f"compare: FAIL {key[0]} {key[1]}: {gate_checks[key]} on the netlist, {rtl_checks[key]} in the RTL run")
    print(f"compare: {sum(gate_checks.values())} checks on the netlist, {sum(rtl_checks.values())} in the RTL run")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
