#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

# ============================================================================
# Targets
# ============================================================================
UTILIZATION = 0.50
SPARE_PREFIX = "spare_"
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.2
ASPECT_TOLERANCE = 0.05
PIN_WINDOW = (20.0, 200.0)
STRIP_MIN = 15.0
CORRIDOR_TOLERANCE = 1.0
CHAIN_LENGTH = 640
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
LOWEST_SIGNAL_LAYERS = ("M1", "M2")
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
MIDDLE_REACH = 10.0

WEST_PORTS = re.compile(r"s_axis_")
EAST_PORTS = re.compile(r"m_(lit|seq)_")
MIDDLE_PORTS = re.compile(r"(core|ring)_(clk|rst_n)$")
INPUT_BUFFER = "fakeram_256x128"
BANK = "fakeram7_256x256"


class CheckError(Exception):
    pass


# ============================================================================
# Flow settings
# ============================================================================
# Settings given on make's command line, which win over the file's
OVERRIDES = {}


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    settings.update(OVERRIDES)
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"flow setting {name} is missing")
    value = settings[name]
    reference = re.fullmatch(r"\$\((\w+)\)", value)
    if reference:
        return setting(settings, reference.group(1))
    return value


# ============================================================================
# LEF
# ============================================================================
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.signal_rects = []


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin]["use"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT" and master.pins[pin]["use"] == "SIGNAL":
                    master.signal_rects.append((layer, [float(v) for v in words[1:5]]))
                elif words[0] == "END" and words[1:2] == [master.name]:
                    master = None
    if not masters:
        raise CheckError("no LEF macro read")
    return masters


# ============================================================================
# DEF
# ============================================================================
class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"rows": [], "tracks": {}, "components": {}, "pins": {}, "nets": {},
              "special_nets": {}}
    with open(path) as stream:
        text = stream.read().split("\n")
    index = 0
    sections = {}
    while index < len(text):
        line = text[index]
        words = line.split()
        if words[:1] == ["UNITS"]:
            design["dbu"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[:1] == ["ROW"]:
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[:1] == ["TRACKS"]:
            design["tracks"].setdefault(words[-2] if words[-1] == ";" else words[-1], []).append(
                (words[1], int(words[2]), int(words[4]), int(words[6])))
        elif words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            name = words[0]
            end = index + 1
            while not text[end].startswith(f"END {name}"):
                end += 1
            sections[name] = text[index + 1:end]
            index = end
        index += 1
    for required in ("dbu", "die"):
        if required not in design:
            raise CheckError(f"DEF has no {required}")
    for required in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if required not in sections:
            raise CheckError(f"DEF has no {required} section")

    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            unplaced = re.match(r"- (\S+) (\S+)", statement)
            if not unplaced:
                raise CheckError(f"unread component: {statement[:80]}")
            design["components"][unplaced.group(1)] = Component(
                unplaced.group(1), unplaced.group(2), "UNPLACED", 0, 0, "N")
            continue
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = Component(name, master, status, int(x), int(y), orient)

    for statement in statements(sections["PINS"]):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "net": net.group(1) if net else None,
            "shapes": [(s[0], [int(v) for v in s[1:]]) for s in shapes],
            "placed": (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None,
        }

    for statement in statements(sections["NETS"]):
        head = statement.split(" + ")[0]
        name = head.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        design["nets"][name] = {"connections": connections, "layers": layers}

    for statement in statements(sections["SPECIALNETS"]):
        head = statement.split(" + ")[0]
        name = head.split()[1]
        design["special_nets"][name] = {
            "connections": re.findall(r"\( (\S+) (\S+) \)", head),
            "layers": set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement)),
        }
    return design


# ============================================================================
# Geometry
# ============================================================================
def placed_box(component, master, dbu):
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# DEF orientations of a pin shape around its placement point
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_box(pin):
    x, y, orient = pin["placed"]
    turn = TURNS[orient]
    points = [turn(px, py) for _, r in pin["shapes"] for px, py in ((r[0], r[1]), (r[2], r[3]))]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_track(value, track):
    start, count, step = track
    return (value - start) % step == 0 and start <= value <= start + (count - 1) * step


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def failed(self):
        return sorted({name for name, passed, _ in self.results if not passed})


