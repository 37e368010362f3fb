#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
sys.path.insert(0, os.path.dirname(__file__))

from efec import rs  # noqa: E402
from efec.bch import CORRECTED  # noqa: E402
from outer_vectors import weight17_pattern  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1007)
    parser.add_argument("--cases", type=int, default=600)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    cases = []
    for index in range(args.cases):
        weight = index % 13
        pattern = {}
        if index % 50 == 49:
            pattern = weight17_pattern(rng)
        elif weight and index % 3 == 0:
            start = rng.randrange(rs.LENGTH - weight)
            pattern = {n: rng.randrange(1, 1024) for n in range(start, start + weight)}
        else:
            pattern = {n: rng.randrange(1, 1024) for n in rng.sample(range(rs.LENGTH), weight)}
        syndrome = rs.syndromes([pattern.get(n, 0) for n in range(rs.LENGTH)])
        status, corrections = rs.decode_syndromes(syndrome)
        entries = sorted((rs.LENGTH - 1 - e, v) for e, v in corrections.items()) if status == CORRECTED else []
        cases.append((syndrome, status == CORRECTED, entries))

    with open(os.path.join(args.out, "key_cases.hex"), "w") as f:
        for syndrome, corrected, entries in cases:
            packed = 0
            for s in syndrome:
                packed = (packed << 10) | s
            listed = 0
            for n, v in entries + [(0, 0)] * (8 - len(entries)):
                listed = (listed << 20) | (n << 10) | v
            clean = not any(syndrome)
            f.write("%x%x%x%040x%040x\n" % (int(clean), int(corrected), len(entries), packed, listed))
    with open(os.path.join(args.out, "key_count.txt"), "w") as f:
        f.write("%d\n" % len(cases))
    print("%d key-equation cases, %d corrected" % (len(cases), sum(c for _, c, _ in cases)))


if __name__ == "__main__":
    main()
