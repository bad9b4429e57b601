#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py    Worst paths of a sign-off run as a table
# ----------------------------------------------------------------------------
"""Print the worst setup paths at SS and hold paths at FF of each mode.

Reads the setup.rpt and hold.rpt that the sign-off command's timing check
leaves under OUT/timing/MODE/CORNER, and prints an RST table of the worst
paths with their start, end, slack and the stage with the largest delay.
"""

import argparse
import os
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){2,3}([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s*(\(.*\))?\s*$")


def read_paths(path):
    """Paths of a report: start, end, group, slack in ps, largest stage."""
    with open(path) as stream:
        text = stream.read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*([-\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            continue
        worst = None
        arrival = block.split("data arrival time")[0]
        for line in arrival.splitlines():
            match = STAGE.match(line)
            if match and "external delay" not in line:
                delay = float(match.group(1))
                if worst is None or delay > worst[0]:
                    worst = (delay, match.group(3), (match.group(4) or "").strip("()"))
        paths.append({
            "start": start.group(1), "end": end.group(1),
            "group": group.group(1) if group else "",
            "slack_ps": float(slack.group(1)) * 1000.0,
            "stage": f"{worst[1]} {worst[2]}, {worst[0] * 1000.0:.0f} ps" if worst else "none read",
        })
    if not paths:
        raise ValueError(f"{path}: no path with a slack")
    return sorted(paths, key=lambda p: p["slack_ps"])


def shorten(name, width=46):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the sign-off run's output folder")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--modes", default="func,shift")
    args = parser.parse_args()
    rows = []
    try:
        for mode in args.modes.split(","):
            for check, corner in (("setup", "SS"), ("hold", "FF")):
                report = os.path.join(args.out, "timing", mode, corner, f"{check}.rpt")
                for path in read_paths(report)[:args.count]:
                    rows.append((mode, check, corner, path))
    except (OSError, ValueError) as error:
        print(f"PATHS FAIL: {error}")
        return 1
    widths = (5, 5, 6, 46, 46, 7, 52)
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(f"{h:<{w}}" for h, w in zip(
        ("Mode", "Check", "Corner", "Start", "End", "Slack", "Largest stage"), widths)))
    print(rule)
    for mode, check, corner, path in rows:
        cells = (mode, check, corner, shorten(path["start"]), shorten(path["end"]),
                 f"{path['slack_ps']:.1f}", shorten(path["stage"], 52))
        print("  ".join(f"{c:<{w}}" for c, w in zip(cells, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
