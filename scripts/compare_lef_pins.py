#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_lef_pins.py    Pins of revision B against revision A
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Coordinates are compared on a grid of 0.1 nm, finer than any LEF grid of
# the kit.
GRID = 10000

SUPPLY_USES = {"POWER", "GROUND"}


class Abstract:
    def __init__(self, path, macro=None):
        self.path = path
        self.name = None
        self.width = None
        self.height = None
        self.pins = {}
        self.uses = {}
        self.read(path, macro)

    def read(self, path, macro):
        inside = False
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO" and len(words) > 1:
                    inside = macro is None or words[1] == macro
                    if inside:
                        if self.name is not None:
                            raise ValueError(f"{path}: more than one macro, name one with --macro")
                        self.name = words[1]
                elif not inside:
                    continue
                elif keyword == "SIZE" and pin is None:
                    self.width = to_grid(words[1])
                    self.height = to_grid(words[3])
                elif keyword == "PIN" and pin is None:
                    pin = words[1]
                    self.pins[pin] = []
                    self.uses[pin] = "SIGNAL"
                elif keyword == "USE" and pin is not None:
                    self.uses[pin] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and pin is not None:
                    numbers = words[3:7] if words[1] == "MASK" else words[1:5]
                    x0, y0, x1, y1 = (to_grid(n) for n in numbers)
                    self.pins[pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif keyword == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == self.name:
                        inside = False
        if self.name is None:
            raise ValueError(f"{path}: no macro" + (f" {macro}" if macro else ""))
        if self.width is None:
            raise ValueError(f"{path}: macro {self.name} has no SIZE")

    def signal_pins(self):
        return {name: sorted(shapes) for name, shapes in self.pins.items() if self.uses[name] not in SUPPLY_USES}

    def supply_pins(self):
        return {name: sorted(shapes) for name, shapes in self.pins.items() if self.uses[name] in SUPPLY_USES}

    def edge(self, shapes):
        """Edge that every shape of a pin touches, else None."""
        edges = set()
        for _, x0, y0, x1, y1 in shapes:
            touched = [side for side, on in (("west", x0 == 0), ("east", x1 == self.width),
                                             ("south", y0 == 0), ("north", y1 == self.height)) if on]
            if len(touched) != 1:
                return None
            edges.add(touched[0])
        return edges.pop() if len(edges) == 1 else None


def to_grid(text):
    return round(float(text) * GRID)


def microns(value):
    return f"{value / GRID:.4f}".rstrip("0").rstrip(".")


def read_def_outline(path):
    units = None
    with open(path) as design:
        for line in design:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(v) for v in match.groups())
                return round((x1 - x0) * GRID / units), round((y1 - y0) * GRID / units)
    raise ValueError(f"{path}: no rectangular DIEAREA")


def compare(reference, revised, outline):
    faults = []
    notes = []

    # Outline
    if outline is not None and (revised.width, revised.height) != outline:
        faults.append(f"outline {microns(revised.width)} x {microns(revised.height)} um, "
                      f"the layout's die is {microns(outline[0])} x {microns(outline[1])} um")
    if revised.width != reference.width:
        faults.append(f"width {microns(revised.width)} um, revision A has {microns(reference.width)} um")
    strip = reference.height - revised.height
    if strip < 0:
        faults.append(f"height {microns(revised.height)} um exceeds revision A's {microns(reference.height)} um")
    notes.append(f"outline A {microns(reference.width)} x {microns(reference.height)} um, "
                 f"B {microns(revised.width)} x {microns(revised.height)} um, strip {microns(strip)} um")

    # Same signal pins
    pins_a = reference.signal_pins()
    pins_b = revised.signal_pins()
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"{name}: missing in revision B")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"{name}: not in revision A")

    counts = {"west": 0, "east": 0, "north": 0}
    for name in sorted(set(pins_a) & set(pins_b)):
        edge_a = reference.edge(pins_a[name])
        edge_b = revised.edge(pins_b[name])
        if edge_a is None or edge_a == "south":
            faults.append(f"{name}: on {edge_a or 'no single edge'} in revision A")
            continue
        if edge_b != edge_a:
            faults.append(f"{name}: {edge_a} edge in revision A, {edge_b or 'no single edge'} in revision B")
            continue
        counts[edge_a] += 1

        # West and east pins stay where they are, north pins move down with
        # the edge.
        shift = strip if edge_a == "north" else 0
        expected = sorted((layer, x0, y0 - shift, x1, y1 - shift) for layer, x0, y0, x1, y1 in pins_a[name])
        if pins_b[name] != expected:
            faults.append(f"{name}: {describe(pins_b[name])} in revision B, expected {describe(expected)}")
        if edge_a in ("west", "east") and max(y1 for _, _, _, _, y1 in pins_b[name]) > revised.height:
            faults.append(f"{name}: lies in the strip")

    # North order
    order_a = north_order(reference, pins_a)
    order_b = north_order(revised, pins_b)
    if order_a != order_b:
        first = next((i for i, (a, b) in enumerate(zip(order_a, order_b)) if a != b), min(len(order_a), len(order_b)))
        faults.append(f"north order differs from position {first}")

    notes.append(f"signal pins compared: {counts['west']} west, {counts['east']} east, {counts['north']} north")
    supplies_b = revised.supply_pins()
    notes.append("supply pins of B: " + (", ".join(
        f"{name} ({len(shapes)} shapes on {', '.join(sorted({s[0] for s in shapes}))})"
        for name, shapes in sorted(supplies_b.items())) or "none"))
    return faults, notes


