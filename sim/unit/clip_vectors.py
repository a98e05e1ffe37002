#!/usr/bin/env python3
# Chain vectors with full-scale words and the clipped block of every tap block

import argparse
import json
import os
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model import chain, tracking, vectors  # noqa: E402

# Tap blocks after the last block of a case that a bench still sees, with zero words
EXTRA_BLOCKS = 8
FULL_SCALE = {32767, -32768}


def force_words(case):
    """Wrap the case's samples so that every word of its clip_words list sits on a full-scale code."""
    plain = vectors.case_samples

    def samples(this):
        a, b = plain(this)
        for entry in this.get("clip_words", []):
            code = int(entry["code"])
            if code not in FULL_SCALE:
                raise ValueError("code %d is not a full-scale code" % code)
            target = a if entry["converter"] == "a" else b
            target[int(entry["word"])] = code
        return a, b

    vectors.case_samples = samples


def write_flags(folder):
    """Write clip_blocks.txt, one flag a line for every tap block from block 0."""
    with open(os.path.join(folder, "manifest.json")) as handle:
        blocks = json.load(handle)["blocks"]
    with open(os.path.join(folder, "in_words.hex")) as handle:
        words = np.array([int(line, 16) for line in handle if line.strip()], dtype=np.int64)
    a, b = chain.unpack_words(words)
    flags = tracking.clipped_blocks(tracking.clipped_words(a, b), blocks + EXTRA_BLOCKS)
    with open(os.path.join(folder, "clip_blocks.txt"), "w") as handle:
        handle.write("".join("%d\n" % flag for flag in flags))
    print("clip_vectors: %d tap blocks, clipped %s" % (len(flags), "".join("%d" % f for f in flags)))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="sim/unit/clip_vectors.py")
    parser.add_argument("--case", help="case file; without it the vectors in --out are used as they are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
        force_words(case)
        vectors.generate(case, args.out, os.path.dirname(args.case))
        print("clip_vectors: %d words forced to full scale" % len(case.get("clip_words", [])))
    write_flags(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
