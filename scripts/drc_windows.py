#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py    Die windows that DRC runs of several seeds drew
# ----------------------------------------------------------------------------
"""Count the die windows that the DRC check of one or more sign-off runs
drew, each run alone and all together, and with --def the share of the
signal wire that lies in them.

The sign-off command cuts the die into a grid of windows and names their
count in its note on the drc check. The grid is taken as the factors of
that count whose windows are closest to square. Each run leaves one GDS
clip a window in OUT/drc/window*.gds, which keeps whole the shapes that
cross it on some layers (rails, straps) and may hold a stray cell of a
neighbouring window. Each layer's box in a clip adds the share of each grid
cell that it covers, and the cell with the largest sum is the window. A
window over an SRAM holds few layers, so the centres of the boxes alone
can point at the stray cell.

The draw favours windows that hold more signal wire, so the drawn windows
can hold a larger share of the design than their count. With --def the
routed DEF that the runs read is split over the same grid. Its wire length
is that of the ROUTED and NEW segments in NETS, clock nets included, and
each segment is shared among the cells it crosses. Vias, RECT patches and
point extensions count zero length, and SPECIALNETS is not read.
"""

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import sys

# Layer of the die outline, which every clip carries whole
OUTLINE_LAYER = 235

# Half a DEF unit, for comparing the DEF die with the clips' outline
DIE_TOLERANCE_UM = 0.0005

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def grid_of(run):
    """Die windows of a run: drawn and total, from its report."""
    with open(os.path.join(run, "report.json")) as stream:
        notes = json.load(stream)["checks"]["drc"]["notes"]
    for note in notes:
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise ValueError(f"{run}: no note on the windows of the drc check")


