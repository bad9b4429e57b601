#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# throughput_bound.py    Best schedule of the mixed run's pages
# ----------------------------------------------------------------------------
"""Reads the lane cycle account that the mixed run prints and computes the
highest throughput that any assignment of its pages to the lanes could
reach, with the measured load and decode times of each kind of page.

The model keeps what the design cannot change by scheduling: one input
stream that loads the pages one at a time in arrival order, a lane that
loads a page only after it has decoded the one before, and one drain that
sends the pages in arrival order. It leaves out the output-buffer limit and
the drain's token round trip, and lets every page drain at one beat a
cycle, so the window it gives is a lower bound and the figure an upper
bound."""

import argparse
import itertools
import math
import re
import sys

CATEGORIES = ["load", "stream_wait", "decode", "drain_wait", "idle_before", "idle_after"]

WINDOW_LINE = re.compile(r"^ACCOUNT window first (\d+) last (\d+) cycles (\d+) lanes (\d+)\s*$")
LANE_LINE = re.compile(r"^ACCOUNT lane (\d+) (\w+) (\d+)\s*$")
TOTAL_LINE = re.compile(r"^ACCOUNT total (\w+) (\d+)\s*$")
PAGE_LINE = re.compile(
    r"^ACCOUNT page (\d+) lane (\d+) literals (\d+) sequences (\d+) stream (\d+) load (\d+)"
    r" decode (\d+) drain_wait (\d+) decode_end (-?\d+) output_end (-?\d+)\s*$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")


class AccountError(Exception):
    pass


def read_account(path):
    window = None
    lanes = {}
    totals = {}
    pages = {}
    figures = {}
    passed = False
    failed = False
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            if line.startswith("BENCH PASS"):
                passed = True
            if line.startswith("BENCH FAIL"):
                failed = True
            match = FIGURE_LINE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            if not line.startswith("ACCOUNT"):
                continue
            match = WINDOW_LINE.match(line)
            if match:
                window = {"first": int(match.group(1)), "last": int(match.group(2)),
                          "cycles": int(match.group(3)), "lanes": int(match.group(4))}
                continue
            match = LANE_LINE.match(line)
            if match:
                lanes.setdefault(int(match.group(1)), {})[match.group(2)] = int(match.group(3))
                continue
            match = TOTAL_LINE.match(line)
            if match:
                totals[match.group(1)] = int(match.group(2))
                continue
            match = PAGE_LINE.match(line)
            if match:
                values = [int(v) for v in match.groups()]
                pages[values[0]] = dict(zip(
                    ["lane", "literals", "sequences", "stream", "load", "decode", "drain_wait",
                     "decode_end", "output_end"], values[1:]))
                continue
            raise AccountError(f"unparsed account line: {line.rstrip()}")

    if failed or not passed:
        raise AccountError("the bench run did not pass")
    if window is None:
        raise AccountError("no ACCOUNT window line")
    if window["cycles"] != window["last"] - window["first"] + 1:
        raise AccountError("the window line does not add up")
    if sorted(lanes) != list(range(window["lanes"])):
        raise AccountError(f"account lines for lanes {sorted(lanes)}, {window['lanes']} expected")
    for lane, counts in sorted(lanes.items()):
        missing = [c for c in CATEGORIES + ["window"] if c not in counts]
        if missing:
            raise AccountError(f"lane {lane} has no line for {', '.join(missing)}")
        if sum(counts[c] for c in CATEGORIES) != window["cycles"]:
            raise AccountError(f"lane {lane} categories do not add up to the window")
    for category in CATEGORIES:
        if totals.get(category) != sum(lanes[k][category] for k in lanes):
            raise AccountError(f"total of {category} missing or not the sum of the lanes")
    if not pages or sorted(pages) != list(range(len(pages))):
        raise AccountError("page lines missing or not numbered from 0")
    return window, lanes, totals, pages, figures


def symbols(page):
    return page["literals"] + 3 * page["sequences"]


def drain_beats(page):
    """Beats of the busier output stream: one literal word a beat, three
    records a beat, and one beat for an empty stream"""
    return max(1, math.ceil(page["literals"] / 32), math.ceil(page["sequences"] / 3))