def lane_of(name):
    match = re.search(r"lane\D*?(\d+)", name, re.IGNORECASE)
    if not match:
        raise CheckError(f"no lane index in macro {name}")
    return int(match.group(1))


def check_settings(report, settings, target_utilization, target_aspect):
    low, high = float(setting(settings, "PIN_WINDOW_BOTTOM")), float(setting(settings, "PIN_WINDOW_TOP"))
    items = [
        ("utilization setting", abs(float(setting(settings, "FLOORPLAN_UTILIZATION")) - target_utilization) < 1e-9,
         f"FLOORPLAN_UTILIZATION {setting(settings, 'FLOORPLAN_UTILIZATION')}, target {target_utilization}"),
        ("top routing layer", setting(settings, "MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
         f"MAX_ROUTING_LAYER {setting(settings, 'MAX_ROUTING_LAYER')}, target {TOP_SIGNAL_LAYER}"),
        ("lowest routing layer", setting(settings, "MIN_ROUTING_LAYER") in LOWEST_SIGNAL_LAYERS,
         f"MIN_ROUTING_LAYER {setting(settings, 'MIN_ROUTING_LAYER')}"),
        ("pin window setting", PIN_WINDOW[0] <= low < high <= PIN_WINDOW[1],
         f"{low} to {high} um, target within {PIN_WINDOW[0]} to {PIN_WINDOW[1]} um"),
        ("pin layer setting", setting(settings, "PIN_LAYER_SIDES") in SIGNAL_LAYERS
         and setting(settings, "PIN_LAYER_NORTH") in SIGNAL_LAYERS,
         f"{setting(settings, 'PIN_LAYER_SIDES')} west and east, {setting(settings, 'PIN_LAYER_NORTH')} north"),
        ("strip setting", float(setting(settings, "EDGE_STRIP_MIN_WIDTH")) >= STRIP_MIN,
         f"EDGE_STRIP_MIN_WIDTH {setting(settings, 'EDGE_STRIP_MIN_WIDTH')} um"),
        ("chain length setting", int(setting(settings, "SCAN_CHAIN_LENGTH")) <= CHAIN_LENGTH,
         f"SCAN_CHAIN_LENGTH {setting(settings, 'SCAN_CHAIN_LENGTH')}, limit {CHAIN_LENGTH}"),
    ]
    if target_aspect:
        items.append(("aspect setting", abs(float(setting(settings, "FLOORPLAN_ASPECT")) - target_aspect) < 1e-9,
                      f"FLOORPLAN_ASPECT {setting(settings, 'FLOORPLAN_ASPECT')}, target {target_aspect}"))
    for name, passed, detail in items:
        report.add(f"settings: {name}", passed, detail)


def core_box(design, settings):
    dbu = design["dbu"]
    margin = round(float(setting(settings, "CORE_MARGIN")) * dbu)
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    rows = design["rows"]
    if not rows:
        raise CheckError("DEF has no rows")
    row_box = (min(r[0] for r in rows), min(r[1] for r in rows),
               max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows))
    return core, row_box


