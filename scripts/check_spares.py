#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_spares.py    Spare cell islands in the final layout
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import sys

PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(\d{2,})_([a-z0-9]+)_(\d+)$")
NOT_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)")
PAIR = re.compile(r"\( (\S+) (\S+) \)")
HEAD_END = re.compile(r"(?:^|\s)[+;](?:\s|$)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

Component = collections.namedtuple("Component", "name master status x y orient")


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
        text = stream.read().replace("\\\n", " ")
    for line in text.split("\n"):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*([:?]?)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) == "?" and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
    settings.update(OVERRIDES)
    return settings


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"flow setting {name} is missing")
    reference = re.fullmatch(r"\$\((\w+)\)", settings[name])
    return setting(settings, reference.group(1)) if reference else settings[name]


# ============================================================================
# LEF
# ============================================================================
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.area = 0.0
        self.size = (0.0, 0.0)
        self.pins = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    master.size = (float(words[1]), float(words[3]))
                    master.area = master.size[0] * master.size[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    master.pins[pin][words[0].lower()] = words[1]
                elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:2] == [master.name]:
                    master = None
    if not masters:
        raise CheckError("no LEF macro read")
    return masters


# ============================================================================
# DEF
# ============================================================================
def add_component(design, statement):
    match = re.match(r"- (\S+) (\S+)(.*);$", statement)
    if not match:
        raise CheckError(f"unread component: {statement[:80]}")
    name, master, rest = match.groups()
    if name in design["components"]:
        raise CheckError(f"component {name} appears twice")
    placed = PLACEMENT.search(rest)
    status, x, y, orient = placed.groups() if placed else ("UNPLACED", 0, 0, "N")
    design["components"][name] = Component(name, master, status, int(x), int(y), orient)


# Only the nets that touch a spare are kept, to hold the memory down.
def add_net(design, name, pins, rest):
    if not any(instance.startswith(PREFIX) for instance, _ in pins):
        return
    if name in design["nets"]:
        raise CheckError(f"net {name} appears twice")
    design["nets"][name] = pins
    use = re.search(r"\+ USE (\S+)", rest)
    design["net_use"][name] = use.group(1) if use else "SIGNAL"
    for pin in pins:
        if pin[0].startswith(PREFIX):
            if pin in design["pin_net"]:
                raise CheckError(f"pin {pin[0]} {pin[1]} on nets {design['pin_net'][pin]} and {name}")
            design["pin_net"][pin] = name


def read_def(path):
    design = {"dbu": None, "die": None, "components": {}, "nets": {}, "net_use": {}, "pin_net": {}}
    declared = {}
    counts = {"COMPONENTS": 0, "NETS": 0}
    section = None
    statement = ""
    in_head = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if words[:1] == ["UNITS"]:
                    design["dbu"] = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    design["die"] = [int(v) for v in re.findall(r"-?\d+", line)][:4]
                elif words[:1] == ["PROPERTYDEFINITIONS"]:
                    section = words[0]
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            stripped = line.strip()
            if stripped == "END " + section:
                section = None
            elif section == "COMPONENTS":
                statement = f"{statement} {stripped}" if statement else stripped
                if statement.endswith(";"):
                    add_component(design, statement)
                    counts["COMPONENTS"] += 1
                    statement = ""
            elif section == "NETS":
                # The pin list ends at the first + or ; and may span lines.
                if stripped.startswith("- "):
                    counts["NETS"] += 1
                    _, name, stripped = (stripped + " ").split(" ", 2)
                    pins = []
                    in_head = True
                if in_head:
                    end = HEAD_END.search(stripped)
                    pins.extend(PAIR.findall(stripped if end is None else stripped[:end.start()]))
                    if end:
                        in_head = False
                        add_net(design, name, pins, stripped[end.start():])

    if section is not None:
        raise CheckError(f"DEF ends inside {section}")
    if design["dbu"] is None or design["die"] is None:
        raise CheckError("DEF has no UNITS or no DIEAREA")
    for name, count in counts.items():
        if declared.get(name) != count:
            raise CheckError(f"DEF declares {declared.get(name)} {name}, {count} read")
    return design


