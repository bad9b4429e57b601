#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_figure.py    Bench figure per lane against a limit
# ----------------------------------------------------------------------------
"""Reads FIGURE lines from a bench log and holds one figure, divided by the
lane count that the same run prints, to a lower limit."""

import argparse
import re
import sys


def figures(path):
    found = {}
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = re.match(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--lanes", default="lanes")
    parser.add_argument("--min", type=float, required=True)
    parser.add_argument("--key", default="THROUGHPUT")
    args = parser.parse_args()

    try:
        found = figures(args.log)
    except OSError as error:
        print(f"{args.key} FAIL: {error}")
        return 1

    with open(args.log, encoding="utf-8", errors="replace") as log:
        text = log.read()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        print(f"{args.key} FAIL: the bench run in {args.log} did not pass")
        return 1
    for name in (args.figure, args.lanes):
        if name not in found:
            print(f"{args.key} FAIL: no FIGURE {name} in {args.log}")
            return 1
    if found[args.lanes] <= 0:
        print(f"{args.key} FAIL: FIGURE {args.lanes} is {found[args.lanes]:g}")
        return 1

    per_lane = found[args.figure] / found[args.lanes]
    verdict = "PASS" if per_lane >= args.min else "FAIL"
    print(f"{args.key}: {args.figure} {found[args.figure]:g} over {found[args.lanes]:g} lanes")
    print(f"{args.key} {verdict}: {per_lane:.1f} symbols per 1,000 cycles and lane, at least {args.min:g}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