def check_outline(report, design, masters, settings, target_utilization, target_aspect, placed=None):
    dbu = design["dbu"]
    core, row_box = core_box(design, settings)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    report.add("outline: rows inside core", row_box[0] >= core[0] and row_box[1] >= core[1]
               and row_box[2] <= core[2] and row_box[3] < core[3],
               f"core {width:.3f} x {height:.3f} um")
    # The target is the placed design's, before the tree and repair add cells.
    cell_area = 0.0
    macro_area = 0.0
    for component in (placed or design)["components"].values():
        master = masters.get(component.master)
        if master is None:
            raise CheckError(f"no LEF for {component.master}")
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif master.kind == "CORE":
            cell_area += area
    utilization = (cell_area + macro_area) / (width * height)
    report.add("outline: utilization", abs(utilization - target_utilization) <= UTILIZATION_TOLERANCE,
               f"{utilization:.3f} ({cell_area:.1f} um2 cells, {macro_area:.1f} um2 macros, "
               f"{width * height:.1f} um2 core{', as placed' if placed else ''}), "
               f"target {target_utilization} +- {UTILIZATION_TOLERANCE}")
    if target_aspect:
        aspect = width / height
        report.add("outline: aspect", abs(aspect - target_aspect) <= ASPECT_TOLERANCE,
                   f"width over height {aspect:.3f}, target {target_aspect} +- {ASPECT_TOLERANCE}")
    unplaced = [c.name for c in design["components"].values() if c.status == "UNPLACED"]
    report.add("outline: every cell placed", not unplaced,
               f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    return core


def sram_roles(design, masters):
    roles = {}
    for component in design["components"].values():
        if not masters[component.master].kind.startswith("BLOCK"):
            continue
        lane = lane_of(component.name)
        if component.master == INPUT_BUFFER:
            role = "input buffer"
        elif component.master == BANK and "table" in component.name.lower():
            role = "table bank"
        elif component.master == BANK:
            role = "output buffer"
        else:
            raise CheckError(f"macro {component.name} of {component.master} is not in the plan")
        if (lane, role) in roles:
            raise CheckError(f"lane {lane} has two of {role}")
        roles[(lane, role)] = component
    return roles


def check_macros(report, design, masters, settings, core):
    dbu = design["dbu"]
    roles = sram_roles(design, masters)
    lanes = sorted({lane for lane, _ in roles})
    complete = all((lane, role) in roles for lane in lanes
                   for role in ("input buffer", "table bank", "output buffer"))
    report.add("macros: three per lane", complete and lanes == list(range(len(lanes))) and len(roles) == 3 * len(lanes),
               f"{len(roles)} SRAMs in {len(lanes)} lanes")
    if not complete:
        return roles

    wanted = {"input buffer": "FN", "table bank": "N", "output buffer": "N"}
    turned = [f"{c.name} {c.orient}" for (lane, role), c in roles.items() if c.orient != wanted[role]]
    report.add("macros: orientation", not turned,
               "input buffers MY, table banks and output buffers R0" if not turned else "; ".join(turned))

    boxes = {key: placed_box(c, masters[c.master], dbu) for key, c in roles.items()}
    off_edge = []
    for (lane, role), box in boxes.items():
        if role == "output buffer" and box[3] != core[3]:
            off_edge.append(f"lane {lane} {role} top at {box[3] / dbu:.3f} um")
        if role != "output buffer" and box[1] != core[1]:
            off_edge.append(f"lane {lane} {role} bottom at {box[1] / dbu:.3f} um")
    report.add("macros: rows flush with core edges", not off_edge,
               "south row on the south edge, north row on the north edge" if not off_edge else "; ".join(off_edge))

    misplaced = []
    corridor_setting = float(setting(settings, "LANE_CORRIDOR_WIDTH"))
    columns = []
    for lane in lanes:
        input_box = boxes[(lane, "input buffer")]
        table_box = boxes[(lane, "table bank")]
        output_box = boxes[(lane, "output buffer")]
        corridor = (table_box[0] - input_box[2]) / dbu
        columns.append(f"lane {lane} corridor {corridor:.3f} um")
        if not (corridor_setting <= corridor <= corridor_setting + CORRIDOR_TOLERANCE):
            misplaced.append(f"lane {lane} corridor {corridor:.3f} um")
        if output_box[0] != table_box[0]:
            misplaced.append(f"lane {lane} output buffer not over its table bank")
        if lane > 0 and input_box[0] < boxes[(lane - 1, "table bank")][2]:
            misplaced.append(f"lane {lane} not east of lane {lane - 1}")
    west = (boxes[(lanes[0], "input buffer")][0] - core[0]) / dbu
    east = (core[2] - boxes[(lanes[-1], "table bank")][2]) / dbu
    report.add("macros: lane columns west to east", not misplaced, "; ".join(columns) if not misplaced else "; ".join(misplaced))
    report.add("macros: edge strips", west >= STRIP_MIN and east >= STRIP_MIN,
               f"west {west:.3f} um, east {east:.3f} um, least {STRIP_MIN} um")

    tracks = [t for t in design["tracks"].get("M4", []) if t[0] == "Y"]
    if not tracks:
        raise CheckError("DEF has no M4 tracks in y")
    off_track = []
    for (lane, role), component in roles.items():
        master = masters[component.master]
        _, rect = next(r for r in master.signal_rects if r[0] == "M4")
        centre = component.y + round((rect[1] + rect[3]) / 2 * dbu)
        if not any(on_track(centre, (t[1], t[2], t[3])) for t in tracks):
            off_track.append(component.name)
    report.add("macros: pins on M4 tracks", not off_track,
               f"{len(roles) - len(off_track)} of {len(roles)} on track")
    return roles


def check_keepouts(report, design, masters, settings, roles):
    dbu = design["dbu"]
    keepout = round(float(setting(settings, "SRAM_PIN_KEEPOUT")) * dbu)
    zones = []
    for (lane, role), component in roles.items():
        box = placed_box(component, masters[component.master], dbu)
        if role == "input buffer":
            zones.append((box[2], box[1], box[2] + keepout, box[3]))
        else:
            zones.append((box[0] - keepout, box[1], box[0], box[3]))
    rows = []
    for x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + 1)
        if any(overlap(row, zone) for zone in zones):
            rows.append(f"row at ({x / dbu:.3f}, {y / dbu:.3f}) um")
    report.add("keep-outs: no rows in front of SRAM pins", not rows,
               f"{len(rows)} rows reach into the keep-outs" + (f", such as {rows[0]}" if rows else ""))
    intruders = []
    for component in design["components"].values():
        master = masters[component.master]
        if not master.kind.startswith("CORE"):
            continue
        box = placed_box(component, master, dbu)
        if any(overlap(box, zone) for zone in zones):
            intruders.append(component.name)
    report.add("keep-outs: SRAM pin edges clear", not intruders,
               f"{len(zones)} zones of {keepout / dbu} um, {len(intruders)} cells inside"
               + (f", such as {intruders[0]}" if intruders else ""))