def placed_box(component, master, dbu):
    width, height = round(master.size[0] * dbu), round(master.size[1] * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# ============================================================================
# Island plan
# ============================================================================
def kind_of(master_name):
    return re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", master_name).lower()


def island_of(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def inputs_of(master, clock_pin):
    return [pin for pin, d in master.pins.items()
            if d["direction"] == "INPUT" and d["use"] not in ("POWER", "GROUND") and pin != clock_pin]


def outputs_of(master):
    return [pin for pin, d in master.pins.items() if d["direction"] == "OUTPUT"]


def island_plan(settings, masters):
    tie = setting(settings, "SPARE_TIE_CELL")
    clock_pin = setting(settings, "SPARE_CLOCK_PIN")
    cells = []
    inputs = 0
    for entry in setting(settings, "SPARE_MIX").split():
        name, _, count = entry.partition(":")
        if name not in masters:
            raise CheckError(f"SPARE_MIX master {name} is in no LEF")
        inputs += int(count) * len(inputs_of(masters[name], clock_pin))
        cells += [(f"{kind_of(name)}_{index}", name) for index in range(int(count))]
    if tie not in masters:
        raise CheckError(f"SPARE_TIE_CELL {tie} is in no LEF")
    ties = math.ceil(inputs / int(setting(settings, "SPARE_TIE_LOADS")))
    cells = [(f"{kind_of(tie)}_{index}", tie) for index in range(ties)] + cells
    if len({kind for kind, _ in cells}) != len(cells):
        raise CheckError("two masters of SPARE_MIX share a name")
    return cells, inputs, ties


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


def listed(items):
    return ", " + "; ".join(sorted(items)[:5]) if items else ""


def check_present(report, design, masters, settings):
    cells, inputs, ties = island_plan(settings, masters)
    islands = int(setting(settings, "SPARE_ISLANDS"))
    planned = {f"{PREFIX}{island:02d}_{kind}": master for island in range(islands) for kind, master in cells}
    found = {name: c.master for name, c in design["components"].items() if name.startswith(PREFIX)}
    missing = set(planned) - set(found)
    extra = set(found) - set(planned)
    other = {name for name in set(planned) & set(found) if planned[name] != found[name]}
    unknown = {master for master in found.values() if master not in masters}
    found_islands = {island_of(name) for name in found} - {None}
    report.add("spares: every planned spare present", not (missing or extra or other or unknown),
               f"planned {islands} islands of {len(cells)} cells ({ties} tie cells for {inputs} inputs), "
               f"found {len(found)} spare cells in {len(found_islands)} islands, {len(missing)} missing, "
               f"{len(extra)} extra, {len(other)} of another master, {len(unknown)} unknown masters"
               + listed(missing | extra | other | unknown))


def check_placed(report, design, masters, spares):
    die = design["die"]
    unplaced = {name for name, c in spares.items() if c.status not in ("PLACED", "FIXED")}
    outside = set()
    for name, component in spares.items():
        box = placed_box(component, masters[component.master], design["dbu"]) if component.master in masters else None
        if name not in unplaced and (box is None or box[0] < die[0] or box[1] < die[1]
                                     or box[2] > die[2] or box[3] > die[3]):
            outside.add(name)
    report.add("spares: placed inside the die", not unplaced and not outside,
               f"{len(spares)} spare cells, {len(unplaced)} unplaced, {len(outside)} outside the die"
               + listed(unplaced | outside))


def check_inputs(report, design, masters, settings, spares, used):
    tie = setting(settings, "SPARE_TIE_CELL")
    tie_pin = setting(settings, "SPARE_TIE_PIN")
    clock_pin = setting(settings, "SPARE_CLOCK_PIN")
    clock_port = setting(settings, "SPARE_CLOCK_PORT")
    limit = int(setting(settings, "SPARE_TIE_LOADS"))
    components, nets, pin_net = design["components"], design["nets"], design["pin_net"]
    problems = [f"{instance} has no pin {pin}" for instance, pin in pin_net
                if instance in spares and pin not in getattr(masters.get(spares[instance].master), "pins", {})]

    # Tie nets and their loads
    tie_nets = {}
    for name, component in spares.items():
        if component.master == tie:
            net = pin_net.get((name, tie_pin))
            if net is None:
                problems.append(f"{name} drives no net")
            tie_nets[net] = name
    tie_nets.pop(None, None)
    for net, tie_name in tie_nets.items():
        loads = [(i, p) for i, p in nets[net] if (i, p) != (tie_name, tie_pin)]
        for instance, pin in loads:
            master = masters.get(spares[instance].master) if instance in spares else None
            if (master is None or master.name == tie or island_of(instance) != island_of(tie_name)
                    or pin not in inputs_of(master, clock_pin)):
                problems.append(f"tie net {net} holds {instance} {pin}")
        if len(loads) > limit:
            problems.append(f"tie net {net} holds {len(loads)} inputs, limit {limit}")

    # Inputs and clock pins of the logic cells
    tied = 0
    clock_nets = set()
    for name, component in spares.items():
        master = masters.get(component.master)
        if master is None or master.name == tie:
            continue
        for pin in inputs_of(master, clock_pin):
            net = pin_net.get((name, pin))
            if name in used:
                if net is None or net in tie_nets:
                    problems.append(f"{name} {pin} on {net or 'no net'}, though the ECO uses it")
            elif net not in tie_nets or island_of(tie_nets[net]) != island_of(name):
                problems.append(f"{name} {pin} on {net or 'no net'}, not a tie net of its island")
            else:
                tied += 1
        if clock_pin not in master.pins:
            continue
        net = pin_net.get((name, clock_pin))
        others = [(i, p) for i, p in nets.get(net, []) if not i.startswith(PREFIX)]
        sinks = [p for i, p in others if i in components
                 and masters.get(components[i].master, Master("")).pins.get(p, {}).get("use") == "CLOCK"]
        if net is None or net in tie_nets or not (design["net_use"][net] == "CLOCK" or sinks
                                                  or ("PIN", clock_port) in others):
            problems.append(f"{name} {clock_pin} on {net or 'no net'}, not a clock net")
        else:
            clock_nets.add(net)
    report.add("spares: inputs tied, clock pins on the clock tree", not problems,
               f"{tied} inputs on {len(tie_nets)} tie nets, flop clock pins on {len(clock_nets)} clock nets, "
               f"{len(problems)} faults" + listed(problems))


def check_outputs(report, design, masters, settings, spares, used):
    tie = setting(settings, "SPARE_TIE_CELL")
    driving = []
    open_outputs = []
    for name, component in spares.items():
        if component.master == tie or component.master not in masters:
            continue
        for pin in outputs_of(masters[component.master]):
            net = design["pin_net"].get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                if name not in used:
                    driving.append(f"{name} {pin} on {net}")
            elif name in used:
                open_outputs.append(f"{name} {pin}")
    report.add("spares: outputs open", not driving, f"{len(driving)} spare outputs on a net with other pins"
               + (f", besides the {len(used)} that the ECO uses" if used else "") + listed(driving))
    if used:
        unknown = used - set(spares)
        report.add("spares: used exactly as the ECO lists", not (open_outputs or unknown),
                   f"{len(used)} listed, {len(unknown)} not in the design, {len(open_outputs)} with an open output"
                   + listed(open_outputs + sorted(unknown)))


def read_used(paths):
    """Spare names, the second column of each ECO's edit record up to its first blank line."""
    names = set()
    for path in paths:
        with open(path) as stream:
            lines = stream.read().splitlines()
        if not lines or len(lines[0].split()) < 2 or lines[0].split()[1] != "spare":
            raise CheckError(f"{path}: no edit record header")
        listed = set()
        for line in lines[1:]:
            if not line.strip():
                break
            fields = line.split()
            if len(fields) < 2 or not fields[1].startswith(PREFIX):
                raise CheckError(f"{path}: line not understood: {line}")
            listed.add(fields[1])
        if not listed:
            raise CheckError(f"{path}: no spare listed")
        if listed & names:
            raise CheckError(f"{path}: spares listed by an earlier record: {' '.join(sorted(listed & names))}")
        names |= listed
    return names


def check_reach(report, design, masters, settings, spares):
    dbu = design["dbu"]
    reach = float(setting(settings, "SPARE_REACH"))

    # Island boxes from their placed cells
    boxes = {}
    for name, component in spares.items():
        island = island_of(name)
        if island is None or component.status not in ("PLACED", "FIXED") or component.master not in masters:
            continue
        box = placed_box(component, masters[component.master], dbu)
        low = boxes.setdefault(island, box)
        boxes[island] = (min(low[0], box[0]), min(low[1], box[1]), max(low[2], box[2]), max(low[3], box[3]))
    centers = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]

    # Nearest island of every placed logic cell
    unknown = {c.master for c in design["components"].values() if c.master not in masters}
    cells = []
    farthest = (0.0, None)
    far = 0
    for component in design["components"].values():
        master = masters.get(component.master)
        if (master is None or component.status not in ("PLACED", "FIXED") or not master.kind.startswith("CORE")
                or NOT_LOGIC.match(master.name) or component.name in spares):
            continue
        cells.append(master.area)
        if centers:
            box = placed_box(component, master, dbu)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distance = math.sqrt(min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centers)) / dbu
            if distance > farthest[0]:
                farthest = (distance, component.name)
            far += distance > reach
    report.add("spares: reach", bool(centers) and not far and not unknown,
               f"{len(cells)} placed logic cells, " + (f"farthest {farthest[0]:.2f} um from an island centre "
               f"({farthest[1]}), {far} beyond {reach} um" if centers else "no island placed")
               + f", {len(unknown)} masters in no LEF" + listed(unknown))
    return len(boxes), sum(cells), len(cells)