def north_order(abstract, pins):
    north = [name for name, shapes in pins.items() if shapes and abstract.edge(shapes) == "north"]
    return sorted(north, key=lambda name: min(shape[1] for shape in pins[name]))


def describe(shapes):
    return "; ".join(f"{layer} ({microns(x0)}, {microns(y0)}) ({microns(x1)}, {microns(y1)})"
                     for layer, x0, y0, x1, y1 in shapes) or "no shape"


# Each bad input is revision A's LEF with one fault, and the comparison
# against the unchanged LEF must fail on it.
def self_test(reference_path, design_path, macro, folder):
    with open(reference_path) as stream:
        text = stream.read()
    reference = Abstract(reference_path, macro)
    pins = reference.signal_pins()
    west = next(name for name in sorted(pins) if reference.edge(pins[name]) == "west")
    north = next(name for name in sorted(pins) if reference.edge(pins[name]) == "north")

    faults = [(f"west pin {west} moved up", move_pin(text, west, 0, 0.288)),
              (f"north pin {north} moved east", move_pin(text, north, 0.288, 0)),
              ("outline narrowed", re.sub(r"(SIZE\s+)(\S+)", lambda m: m.group(1) + f"{float(m.group(2)) - 0.216:.3f}",
                                          text, count=1))]
    os.makedirs(folder, exist_ok=True)
    outline = read_def_outline(design_path) if design_path else None
    clean, _ = compare(reference, reference, outline)
    print(f"PINS self-test unchanged copy: {'passes' if not clean else 'fails: ' + clean[0]}")
    caught = 0
    for label, bad_text in faults:
        path = os.path.join(folder, re.sub(r"\W+", "_", label).strip("_") + ".lef")
        with open(path, "w") as stream:
            stream.write(bad_text)
        found, _ = compare(reference, Abstract(path, macro), outline)
        found = [fault for fault in found if fault not in clean]
        caught += bool(found)
        print(f"PINS self-test {label}: " + (f"caught, {found[0]}" if found else "missed"))
    if clean or caught != len(faults):
        print(f"PINS FAIL: self-test caught {caught} of {len(faults)} bad inputs")
        return 1
    print(f"PINS PASS: self-test caught {caught} of {len(faults)} bad inputs")
    return 0


def move_pin(text, name, dx, dy):
    """Text of a LEF with every RECT of one pin shifted by dx and dy um."""
    start = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$", text, re.M)
    end = re.search(rf"^\s*END\s+{re.escape(name)}\s*$", text[start.end():], re.M)
    block = text[start.end():start.end() + end.start()]

    def shifted(match):
        x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
        return f"{match.group(1)}{x0 + dx:.4f} {y0 + dy:.4f} {x1 + dx:.4f} {y1 + dy:.4f}"

    block = re.sub(r"(RECT\s+(?:MASK\s+\d+\s+)?)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shifted, block)
    return text[:start.end()] + block + text[start.end() + end.start():]


def main():
    parser = argparse.ArgumentParser(description="Pins of a revised LEF abstract against the reference one")
    parser.add_argument("--reference", required=True, help="LEF of revision A")
    parser.add_argument("--revised", help="LEF of revision B")
    parser.add_argument("--def", dest="design", help="final DEF of the revised layout, whose die the LEF must have")
    parser.add_argument("--macro", help="macro name, where a LEF holds several")
    parser.add_argument("--self-test", metavar="FOLDER", help="compare bad copies of the reference with it")
    args = parser.parse_args()

    try:
        if args.self_test:
            return self_test(args.reference, args.design, args.macro, args.self_test)
        if not args.revised:
            parser.error("--revised is needed without --self-test")
        reference = Abstract(args.reference, args.macro)
        revised = Abstract(args.revised, args.macro)
        outline = read_def_outline(args.design) if args.design else None
    except (OSError, ValueError, IndexError, StopIteration, AttributeError) as error:
        print(f"PINS FAIL: {type(error).__name__}: {error}")
        return 1

    faults, notes = compare(reference, revised, outline)
    if not reference.signal_pins():
        faults.append(f"{args.reference} has no signal pin")
    for note in notes:
        print(f"PINS {note}")
    for fault in faults[:40]:
        print(f"PINS {fault}")
    if len(faults) > 40:
        print(f"PINS ... and {len(faults) - 40} more")
    if faults:
        print(f"PINS FAIL: {len(faults)} faults, {args.revised} against {args.reference}")
        return 1
    print(f"PINS PASS: {args.revised} against {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