def check_pins(report, design):
    dbu = design["dbu"]
    die = design["die"]
    low, high = PIN_WINDOW
    wrong_side = []
    outside_window = []
    wrong_layer = []
    south = []
    far_from_middle = []
    supply = []
    signals = 0
    for name, pin in design["pins"].items():
        if pin["placed"] is None or not pin["shapes"]:
            wrong_side.append(f"{name} unplaced")
            continue
        box = pin_box(pin)
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {SUPPLY_PIN_LAYER}:
                supply.append(name)
            continue
        signals += 1
        if box[1] <= die[1]:
            side = "south"
            south.append(name)
        elif box[0] <= die[0]:
            side = "west"
        elif box[2] >= die[2]:
            side = "east"
        elif box[3] >= die[3]:
            side = "north"
        else:
            side = "inside"
        wanted = "west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else "north"
        if side != wanted:
            wrong_side.append(f"{name} {side}")
        if side in ("west", "east") and (box[1] / dbu < low or box[3] / dbu > high):
            outside_window.append(name)
        if not layers <= set(SIGNAL_LAYERS):
            wrong_layer.append(name)
        if MIDDLE_PORTS.match(name) and abs((box[0] + box[2]) - (die[0] + die[2])) / 2 / dbu > MIDDLE_REACH:
            far_from_middle.append(name)
    report.add("pins: sides", not wrong_side,
               f"{signals} signal pins" + (", " + "; ".join(wrong_side[:5]) if wrong_side else ""))
    report.add("pins: none south", not south, f"{len(south)} on the south edge")
    report.add("pins: west and east within window", not outside_window,
               f"{len(outside_window)} outside {low} to {high} um" +
               (f", such as {outside_window[0]}" if outside_window else ""))
    report.add("pins: signal layers", not wrong_layer,
               f"{len(wrong_layer)} off {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    report.add("pins: clocks and resets in the middle of the north edge", not far_from_middle,
               f"{len(far_from_middle)} farther than {MIDDLE_REACH} um from the middle")
    report.add("pins: supply pins", not supply and any(p["use"] == "POWER" for p in design["pins"].values()),
               f"supply pins on {SUPPLY_PIN_LAYER}" if not supply else f"off {SUPPLY_PIN_LAYER}: {supply}")