def print_summary(design, masters, settings, spares, islands, cell_area, cell_count):
    types = {}
    for component in spares.values():
        count, area = types.get(component.master, (0, 0.0))
        types[component.master] = (count + 1, area + getattr(masters.get(component.master), "area", 0.0))
    print(f"  {'master':24} {'count':>6} {'area (um2)':>11}")
    for name in sorted(types):
        print(f"  {name:24} {types[name][0]:6d} {types[name][1]:11.2f}")
    spare_count = sum(count for count, _ in types.values())
    spare_area = sum(area for _, area in types.values())
    total_count, total_area = cell_count + spare_count, cell_area + spare_area
    print(f"  {islands} islands, {spare_count} spare cells of {total_count} placed logic cells "
          f"({100 * spare_count / max(total_count, 1):.2f} %), {spare_area:.2f} of {total_area:.2f} um2 "
          f"({100 * spare_area / max(total_area, 1e-9):.2f} %)")

    # Core from the die less the margin, which the rows fill
    margin = float(setting(settings, "CORE_MARGIN"))
    die = [v / design["dbu"] for v in design["die"]]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    macro_area = sum(masters[c.master].area for c in design["components"].values()
                     if c.master in masters and masters[c.master].kind.startswith("BLOCK"))
    print(f"  utilization added by the spares: {100 * spare_area / (core_area - macro_area):.3f} % of "
          f"{core_area - macro_area:.1f} um2 (DIEAREA less CORE_MARGIN {margin} um, {core_area:.1f} um2, "
          f"less {macro_area:.1f} um2 of macros)")


