#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_masks.py    Nets and masks that an ECO changed
# ----------------------------------------------------------------------------
"""Compare the routing of a base DEF and its ECO DEF, net by net.

Prints the nets whose connections or wires differ, the new and removed nets,
whether components, pins and supply nets are equal, and the layers (metal
and cut masks) on which any wire or via was added or removed.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_sections(path):
    sections = collections.defaultdict(list)
    current = None
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 1)[0] if line.strip() else ""
            if current is None and head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
                current = head
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                continue
            if current is not None:
                sections[current].append(line.strip())
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    return sections


def statements(lines):
    """Statements of a section, each from its '- ' to its ';'."""
    result = {}
    name, parts = None, []
    for line in lines:
        if line.startswith("- "):
            name, parts = line.split()[1], []
        parts.append(line)
        if line.endswith(";") and name is not None:
            result[name] = " ".join(parts)
            name = None
    return result


def via_layers(def_vias, lef_paths):
    layers = {}
    for text in statements(def_vias).values():
        name = text.split()[1]
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        layers[name] = set(found.groups()) if found else set(re.findall(r"\+ RECT (\S+)", text))
    for path in lef_paths:
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    via = words[1]
                    layers.setdefault(via, set())
                elif words[:1] == ["END"] and via is not None and words[1:2] == [via]:
                    via = None
                elif via is not None and words[:1] == ["LAYER"]:
                    layers[via].add(words[1].rstrip(";"))
    return layers


def shapes(text, vias):
    """Wire segments, vias and rectangles of one net, each with its layers."""
    result = collections.Counter()
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
    if len(routing) < 2:
        return result
    for statement in re.split(r"\bNEW\b", routing[1]):
        statement = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", statement)[0].rstrip(" ;")
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        rest = statement[len(layer):]
        points = []
        for match in POINT.finditer(rest):
            x, y = match.groups()
            x = points[-1][0] if x == "*" else x
            y = points[-1][1] if y == "*" else y
            points.append((x, y))
        rect = re.search(r"RECT\s*\(([^)]*)\)\s*\(([^)]*)\)", rest)
        if rect:
            result[(frozenset([layer]), "rect", points[0] if points else None, rect.group(0))] += 1
            continue
        for first, second in zip(points, points[1:]):
            result[(frozenset([layer]), "wire", first, second)] += 1
        tail = POINT.sub(" ", rest).split()
        names = [word for word in tail if word in vias]
        for name in names:
            result[(frozenset(vias[name]), "via", points[-1] if points else None, name)] += 1
        if len(points) == 1 and not names and not rect:
            result[(frozenset([layer]), "point", points[0], "")] += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with via definitions")
    parser.add_argument("--edits", help="the ECO's edit record, whose rerouted nets are compared")
    args = parser.parse_args()
    try:
        base, eco = read_sections(args.base), read_sections(args.eco)
        vias = via_layers(base["VIAS"] + eco["VIAS"], args.lef)
        for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
            print(f"{section.lower():12} {'equal' if base[section] == eco[section] else 'DIFFER'}")
        base_nets, eco_nets = statements(base["NETS"]), statements(eco["NETS"])
        added = sorted(set(eco_nets) - set(base_nets))
        removed = sorted(set(base_nets) - set(eco_nets))
        changed = sorted(name for name in set(base_nets) & set(eco_nets) if base_nets[name] != eco_nets[name])
        print(f"nets         {len(base_nets)} in the base, {len(changed)} changed, {len(added)} added, "
              f"{len(removed)} removed")
        masks = collections.Counter()
        for name in changed + added + removed:
            before = shapes(base_nets.get(name, ""), vias)
            after = shapes(eco_nets.get(name, ""), vias)
            difference = (after - before) + (before - after)
            layers = sorted({layer for key in difference for layer in key[0]})
            for key, count in difference.items():
                for layer in key[0]:
                    masks[layer] += count
            state = "added" if name in added else "removed" if name in removed else "changed"
            print(f"  {state:8} {name:32} layers {' '.join(layers) or '-'}")
        unknown = sorted({word for text in eco_nets.values() for word in re.findall(r"\) (\w+) ", text)
                          if word not in vias and word not in ("NEW", "RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL")})
        if unknown:
            raise ValueError(f"vias without a definition: {' '.join(unknown[:5])}")
        print(f"masks        {len(masks)} touched: " + " ".join(f"{layer} ({masks[layer]} shapes)"
                                                        for layer in sorted(masks)))
        if args.edits:
            with open(args.edits) as stream:
                listed = re.search(r"^rerouted nets: (.*)$", stream.read(), re.MULTILINE)
            if not listed:
                raise ValueError(f"{args.edits}: no line of rerouted nets")
            outside = sorted(set(changed + added + removed) - set(listed.group(1).split()))
            print(f"edit record  {len(listed.group(1).split())} nets listed, {len(outside)} changed outside it"
                  + (": " + " ".join(outside[:10]) if outside else ""))
    except (OSError, ValueError) as error:
        print(f"eco_masks: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