def grid_shape(width, height, total):
    pairs = [(c, total // c) for c in range(1, total + 1) if total % c == 0]
    return min(pairs, key=lambda p: abs(math.log((width / p[0]) / (height / p[1]))))


def window_cell(path, klayout_db, total):
    """Grid cell of a clip and the die outline that it carries."""
    layout = klayout_db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if layout.get_info(index).layer == OUTLINE_LAYER:
            die = box
        else:
            boxes.append(box)
    if die is None or not boxes:
        raise ValueError(f"{path}: no die outline or no shapes")
    columns, rows = grid_shape(die.width(), die.height(), total)
    width, height = die.width() / columns, die.height() / rows
    cover = collections.Counter()
    for box in boxes:
        first_column = max(0, int((box.left - die.left) / width))
        last_column = min(columns - 1, int((box.right - die.left) / width))
        first_row = max(0, int((box.bottom - die.bottom) / height))
        last_row = min(rows - 1, int((box.top - die.bottom) / height))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                left = die.left + column * width
                bottom = die.bottom + row * height
                overlap_x = min(box.right, left + width) - max(box.left, left)
                overlap_y = min(box.top, bottom + height) - max(box.bottom, bottom)
                if overlap_x > 0 and overlap_y > 0:
                    cover[(column, row)] += overlap_x * overlap_y / (width * height)
    return cover.most_common(1)[0][0], (die.left, die.bottom, die.right, die.top)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def design_inputs(run):
    """Digests of the DEF files that a run read, from its report."""
    with open(os.path.join(run, "report.json")) as stream:
        inputs = json.load(stream).get("inputs", {})
    return {digest for path, digest in inputs.items() if path.endswith(".def")}


# ============================================================================
# Signal wire of a routed DEF
# ============================================================================

def number(word, name):
    if not re.fullmatch(r"-?\d+", word):
        raise ValueError(f"net {name}: number expected, found '{word}'")
    return int(word)


class SignalWire:
    """Length of the NETS wiring of a DEF in each cell of the window grid."""

    def __init__(self, path, total, watch=None):
        self.path = path
        self.total = total
        self.watch = set(watch or ())
        self.watched = collections.defaultdict(float)
        self.found = set()
        self.current = None
        self.units = None
        self.die = None
        self.cells = collections.defaultdict(float)
        self.nets = 0
        self.routed = 0
        self.segments = 0
        self.vias = 0
        self.patches = 0
        self.line = 0
        try:
            self.read()
        except StopIteration:
            raise ValueError(f"{path}: file ends inside NETS, at line {self.line}") from None
        except ValueError as error:
            raise ValueError(f"{path} line {self.line}: {error}") from None
        if self.nets != self.declared:
            raise ValueError(f"{path}: NETS declares {self.declared} nets, {self.nets} were read")
        if self.segments == 0:
            raise ValueError(f"{path}: no routed segment in NETS")

    def words(self, stream):
        for self.line, text in enumerate(stream, self.line + 1):
            yield from text.split()

    def read(self):
        declared = None
        with open(self.path) as stream:
            for self.line, text in enumerate(stream, 1):
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or words[-1] != ";":
                        raise ValueError(f"UNITS not read: {text.strip()}")
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    self.set_die(words)
                elif words[0] == "NETS":
                    if len(words) != 3 or words[2] != ";":
                        raise ValueError(f"NETS not read: {text.strip()}")
                    declared = int(words[1])
                    break
            if declared is None:
                raise ValueError("no NETS section")
            if self.units is None or self.die is None:
                raise ValueError("no UNITS or DIEAREA before NETS")
            self.read_nets(self.words(stream))
        self.declared = declared

    def set_die(self, words):
        if words[-1] != ";":
            raise ValueError("DIEAREA not on one line")
        numbers = [int(word) for word in words[1:-1] if word not in "()"]
        if len(numbers) < 4 or len(numbers) % 2:
            raise ValueError(f"DIEAREA not read: {' '.join(words)}")
        xs, ys = numbers[0::2], numbers[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys))
        left, bottom, right, top = self.die
        self.columns, self.rows = grid_shape(right - left, top - bottom, self.total)
        self.width = (right - left) / self.columns
        self.height = (top - bottom) / self.rows

    def read_nets(self, words):
        word = next(words)
        while word != "END":
            if word != "-":
                raise ValueError(f"net expected, found '{word}'")
            name = next(words)
            self.current = name
            self.nets += 1
            if name in self.watch:
                self.found.add(name)

            # Connections
            word = next(words)
            while word == "(":
                word = next(words)
                while word != ")":
                    if word in ("(", ";", "+"):
                        raise ValueError(f"net {name}: connection not closed")
                    word = next(words)
                word = next(words)

            # Options
            while word == "+":
                option = next(words)
                if option in ("USE", "NONDEFAULTRULE"):
                    next(words)
                    word = next(words)
                elif option == "ROUTED":
                    self.routed += 1
                    word = self.read_wiring(words, name)
                else:
                    raise ValueError(f"net {name}: option {option} not read")
            if word != ";":
                raise ValueError(f"net {name}: '{word}' where '+' or ';' is expected")
            word = next(words)
        if next(words) != "NETS":
            raise ValueError("END NETS expected")

    def read_wiring(self, words, name):
        """Wire statements of one net up to the next option or its end."""
        while True:
            layer = next(words)
            if layer in ("(", ")", "*", "+", ";", "NEW", "RECT", "MASK", "VIRTUAL"):
                raise ValueError(f"net {name}: layer expected, found '{layer}'")
            word = next(words)
            if word == "TAPER":
                word = next(words)
            elif word == "TAPERRULE":
                next(words)
                word = next(words)
            if word == "STYLE":
                number(next(words), name)
                word = next(words)
            if word != "(":
                raise ValueError(f"net {name}: point expected after {layer}, found '{word}'")
            x, y, word = self.read_point(words, name, None, None)
            while word not in ("NEW", "+", ";"):
                if word == "MASK":
                    number(next(words), name)
                    word = next(words)
                if word == "(":
                    next_x, next_y, word = self.read_point(words, name, x, y)
                    self.add_segment(x, y, next_x, next_y)
                    x, y = next_x, next_y
                elif word == "RECT":
                    if next(words) != "(":
                        raise ValueError(f"net {name}: RECT not read")
                    for _ in range(4):
                        number(next(words), name)
                    if next(words) != ")":
                        raise ValueError(f"net {name}: RECT not closed")
                    self.patches += 1
                    word = next(words)
                elif word in ("VIRTUAL", ")", "*", "NEW", "MASK") or word[0].isdigit() or word[0] == "-":
                    raise ValueError(f"net {name}: '{word}' not read in a wire statement")
                else:
                    self.vias += 1
                    word = next(words)
                    if word in ORIENTS:
                        word = next(words)
            if word != "NEW":
                return word

    def read_point(self, words, name, last_x, last_y):
        """Point after its '(', with '*' taking the previous coordinate."""
        values = []
        for last in (last_x, last_y):
            word = next(words)
            if word == "*":
                if last is None:
                    raise ValueError(f"net {name}: '*' in the first point of a statement")
                values.append(last)
            else:
                values.append(number(word, name))
        word = next(words)
        if word != ")" and re.fullmatch(r"-?\d+", word):
            word = next(words)
        if word != ")":
            raise ValueError(f"net {name}: point not closed, found '{word}'")
        return values[0], values[1], next(words)

    def add_segment(self, x1, y1, x2, y2):
        length = math.hypot(x2 - x1, y2 - y1)
        if length == 0:
            return
        self.segments += 1
        left, bottom, right, top = self.die
        cuts = {0.0, 1.0}
        for start, end, origin, step in ((x1, x2, left, self.width), (y1, y2, bottom, self.height)):
            if start != end:
                low, high = sorted((start, end))
                for k in range(math.floor((low - origin) / step) + 1, math.ceil((high - origin) / step)):
                    cuts.add((origin + k * step - start) / (end - start))
        cuts = sorted(cuts)
        for first, last in zip(cuts, cuts[1:]):
            middle = (first + last) / 2
            x = x1 + middle * (x2 - x1)
            y = y1 + middle * (y2 - y1)
            if not (left <= x <= right and bottom <= y <= top):
                raise ValueError(f"segment ({x1} {y1}) ({x2} {y2}) leaves the die")
            column = min(self.columns - 1, int((x - left) / self.width))
            row = min(self.rows - 1, int((y - bottom) / self.height))
            self.cells[(column, row)] += (last - first) * length
            if self.current in self.watch:
                self.watched[(column, row)] += (last - first) * length

    def microns(self, cells=None):
        """Wire length in um, of the given grid cells or of the whole die."""
        keys = self.cells.keys() if cells is None else cells
        return sum(self.cells.get(key, 0.0) for key in keys) / self.units

    def die_microns(self):
        return tuple(value / self.units for value in self.die)


# ============================================================================
# Survey of runs
# ============================================================================

def survey(runs, design_path, klayout_db, watch=None, drawn_by=None):
    """Lines to print, and (drawn cells, total, wire) of the runs together.

    With watch, the wire of those nets is kept by grid cell as well, and
    drawn_by gets the runs that drew each cell."""
    lines = []
    grids = {run: grid_of(run) for run in runs}
    totals = {total for _, total in grids.values()}
    if len(totals) != 1:
        raise ValueError(f"the runs cut the die into different grids: {sorted(totals)} windows")
    total = totals.pop()

    wire = None
    if design_path:
        wire = SignalWire(design_path, total, watch)
        lines.append(f"{design_path}: {wire.nets} nets, {wire.routed} routed, {wire.segments} segments, "
                     f"{wire.vias} vias and {wire.patches} RECT patches read, split over "
                     f"{wire.columns} x {wire.rows} windows; vias, patches and extensions count zero "
                     f"length, clock nets are included, SPECIALNETS is not read")
        digest = sha256_of(design_path)
        for run in runs:
            if digest not in design_inputs(run):
                raise ValueError(f"{run}: {design_path} (sha256 {digest[:12]}) is no DEF that the run read")

    seen = set()
    for run in runs:
        drawn, _ = grids[run]
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if len(clips) != drawn:
            raise ValueError(f"{run}: {len(clips)} window clips, the report says {drawn}")
        cells = set()
        for clip in clips:
            cell, die = window_cell(clip, klayout_db, total)
            if wire and max(abs(a - b) for a, b in zip(die, wire.die_microns())) > DIE_TOLERANCE_UM:
                raise ValueError(f"{clip}: die {outline(die)}, the DEF's DIEAREA is {outline(wire.die_microns())}")
            cells.add(cell)
        if len(cells) != drawn:
            raise ValueError(f"{run}: {drawn} clips fall in {len(cells)} grid cells")
        line = f"{run}: {drawn} of {total} windows, {len(cells - seen)} not drawn by the runs before it"
        lines.append(line + (share(wire, cells) if wire else ""))
        seen |= cells
        if drawn_by is not None:
            for cell in cells:
                drawn_by.setdefault(cell, []).append(run)
    return lines, seen, total, wire


def watched_windows(wire, drawn_by):
    """Lines on the windows that hold the watched nets' wire, and the count
    of those that no run drew."""
    lines = []
    missing = sorted(wire.watch - wire.found)
    if missing:
        raise ValueError(f"{wire.path}: nets not in NETS: {' '.join(missing[:5])}")
    if not wire.watched:
        raise ValueError(f"{wire.path}: the nets {' '.join(sorted(wire.watch)[:5])} have no routed segment")
    undrawn = 0
    for cell in sorted(wire.watched):
        runs = drawn_by.get(cell, [])
        undrawn += not runs
        lines.append(f"window {cell[0]},{cell[1]}: {wire.watched[cell] / wire.units:.1f} um of the nets' wire, "
                     + (f"drawn by {', '.join(runs)}" if runs else "NOT DRAWN"))
    return lines, undrawn


def read_watch(path):
    """Nets of an ECO's edit record, from its line of rerouted nets."""
    with open(path) as stream:
        found = re.search(r"^rerouted nets: (.+)$", stream.read(), re.MULTILINE)
    if not found:
        raise ValueError(f"{path}: no line of rerouted nets")
    return set(found.group(1).split())


def outline(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*box)


def share(wire, cells):
    inside, whole = wire.microns(cells), wire.microns()
    return f"; signal wire {inside:.1f} of {whole:.1f} um in them ({100 * inside / whole:.2f} %)"


# ============================================================================
# Self-test
# ============================================================================

# A die of 40 x 20 um in eight windows is a grid of 4 x 2 cells of 10 um.
# Net a runs 20 um east at y = 5 um and 10 um north at x = 25 um, so cells
# (0,0), (1,0), (2,0) and (2,1) hold 5, 10, 10 and 5 um. Net b adds 5 um
# in cell (2,1), along the boundary with (2,0) that belongs to the row above.
# The power strap of SPECIALNETS crosses every cell and must not count.
SELF_TEST_DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 2000 + SHAPE STRIPE ( 0 12000 ) ( 40000 * ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y ) ( u2 A )
      ( PIN in ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 25000 * ) VIA23
      NEW M3 ( 25000 5000 0 ) ( * 15000 9 ) RECT ( -9 -9 9 9 ) VIA34 N
      NEW M1 ( 5000 5000 ) VIA12 ;
    - b ( u3 Y ) ( u4 A ) + USE CLOCK + NONDEFAULTRULE WIDE
      + ROUTED M4 TAPER ( 22000 10000 ) ( 27000 * ) ;
    - c ( u5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

SELF_TEST_RUNS = {"run_one": [(1, 0), (3, 1)], "run_two": [(2, 1)]}
SELF_TEST_WIRE_UM = {"run_one": 10.0, "run_two": 10.0, "together": 20.0, "whole": 35.0}


def write_run(folder, cells, design_digest, klayout_db):
    """A run folder of the probe die with one clip for each given cell."""
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    note = f"the deck ran on {len(cells)} of the die's 8 windows; --seed draws others"
    with open(os.path.join(folder, "report.json"), "w") as stream:
        json.dump({"checks": {"drc": {"notes": [note]}}, "inputs": {"layout/probe.def": design_digest}}, stream)
    for index, (column, row) in enumerate(cells):
        layout = klayout_db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("probe")
        top.shapes(layout.layer(OUTLINE_LAYER, 0)).insert(klayout_db.DBox(0, 0, 40, 20))
        left, bottom = 10 * column, 10 * row
        top.shapes(layout.layer(19, 0)).insert(klayout_db.DBox(left + 1, bottom + 1, left + 9, bottom + 9))
        layout.write(os.path.join(folder, "drc", f"window{index}.gds"))


def self_test(folder, klayout_db):
    os.makedirs(folder, exist_ok=True)
    good_path = os.path.join(folder, "probe.def")
    with open(good_path, "w") as stream:
        stream.write(SELF_TEST_DEF)
    digest = sha256_of(good_path)
    runs = []
    for name, cells in SELF_TEST_RUNS.items():
        runs.append(os.path.join(folder, name))
        write_run(runs[-1], cells, digest, klayout_db)

    # Hand figures
    failures = 0
    lines, seen, _, wire = survey(runs, good_path, klayout_db)
    for line in lines:
        print(f"WINDOWS self-test {line}")
    figures = {"whole": wire.microns(), "together": wire.microns(seen)}
    for run, cells in zip(runs, SELF_TEST_RUNS.values()):
        figures[os.path.basename(run)] = wire.microns(cells)
    for name, expected in SELF_TEST_WIRE_UM.items():
        agrees = abs(figures[name] - expected) < 1e-9
        failures += not agrees
        print(f"WINDOWS self-test wire {name}: {figures[name]:.3f} um, by hand {expected:.3f} um, "
              + ("agrees" if agrees else "differs"))

    # Windows of chosen nets: net b lies in a drawn window, net a also in
    # two that no run drew
    for nets, expected in (({"b"}, 0), ({"a"}, 2)):
        drawn_by = {}
        _, _, _, watched = survey(runs, good_path, klayout_db, nets, drawn_by)
        _, undrawn = watched_windows(watched, drawn_by)
        agrees = undrawn == expected
        failures += not agrees
        print(f"WINDOWS self-test nets {' '.join(sorted(nets))}: {undrawn} windows not drawn, by hand {expected}, "
              + ("agrees" if agrees else "differs"))

    # Bad inputs
    bad_inputs = [
        ("ROUTED point without y", "( 25000 * ) VIA23", "( 25000 ) VIA23"),
        ("ROUTED point not closed", "( 27000 * ) ;", "( 27000 * ;"),
        ("ROUTED without layer", "+ ROUTED M2 (", "+ ROUTED ("),
        ("file cut inside NETS", "    - c ( u5 Y ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n", ""),
        ("net count off", "NETS 3 ;", "NETS 4 ;"),
        ("wire off the die", "( * 15000 9 )", "( * 25000 9 )"),
        ("die other than the clips'", "( 40000 20000 )", "( 40000 30000 )"),
    ]
    caught = 0
    for label, old, new in bad_inputs:
        if old not in SELF_TEST_DEF:
            raise ValueError(f"self-test input '{label}' does not apply")
        path = os.path.join(folder, re.sub(r"\W+", "_", label).strip("_") + ".def")
        with open(path, "w") as stream:
            stream.write(SELF_TEST_DEF.replace(old, new, 1))
        bad_runs = []
        for name, cells in SELF_TEST_RUNS.items():
            bad_runs.append(os.path.join(folder, "with_" + os.path.basename(path)[:-4], name))
            write_run(bad_runs[-1], cells, sha256_of(path), klayout_db)
        try:
            survey(bad_runs, path, klayout_db)
            print(f"WINDOWS self-test {label}: missed")
        except ValueError as error:
            caught += 1
            print(f"WINDOWS self-test {label}: caught, {error}")

    # A DEF that the runs did not read
    other_path = os.path.join(folder, "unread.def")
    with open(other_path, "w") as stream:
        stream.write(SELF_TEST_DEF.replace("DESIGN probe", "DESIGN other"))
    try:
        survey(runs, other_path, klayout_db)
        print("WINDOWS self-test DEF not read by the runs: missed")
    except ValueError as error:
        caught += 1
        print(f"WINDOWS self-test DEF not read by the runs: caught, {error}")

    if failures or caught != len(bad_inputs) + 1:
        print(f"WINDOWS FAIL: self-test, {failures} figures off the hand figures, "
              f"caught {caught} of {len(bad_inputs) + 1} bad inputs")
        return 1
    print(f"WINDOWS PASS: self-test, figures agree, caught {caught} of {len(bad_inputs) + 1} bad inputs")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="*", help="output folders of sign-off runs with a drc check")
    parser.add_argument("--def", dest="design", metavar="FINAL.def", help="routed DEF that the runs read")
    parser.add_argument("--nets", metavar="EDIT_RECORD", help="an ECO's edit record: every window that holds "
                        "wire of its rerouted nets must be drawn")
    parser.add_argument("--self-test", metavar="FOLDER", help="check against a probe die written to FOLDER")
    args = parser.parse_args()
    if not args.runs and not args.self_test:
        parser.error("give the run folders or --self-test")
    if args.nets and not args.design:
        parser.error("--nets needs --def")
    try:
        import klayout.db as klayout_db
    except ImportError as error:
        print(f"WINDOWS FAIL: {error}")
        return 1
    try:
        if args.self_test:
            return self_test(args.self_test, klayout_db)
        drawn_by = {}
        watch = read_watch(args.nets) if args.nets else None
        lines, seen, total, wire = survey(args.runs, args.design, klayout_db, watch, drawn_by)
        undrawn = 0
        if watch:
            watched_lines, undrawn = watched_windows(wire, drawn_by)
            lines += watched_lines
    except (OSError, ValueError, KeyError) as error:
        print(f"WINDOWS FAIL: {error}")
        return 1
    for line in lines:
        print(line)
    if undrawn:
        print(f"WINDOWS FAIL: {undrawn} windows that hold the ECO's nets were not drawn")
        return 1
    print(f"WINDOWS PASS: {len(seen)} of {total} windows drawn over {len(args.runs)} runs"
          + (share(wire, seen) if wire else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