# ============================================================================
# Run
# ============================================================================
def write_list(path, design, spares):
    dbu = design["dbu"]
    with open(path, "w") as stream:
        stream.write(f"{'name':28} {'master':24} {'x (um)':>10} {'y (um)':>10} {'orient':6} {'status':9} island\n")
        for name in sorted(spares):
            c = spares[name]
            stream.write(f"{name:28} {c.master:24} {c.x / dbu:10.3f} {c.y / dbu:10.3f} {c.orient:6} {c.status:9} "
                         f"{island_of(name) or '-'}\n")


def run(def_path, settings_path, lef_paths, list_path=None, used_paths=None):
    report = Report()
    try:
        used = read_used(used_paths) if used_paths else set()
        settings = read_settings(settings_path)
        masters = read_lef(lef_paths)
        design = read_def(def_path)
        spares = {name: c for name, c in design["components"].items() if name.startswith(PREFIX)}
        if list_path:
            write_list(list_path, design, spares)
        check_present(report, design, masters, settings)
        check_placed(report, design, masters, spares)
        check_inputs(report, design, masters, settings, spares, used)
        check_outputs(report, design, masters, settings, spares, used)
        islands, cell_area, cell_count = check_reach(report, design, masters, settings, spares)
        print_summary(design, masters, settings, spares, islands, cell_area, cell_count)
    except (CheckError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        report.add("check ran", False, f"{type(error).__name__}: {error}")
    return report


# Each bad input is the final design with one fault on the first spare
# logic cell; the check must fail it on the item named.
def self_test(def_path, settings_path, lef_paths, folder, used_paths=None):
    settings = read_settings(settings_path)
    masters = read_lef(lef_paths)
    tie = setting(settings, "SPARE_TIE_CELL")
    clock_pin = setting(settings, "SPARE_CLOCK_PIN")
    with open(def_path) as stream:
        text = stream.read()
    nets_at = text.find("\nNETS ")
    used = read_used(used_paths) if used_paths else set()
    spare = None
    for match in re.finditer(r"^ +- (spare_\S+) (\S+) .*\n", text, re.MULTILINE):
        master = masters.get(match.group(2))
        if (match.group(2) != tie and master and outputs_of(master) and inputs_of(master, clock_pin)
                and match.group(1) not in used):
            spare = match
            break
    if spare is None or nets_at < 0:
        print("FAIL self-test: the design has no NETS or no spare logic cell")
        return 1
    name, master = spare.group(1), masters[spare.group(2)]
    faults = []

    removed = text[:spare.start()] + text[spare.end():]
    count = re.search(r"^COMPONENTS (\d+) ;", removed, re.MULTILINE)
    removed = removed[:count.start(1)] + str(int(count.group(1)) - 1) + removed[count.end(1):]
    faults.append((f"{name} removed", "spares: every planned spare present",
                   re.sub(r" \( " + re.escape(name) + r" \S+ \)", "", removed)))

    output = f" ( {name} {outputs_of(master)[0]} )"
    cleared = text.replace(output, "")
    target = re.compile(r"^    - (?!spare_)\S+(?= \( )", re.MULTILINE).search(cleared, cleared.find("\nNETS "))
    if target:
        faults.append((f"{name} output on {target.group(0).split()[-1]}", "spares: outputs open",
                       cleared[:target.end()] + output + cleared[target.end():]))

    pins = "|".join(inputs_of(master, clock_pin))
    tied = re.compile(r" \( " + re.escape(name) + rf" ({pins}) \)").search(text, nets_at)
    if tied:
        faults.append((f"{name} {tied.group(1)} off its tie net", "spares: inputs tied, clock pins on the clock tree",
                       text[:tied.start()] + text[tied.end():]))
    if len(faults) != 3:
        print(f"FAIL self-test: no signal net or no tied input of {name} found")
        return 1

    # With an ECO, one of its spares is left with an open output
    for used_name in sorted(used):
        match = re.search(r"^ +- " + re.escape(used_name) + r" (\S+) ", text, re.MULTILINE)
        used_master = masters.get(match.group(1)) if match else None
        if used_master and outputs_of(used_master):
            faults.append((f"{used_name} output opened", "spares: used exactly as the ECO lists",
                           text.replace(f" ( {used_name} {outputs_of(used_master)[0]} )", "")))
            break
    if used and len(faults) != 4:
        print("FAIL self-test: no spare of the ECO found in the design")
        return 1

    # An item that already fails on the given design must read differently
    # on the bad copy, so that a fault of the design does not hide a miss.
    print(f"--- given design ({def_path})")
    given = {result[0]: result[2] for result in run(def_path, settings_path, lef_paths, None, used_paths).results}
    os.makedirs(folder, exist_ok=True)
    caught = 0
    for label, item, bad_text in faults:
        path = os.path.join(folder, re.sub(r"\W+", "_", label) + ".def")
        with open(path, "w") as stream:
            stream.write(bad_text)
        print(f"--- bad input: {label} ({path})")
        report = run(path, settings_path, lef_paths, None, used_paths)
        failed = {result[0]: result[2] for result in report.results if not result[1]}
        hit = item in failed and failed[item] != given.get(item)
        caught += hit
        print(f"{'PASS' if hit else 'FAIL'} self-test {label}: check fails on {report.failed()}")
    print(f"self-test: {caught} of {len(faults)} bad inputs caught")
    return 0 if caught == len(faults) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a flow setting given on the command line, over the file's")
    parser.add_argument("--list", metavar="FILE", help="spare cells with their places and islands")
    parser.add_argument("--used", metavar="FILE", action="append", default=[],
                        help="edit record of an ECO, whose spares are in use (one for each ECO)")
    parser.add_argument("--self-test", metavar="FOLDER")
    args = parser.parse_args()
    for item in args.set:
        name, equals, value = item.partition("=")
        if not equals or not re.fullmatch(r"[A-Z_0-9]+", name):
            parser.error(f"--set {item}: NAME=VALUE expected")
        OVERRIDES[name] = value
    if args.self_test:
        return self_test(args.def_path, args.config, args.lef, args.self_test, args.used)
    report = run(args.def_path, args.config, args.lef, args.list, args.used)
    failed = sum(1 for r in report.results if not r[1])
    print(f"SPARES {'FAIL' if failed else 'PASS'}: {len(report.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
