#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py    Supply feed points of the bump model
# ----------------------------------------------------------------------------
"""Print the [power] sources of signoff/edec_bumps.toml from the M9 straps of a DEF.

Each rail's bumps stand on every second M9 strap of that rail, 50 um apart
along it, and the VSS rows lie 25 um off the VDD rows. A bump is a row of
points on the strap across its 16 um pad.
"""

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
POINTS_PER_PAD = 5
RAILS = ("VDD", "VSS")


def read_straps(def_path, layer):
    """Centre line of each vertical stripe on the layer, by net, in um."""
    units = None
    straps = {rail: [] for rail in RAILS}
    net = None
    in_special = False
    stripe = re.compile(
        r"(?:NEW|ROUTED)\s+" + layer + r"\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
    )
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = stripe.search(line)
            if match and net in straps:
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                if x0 != x1:
                    sys.exit(f"bump_sources: {layer} stripe of {net} at y {y0} is not vertical")
                straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    if units is None:
        sys.exit(f"bump_sources: no UNITS line in {def_path}")
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"bump_sources: no {layer} straps of {rail} in {def_path}")
        straps[rail].sort()
    return straps


def rows(low, high, centre, offset):
    """Bump rows 50 um apart through centre + offset whose pads fit the strap."""
    first = centre + offset
    while first - BUMP_PITCH >= low + PAD_WIDTH / 2:
        first -= BUMP_PITCH
    result = []
    y = first
    while y <= high - PAD_WIDTH / 2:
        if y >= low + PAD_WIDTH / 2:
            result.append(y)
        y += BUMP_PITCH
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.layer)
    low = min(s[1] for rail in RAILS for s in straps[rail])
    high = max(s[2] for rail in RAILS for s in straps[rail])
    centre = (low + high) / 2
    step = PAD_WIDTH / (POINTS_PER_PAD - 1)

    print(f"# Feed points written by flow/bump_sources.py from {args.def_path}")
    for rail, offset in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        points = []
        bumps = 0
        for x, strap_low, strap_high in straps[rail][::2]:
            for y in rows(strap_low, strap_high, centre, offset):
                bumps += 1
                for k in range(POINTS_PER_PAD):
                    points.append((x, y - PAD_WIDTH / 2 + k * step))
        print(f"# {rail}: {bumps} bumps, {len(points)} points")
        text = ",\n  ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{rail} = [\n  {text},\n]")


if __name__ == "__main__":
    main()