def page_kinds(pages):
    """Shortest measured stream, load and decode time of each kind of page"""
    kinds = {}
    for page in pages.values():
        key = (page["literals"], page["sequences"])
        kind = kinds.setdefault(key, {"count": 0, "stream": page["stream"],
                                      "load": page["load"], "decode": page["decode"]})
        kind["count"] += 1
        for field in ("stream", "load", "decode"):
            kind[field] = min(kind[field], page[field])
    return kinds


def schedule(order, assignment, lanes, overlap=False):
    """Earliest times of one assignment of pages to lanes; returns the cycle
    of the last output beat and the decode end of every page. With overlap,
    a lane loads its next page while it decodes the current one, as it
    would with two input buffers and two table banks."""
    stream_free = 0
    load_free = [0] * lanes
    decode_free = [0] * lanes
    output_end = 0
    decode_end = []
    for page, lane in zip(order, assignment):
        start = max(stream_free, load_free[lane])
        stream_free = start + page["stream"]
        decode_start = max(start + page["load"], decode_free[lane])
        decode_free[lane] = decode_start + page["decode"]
        load_free[lane] = decode_start if overlap else decode_free[lane]
        decode_end.append(decode_free[lane])
        output_end = max(output_end, decode_free[lane]) + page["drain"]
    return output_end, decode_end


def lane_work(order, assignment, lanes):
    busy = [0] * lanes
    for page, lane in zip(order, assignment):
        busy[lane] += page["load"] + page["decode"]
    return busy