def check_routing(report, design):
    order = {f"M{i}": i for i in range(1, 10)}
    top = order[TOP_SIGNAL_LAYER]
    above = [name for name, net in design["nets"].items() if any(order.get(l, 0) > top for l in net["layers"])]
    report.add("routing: signal wires up to the top layer", not above,
               f"{len(above)} signal nets above {TOP_SIGNAL_LAYER}")


# ============================================================================
# Scan chains
# ============================================================================
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for name, net in design["nets"].items():
            for component, pin in net["connections"]:
                if component == "PIN":
                    # A block input drives its net, and a block output loads it.
                    port = design["pins"][pin]["direction"]
                    direction = "OUTPUT" if port == "INPUT" else "INPUT"
                else:
                    self.net_of[(component, pin)] = name
                    master = masters[design["components"][component].master]
                    direction = master.pins[pin]["direction"]
                if direction == "OUTPUT":
                    self.driver[name] = (component, pin)
                else:
                    self.loads.setdefault(name, []).append((component, pin))

    def master(self, component):
        return self.masters[self.design["components"][component].master]

    def source(self, component, pin):
        # Walks back through buffers, inverters and clock gates to a port.
        seen = 0
        net = self.net_of.get((component, pin))
        while net is not None and seen < 64:
            seen += 1
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            pins = self.master(driver[0]).pins
            inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] in ("SIGNAL", "CLOCK")]
            if "CLK" in inputs:
                follow = "CLK"
            elif len(inputs) == 1:
                follow = inputs[0]
            else:
                return f"logic at {driver[0]}"
            net = self.net_of.get((driver[0], follow))
        return None

    def reached(self, net):
        # The loads of a net, also through the buffers, hold delay cells
        # (HB) and inverter pairs that repair put in. A load behind an odd
        # count of inverters is returned as inverted, so that it breaks a
        # chain.
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for component, pin in self.loads.get(current, []):
                if component == "PIN":
                    found.append((component, pin) if not inverted else ("INVERTED", pin))
                    continue
                pins = self.master(component).pins
                inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
                outputs = [p for p, d in pins.items() if d["direction"] == "OUTPUT"]
                name = self.master(component).name
                if len(inputs) == 1 and len(outputs) == 1 and name.startswith(("BUF", "INV", "HB")):
                    pending.append((self.net_of.get((component, outputs[0])),
                                    inverted ^ int(name.startswith("INV"))))
                else:
                    found.append((component, pin) if not inverted else ("INVERTED", pin))
        return found


