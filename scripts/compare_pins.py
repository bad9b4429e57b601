#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_pins.py    Pins of revision B against revision A
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Supply pins are the grid's, drawn over the whole die
SUPPLY_USES = ("POWER", "GROUND")


class PinError(Exception):
    pass


# ============================================================================
# DEF
# ============================================================================
def read_pins(path):
    """Die box and signal pins (name: layer and absolute box) of a DEF."""
    die = None
    pins = {}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match:
        raise PinError(f"{path}: no DIEAREA with two corners")
    die = tuple(int(v) for v in match.groups())
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise PinError(f"{path}: no PINS section")
    entries = [e for e in re.split(r"^\s*-\s+", section.group(2), flags=re.M) if e.strip()]
    if len(entries) != int(section.group(1)):
        raise PinError(f"{path}: PINS says {section.group(1)}, {len(entries)} read")
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if use and use.group(1) in SUPPLY_USES:
            continue
        layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.findall(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if len(layers) != 1 or len(place) != 1:
            raise PinError(f"{path}: pin {name} has {len(layers)} shapes and {len(place)} places, one each expected")
        layer, x1, y1, x2, y2 = layers[0]
        px, py, orient = place[0]
        if orient != "N":
            raise PinError(f"{path}: pin {name} has orientation {orient}, only N is read")
        box = (int(px) + int(x1), int(py) + int(y1), int(px) + int(x2), int(py) + int(y2))
        pins[name] = {"layer": layer, "box": box}
    if not pins:
        raise PinError(f"{path}: no signal pins")
    return die, pins


def edge(die, box):
    """The die edge that a pin's box touches."""
    touching = []
    if box[0] == die[0]:
        touching.append("west")
    if box[2] == die[2]:
        touching.append("east")
    if box[1] == die[1]:
        touching.append("south")
    if box[3] == die[3]:
        touching.append("north")
    if len(touching) != 1:
        return "none" if not touching else "+".join(touching)
    return touching[0]


# ============================================================================
# Comparison
# ============================================================================
def compare(reference_path, revised_path):
    """List of failures, empty when revision B keeps revision A's pins."""
    failures = []
    die_a, pins_a = read_pins(reference_path)
    die_b, pins_b = read_pins(revised_path)
    if (die_a[0], die_a[2]) != (die_b[0], die_b[2]):
        failures.append(f"die x span {die_b[0]}..{die_b[2]}, revision A {die_a[0]}..{die_a[2]}")
    if die_a[1] != die_b[1]:
        failures.append(f"die bottom {die_b[1]}, revision A {die_a[1]}")
    strip = die_a[3] - die_b[3]
    if strip <= 0:
        failures.append(f"die top {die_b[3]} not below revision A's {die_a[3]}")
    if set(pins_a) != set(pins_b):
        only_a = sorted(set(pins_a) - set(pins_b))[:5]
        only_b = sorted(set(pins_b) - set(pins_a))[:5]
        failures.append(f"pin sets differ: only in A {only_a}, only in B {only_b}")

    counts = {"west": 0, "east": 0, "north": 0}
    north_a = []
    north_b = []
    for name in sorted(set(pins_a) & set(pins_b)):
        a = pins_a[name]
        b = pins_b[name]
        side_a = edge(die_a, a["box"])
        side_b = edge(die_b, b["box"])
        if side_a not in counts:
            failures.append(f"{name}: on edge {side_a} in revision A")
            continue
        if side_b != side_a:
            failures.append(f"{name}: on edge {side_b}, revision A {side_a}")
            continue
        if b["layer"] != a["layer"]:
            failures.append(f"{name}: layer {b['layer']}, revision A {a['layer']}")
        counts[side_a] += 1
        if side_a in ("west", "east"):
            if b["box"] != a["box"]:
                failures.append(f"{name}: {side_a} pin at {b['box']}, revision A {a['box']}")
        else:
            moved = (a["box"][0], a["box"][1] - strip, a["box"][2], a["box"][3] - strip)
            if b["box"] != moved:
                failures.append(f"{name}: north pin at {b['box']}, revision A moved down by {strip} gives {moved}")
            north_a.append((a["box"][0], name))
            north_b.append((b["box"][0], name))
    order_a = [name for _, name in sorted(north_a)]
    order_b = [name for _, name in sorted(north_b)]
    if order_a != order_b:
        first = next(i for i, (p, q) in enumerate(zip(order_a, order_b)) if p != q)
        failures.append(f"north order differs from position {first}: {order_b[first]} where revision A has {order_a[first]}")
    return failures, counts, strip, die_a, die_b


def report(reference_path, revised_path):
    failures, counts, strip, die_a, die_b = compare(reference_path, revised_path)
    print(f"Revision A die {die_a}, revision B die {die_b}, strip {strip} DEF units")
    print(f"Pins compared: {counts['west']} west, {counts['east']} east, {counts['north']} north")
    for failure in failures[:40]:
        print(f"  FAIL {failure}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")
    return failures


# ============================================================================
# Self-test
# ============================================================================
def edit_pin(text, name, change):
    """Text with one pin's FIXED place changed by change(x, y)."""
    pattern = re.compile(r"(^\s*-\s+" + re.escape(name) + r"\s.*?\+\s*(?:FIXED|PLACED)\s+\(\s*)(-?\d+)\s+(-?\d+)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise PinError(f"self-test: pin {name} not found")
    x, y = change(int(match.group(2)), int(match.group(3)))
    return text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]


def self_test(reference_path, revised_path, folder):
    os.makedirs(folder, exist_ok=True)
    if report(reference_path, revised_path):
        print("SELF-TEST FAIL: the unchanged layouts do not pass")
        return 1
    die_b, pins_b = read_pins(revised_path)
    west = sorted(n for n, p in pins_b.items() if edge(die_b, p["box"]) == "west")
    north = sorted((p["box"][0], n) for n, p in pins_b.items() if edge(die_b, p["box"]) == "north")
    with open(revised_path) as stream:
        text = stream.read()
    first, second = north[10][1], north[11][1]
    second_x = north[11][0] - north[10][0]
    cases = {
        "moved_west_pin": edit_pin(text, west[0], lambda x, y: (x, y + 144)),
        "swapped_north_pins": edit_pin(edit_pin(text, first, lambda x, y: (x + second_x, y)),
                                       second, lambda x, y: (x - second_x, y)),
    }
    status = 0
    for case, bad_text in cases.items():
        path = os.path.join(folder, f"{case}.def")
        with open(path, "w") as stream:
            stream.write(bad_text)
        print(f"Self-test {case}:")
        if report(reference_path, path):
            print(f"SELF-TEST {case}: caught")
        else:
            print(f"SELF-TEST FAIL {case}: not caught")
            status = 1
    print("SELF-TEST PASS" if status == 0 else "SELF-TEST FAIL")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="revision A's final DEF")
    parser.add_argument("--revised", required=True, help="revision B's final DEF")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.reference, args.revised, args.self_test)
        failures = report(args.reference, args.revised)
    except (OSError, PinError) as error:
        print(f"PINS FAIL: {error}")
        return 1
    print("PINS FAIL" if failures else "PINS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