def best_schedule(order, lanes, overlap=False, split=None):
    """Every assignment with page 0 on lane 0, since the model's lanes are
    alike, or only those whose lane work is the given split"""
    best = None
    for rest in itertools.product(range(lanes), repeat=len(order) - 1):
        assignment = (0,) + rest
        if split is not None and sorted(lane_work(order, assignment, lanes)) != sorted(split):
            continue
        end, decode_end = schedule(order, assignment, lanes, overlap)
        if best is None or end < best[0]:
            best = (end, assignment, decode_end)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator log of the mixed run")
    parser.add_argument("--key", default="BOUND")
    args = parser.parse_args()

    try:
        window, lanes, totals, pages, figures = read_account(args.log)
    except (OSError, AccountError) as error:
        print(f"{args.key} FAIL: {args.log}: {error}")
        return 1

    # Every assignment is tried, which takes seconds at 12 pages and grows threefold a page
    if len(pages) > 14:
        print(f"{args.key} FAIL: {len(pages)} pages are too many to try every assignment")
        return 1

    lane_count = window["lanes"]
    cycles = window["cycles"]
    total_symbols = sum(symbols(p) for p in pages.values())

    # Measured account
    print(f"Window: cycles {window['first']} to {window['last']}, {cycles} cycles, "
          f"{lane_count} lanes, {len(pages)} pages, {total_symbols} symbols")
    print(f"{'Lane':<6}" + "".join(f"{c:>13}" for c in CATEGORIES))
    for lane in sorted(lanes):
        print(f"{lane:<6}" + "".join(f"{lanes[lane][c]:>13}" for c in CATEGORIES))
    print(f"{'Total':<6}" + "".join(f"{totals[c]:>13}" for c in CATEGORIES))
    measured = total_symbols * 1000 / cycles / lane_count
    print(f"Measured: {total_symbols} x 1000 / {cycles} / {lane_count} = {measured:.1f} "
          f"symbols per 1,000 cycles and lane")
    if "mixed_symbols_per_kcycle" in figures:
        print(f"Bench figure: {figures['mixed_symbols_per_kcycle']} for all lanes")

    # Load and decode of each kind of page
    kinds = page_kinds(pages)
    print("\nShortest measured times of each kind of page, in cycles")
    print(f"{'Literals':>9}{'Sequences':>10}{'Pages':>6}{'Stream':>8}{'Load':>6}{'Decode':>8}"
          f"{'Lane':>6}{'Drain':>7}")
    for (literals, sequences), kind in sorted(kinds.items(), reverse=True):
        beats = drain_beats({"literals": literals, "sequences": sequences})
        print(f"{literals:>9}{sequences:>10}{kind['count']:>6}{kind['stream']:>8}{kind['load']:>6}"
              f"{kind['decode']:>8}{kind['load'] + kind['decode']:>6}{beats:>7}")

    order = []
    for number in sorted(pages):
        kind = kinds[(pages[number]["literals"], pages[number]["sequences"])]
        order.append({"stream": kind["stream"], "load": kind["load"], "decode": kind["decode"],
                      "drain": drain_beats(pages[number]), "symbols": symbols(pages[number])})

    # Step 1: input stream
    stream_total = sum(p["stream"] for p in order)
    print(f"\nStep 1: the input stream is busy {stream_total} cycles in all, "
          f"{100 * stream_total / cycles:.1f}% of the measured window")

    # Step 2: lane work under the best split, order and stream ignored
    work = [p["load"] + p["decode"] for p in order]
    least = None
    for rest in itertools.product(range(lane_count), repeat=len(order) - 1):
        busy = lane_work(order, (0,) + rest, lane_count)
        if least is None or max(busy) < max(least):
            least = busy
    print(f"Step 2: lane work is {sum(work)} cycles, {sum(work) / lane_count:.0f} a lane if it "
          f"divided evenly. Whole pages give at best lanes of {sorted(least, reverse=True)} "
          f"cycles, so one lane works at least {max(least)} cycles")

    # Step 3: start-up, one page at a time on the stream
    starts = [sum(p["stream"] for p in order[:n]) for n in range(lane_count)]
    print(f"Step 3: the lanes can begin their first loads no earlier than cycles {starts}")

    # Step 4: tail
    print("Step 4: after the last decode, that page and every later one leave at one beat a "
          "cycle at best")

    # Step 5: every assignment
    end, assignment, decode_end = best_schedule(order, lane_count)
    print(f"Step 5: best assignment in arrival order, lanes {list(assignment)}")
    for lane in range(lane_count):
        own = [n for n, a in enumerate(assignment) if a == lane]
        start = sum(order[n]["stream"] for n in range(own[0]))
        print(f"  lane {lane}: pages {own}, work {sum(work[n] for n in own)} cycles, first load "
              f"no earlier than cycle {start}, last decode ends at cycle "
              f"{max(decode_end[n] for n in own)}")
    last_decode = max(decode_end)
    print(f"  The last decode ends at cycle {last_decode}, and the pages that are still to leave "
          f"need {end - last_decode} more beats, so the last beat leaves at cycle {end} at the "
          f"earliest")
    split_end, _, _ = best_schedule(order, lane_count, split=least)
    print(f"  The split of step 2 in arrival order ends at cycle {split_end} at the earliest")

    # Step 6: bound
    bound = total_symbols * 1000 / end / lane_count
    print(f"Step 6: {total_symbols} x 1000 / {end} / {lane_count} = {bound:.1f} symbols per "
          f"1,000 cycles and lane")
    print(f"{args.key} {'OVER' if bound > 800 else 'UNDER'} 800: best schedule {bound:.1f}, "
          f"measured {measured:.1f}")

    # Beyond scheduling: the same pages with loads under decode, and the page
    # mix repeated without end
    overlap_end, _, _ = best_schedule(order, lane_count, overlap=True)
    overlap_bound = total_symbols * 1000 / overlap_end / lane_count
    print(f"\nWith loads under decode: last beat at cycle {overlap_end} at the earliest, "
          f"{total_symbols} x 1000 / {overlap_end} / {lane_count} = {overlap_bound:.1f}")
    steady = total_symbols * 1000 / sum(work) if work else 0.0
    print(f"Without start-up and tail: {total_symbols} x 1000 / {sum(work)} lane cycles = "
          f"{steady:.1f}")
    print(f"{args.key} PASS: bound computed, {bound:.1f} {'over' if bound > 800 else 'under'} 800")
    return 0


if __name__ == "__main__":
    sys.exit(main())