def check_scan(report, design, masters):
    netlist = Netlist(design, masters)
    scan_flops = {c.name for c in design["components"].values() if "SI" in masters[c.master].pins}

    # Spare flip-flops stay out of the chains, with SI and SE held by their
    # island's tie cells.
    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
    scan_flops -= spares
    spare_sources = {str(netlist.source(f, pin)) for f in spares for pin in ("SI", "SE")}
    report.add("scan: spare flops outside the chains",
               all(source.startswith(f"logic at {SPARE_PREFIX}") for source in spare_sources),
               f"{len(spares)} spare flops, SI and SE driven from "
               f"{len(spare_sources)} sources" + "".join(
                   f", {source}" for source in sorted(spare_sources)
                   if not source.startswith(f"logic at {SPARE_PREFIX}"))[:300])
    plain_flops = [c.name for c in design["components"].values()
                   if "CLK" in masters[c.master].pins and "SI" not in masters[c.master].pins
                   and "D" in masters[c.master].pins and "RESETN" not in masters[c.master].pins
                   and "SETN" not in masters[c.master].pins]
    report.add("scan: every flop without asynchronous reset swapped", not plain_flops and scan_flops,
               f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops left"
               + (f", such as {plain_flops[0]}" if plain_flops else ""))

    ports = sorted((p for p in design["pins"] if p.startswith("scan_in")),
                   key=lambda p: int(re.search(r"(\d+)\]$", p).group(1)))
    domain_of = {name: netlist.source(name, "CLK") for name in scan_flops}
    chains = []
    problems = []
    visited = set()
    for port in ports:
        bit = re.search(r"\[(\d+)\]$", port).group(1)
        end = f"scan_out[{bit}]"
        net = design["pins"][port]["net"]
        flops = []
        while True:
            connections = netlist.reached(net)
            if ("PIN", end) in connections:
                break
            following = [c for c, p in connections if p == "SI" and c in scan_flops]
            if len(following) != 1 or following[0] in visited or len(flops) > len(scan_flops):
                problems.append(f"{port} breaks after {len(flops)} flops")
                break
            flop = following[0]
            visited.add(flop)
            flops.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        domains = {domain_of[f] for f in flops}
        chains.append((port, flops, domains))
        if len(flops) > CHAIN_LENGTH:
            problems.append(f"{port} holds {len(flops)} flops")
        if len(domains) > 1:
            problems.append(f"{port} mixes {sorted(str(d) for d in domains)}")
        if flops:
            last = flops[-1]
            driver = netlist.driver.get(netlist.net_of.get((last, "D")))
            if driver and driver[0] in scan_flops and domain_of[driver[0]] != domain_of[last]:
                problems.append(f"{port} ends on the first stage of a synchroniser, {last}")

    left_out = scan_flops - visited
    unclocked = sorted(f for f, d in domain_of.items() if d is None or d.startswith("logic"))
    counts = {}
    for flop, domain in domain_of.items():
        counts[domain] = counts.get(domain, 0) + 1
    per_domain = {}
    for _, flops, domains in chains:
        for domain in domains:
            per_domain[domain] = per_domain.get(domain, 0) + 1
    short = [d for d, n in counts.items() if per_domain.get(d, 0) < math.ceil(n / CHAIN_LENGTH)]
    report.add("scan: chains stitched end to end", not problems and not left_out,
               f"{len(chains)} chains, {len(left_out)} scan flops in none"
               + (", " + "; ".join(problems[:5]) if problems else ""))
    report.add("scan: one clock a chain, at most 640 flops",
               not unclocked and all(len(f) <= CHAIN_LENGTH and len(d) == 1 for _, f, d in chains),
               ", ".join(f"{d} {counts[d]} flops in {per_domain.get(d, 0)} chains" for d in sorted(counts, key=str))
               + (f"; no clock found for {unclocked[0]}" if unclocked else ""))
    report.add("scan: chain count per domain", not short and len(chains) == sum(per_domain.values()),
               f"{len(chains)} chains, domains short of chains: {short}")
    enables = {netlist.source(f, "SE") for f in scan_flops}
    report.add("scan: enable from scan_en", enables == {"scan_en"}, f"scan enables driven from {sorted(map(str, enables))}")


# ============================================================================
# Run
# ============================================================================
def run(def_path, settings_path, lef_paths, target_utilization, target_aspect, placed_path=None):
    report = Report()
    try:
        settings = read_settings(settings_path)
        masters = read_lef(lef_paths)
        design = read_def(def_path)
        placed = read_def(placed_path) if placed_path else None
        check_settings(report, settings, target_utilization, target_aspect)
        core = check_outline(report, design, masters, settings, target_utilization, target_aspect, placed)
        roles = check_macros(report, design, masters, settings, core)
        check_keepouts(report, design, masters, settings, roles)
        check_pins(report, design)
        check_routing(report, design)
        check_scan(report, design, masters)
    except (CheckError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")
    return report


# Each bad input is the placed design with one fault; the check must fail it
# on the item named.
def self_test(def_path, settings_path, lef_paths, folder, target_utilization, target_aspect):
    with open(def_path) as stream:
        text = stream.read()
    faults = []

    table = re.search(r"^( +- \S*table\S* fakeram7_256x256 .*?\) )N ;$", text, re.MULTILINE)
    if table:
        faults.append(("macro turned", "macros: orientation",
                       text[:table.start()] + table.group(1) + "S ;" + text[table.end():]))
    pin = re.search(r"(- s_axis_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+ ;)", text, re.DOTALL)
    if pin:
        faults.append(("pin on the south edge", "pins: none south",
                       text[:pin.start()] + pin.group(1) + "100000 0" + pin.group(4) + text[pin.end():]))
    end = text.find("( PIN scan_out[0] )")
    if end >= 0:
        faults.append(("scan chain cut", "scan: chains stitched end to end",
                       text[:end] + text[end + len("( PIN scan_out[0] )"):]))
    # The buffer in front of scan_out[0] turned into an inverter leaves the
    # chain with an odd count of inverters.
    driver = re.search(r"\( PIN scan_out\[0\] \).*?\( (\S+) Y \)", text)
    if driver:
        component = re.search(r"^( +- " + re.escape(driver.group(1)) + r" )BUF\w*?_ASAP7_75t_(\w+)( )",
                              text, re.MULTILINE)
        if component:
            faults.append(("scan chain inverted", "scan: chains stitched end to end",
                           text[:component.start()] + component.group(1) + "INVx2_ASAP7_75t_"
                           + component.group(2) + component.group(3) + text[component.end():]))
    # A spare flip-flop whose scan enable is taken from scan_en
    spare_pin = " ( spare_00_sdfh_0 SE )"
    scan_enable = re.compile(r"^    - scan_en \(", re.MULTILINE)
    if spare_pin in text and scan_enable.search(text):
        moved = text.replace(spare_pin, "", 1)
        enable = scan_enable.search(moved)
        faults.append(("spare flop on scan_en", "scan: spare flops outside the chains",
                       moved[:enable.end() - 1] + spare_pin.strip() + " " + moved[enable.end() - 1:]))
    if len(faults) != 5:
        print("FAIL self-test: the placed design lacks a table bank, s_axis_tdata[0], scan_out[0], "
              "a buffer in front of scan_out[0] or a spare flop and scan_en")
        return 1

    os.makedirs(folder, exist_ok=True)
    caught = 0
    for label, item, bad_text in faults:
        path = os.path.join(folder, re.sub(r"\W+", "_", label) + ".def")
        with open(path, "w") as stream:
            stream.write(bad_text)
        print(f"--- bad input: {label} ({path})")
        report = run(path, settings_path, lef_paths, target_utilization, target_aspect)
        hit = item in report.failed()
        caught += hit
        print(f"{'PASS' if hit else 'FAIL'} self-test {label}: check fails on {report.failed()}")
    print(f"self-test: {caught} of {len(faults)} bad inputs caught")
    return 0 if caught == len(faults) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--aspect", type=float, default=ASPECT, help="0 leaves the aspect unchecked")
    parser.add_argument("--placed", metavar="DEF", help="placed design whose utilization is judged, "
                        "where --def is a later stage")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a flow setting given on the command line, over the file's")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()
    for item in args.set:
        name, equals, value = item.partition("=")
        if not equals or not re.fullmatch(r"[A-Z_0-9]+", name):
            parser.error(f"--set {item}: NAME=VALUE expected")
        OVERRIDES[name] = value
    if args.self_test:
        return self_test(args.def_path, args.config, args.lef, args.self_test, args.utilization, args.aspect)
    report = run(args.def_path, args.config, args.lef, args.utilization, args.aspect, args.placed)
    failed = report.failed()
    print(f"{len(report.results) - sum(1 for r in report.results if not r[1])} passed, "
          f"{sum(1 for r in report.results if not r[1])} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
