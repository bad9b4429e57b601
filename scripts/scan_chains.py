#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py    Scan chains traced through a netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"((?:\\\S+\s|[^;\\])*);", re.S)
INSTANCE  = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN       = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^)]*?)\s*\)", re.S)
ASSIGN    = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", re.S)
PORT_BUS  = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*$", re.S)

# Cells passed through on a scan path: buffers and delay cells keep the
# value, inverters flip it.
PASS_CELLS   = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERT_CELLS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_CELLS   = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


def net_name(text):
    text = text.strip()
    return text if text else None


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.aliases = collections.defaultdict(list)
        self.outputs = set()
        self.inputs = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = text.count("endmodule")
        if modules != 1:
            raise ValueError(f"{path}: {modules} modules, a flat netlist has one")
        for match in STATEMENT.finditer(text):
            statement = match.group(1).strip()
            if statement.startswith("module"):
                statement = statement[statement.index(")") + 1:].strip()
            if not statement or statement.startswith(("wire", "endmodule")):
                continue
            port = PORT_BUS.match(statement)
            if port:
                kind, high, low, name = port.groups()
                bits = [name] if high is None else [
                    f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                target, source = net_name(assign.group(1)), net_name(assign.group(2))
                self.aliases[source].append(target)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name, body = instance.groups()
            pins = {}
            for pin, net in PIN.findall(body):
                pins[pin] = net_name(net)
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if net is not None:
                    self.loads[net].append((name, pin))

    def endpoints(self, net):
        """Scan inputs and scan output ports reached from a net through buffers and inverters."""
        found = {}
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, buffers = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and current in self.outputs:
                found[("port", current)] = (inversions, buffers)
            for target in self.aliases.get(current, []):
                pending.append((target, inversions, buffers))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if SCAN_CELLS.match(cell) and pin == "SI":
                    found[("flop", name)] = (inversions, buffers)
                elif pin == "A" and (PASS_CELLS.match(cell) or INVERT_CELLS.match(cell)):
                    output = self.pins[name].get("Y")
                    if output is not None:
                        step = 1 if INVERT_CELLS.match(cell) else 0
                        pending.append((output, inversions + step, buffers + 1))
        return [(kind, name) + value for (kind, name), value in found.items()]


def trace(netlist, scan_in, scan_out):
    """Flops of one chain, its inversions and the reason it stops, if it breaks."""
    flops = []
    inversions = 0
    buffers = 0
    net = scan_in
    while True:
        reached = netlist.endpoints(net)
        if len(reached) != 1:
            where = flops[-1] if flops else scan_in
            names = ", ".join(item[1] for item in reached) or "nothing"
            return flops, inversions, buffers, f"after {where} the chain reaches {names}"
        kind, name, path_inversions, path_buffers = reached[0]
        inversions += path_inversions
        buffers += path_buffers
        if kind == "port":
            if name != scan_out:
                return flops, inversions, buffers, f"the chain ends at {name}, not {scan_out}"
            return flops, inversions, buffers, None
        if name in flops:
            return flops, inversions, buffers, f"the chain loops at {name}"
        flops.append(name)
        # The scan flop's QN is the complement of SI
        inversions += 1
        net = netlist.pins[name].get("QN")
        if net is None:
            return flops, inversions, buffers, f"{name} has no QN net"


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan ports expected")
    parser.add_argument("--table", required=True, help="chain table for the shift bench")
    parser.add_argument("--report", required=True, help="chain report, one line a chain")
    parser.add_argument("--spare-prefix", default="", help="name prefix of spare flops, kept out of the chains")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    ports = sorted((p for p in netlist.inputs if p.startswith("scan_in[")),
                   key=lambda p: int(p[8:-1]))
    if len(ports) != args.chains:
        print(f"SCAN CHAINS FAIL: {len(ports)} scan_in ports, {args.chains} expected")
        return 1

    # Chains
    rows = []
    broken = []
    chained = set()
    for port in ports:
        index = int(port[8:-1])
        flops, inversions, buffers, fault = trace(netlist, port, f"scan_out[{index}]")
        chained.update(flops)
        rows.append((index, len(flops), inversions % 2, buffers, fault, flops))
        if fault:
            broken.append(f"chain {index}: {fault}")

    # Spare flops stand outside the chains until a change takes them into use.
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_CELLS.match(cell)]
    spares = [name for name in scan_flops if args.spare_prefix and name.startswith(args.spare_prefix)]
    spares_chained = [name for name in spares if name in chained]
    scan_flops = [name for name in scan_flops if name not in spares]
    unchained = [name for name in scan_flops if name not in chained]

    # Table for the bench: broken flag, inversion and length
    with open(args.table, "w") as table:
        table.write("// Written by scripts/scan_chains.py: broken, inverting, length of each chain\n")
        for index, length, inverting, buffers, fault, flops in rows:
            table.write(f"{int(fault is not None)}_{inverting:x}_{length:04x}\n")

    with open(args.report, "w") as report:
        report.write(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'buffers':>7}  first and last flop\n")
        for index, length, inverting, buffers, fault, flops in rows:
            ends = f"{flops[0]} {flops[-1]}" if flops else "-"
            report.write(f"{index:>5} {length:>6} {('yes' if inverting else 'no'):>9} {buffers:>7}  {ends}\n")
            if fault:
                report.write(f"{'':>5} broken: {fault}\n")
        for name in unchained:
            report.write(f"not in a chain: {name}\n")
        for name in spares:
            report.write(f"spare, outside the chains{' (but found in one)' if name in spares_chained else ''}: {name}\n")

    total = sum(row[1] for row in rows)
    longest = max(row[1] for row in rows)
    for line in broken:
        print(f"SCAN CHAINS broken {line}")
    for name in unchained[:10]:
        print(f"SCAN CHAINS not in a chain: {name}")
    for name in spares_chained[:10]:
        print(f"SCAN CHAINS spare flop in a chain: {name}")
    if broken or unchained or spares_chained:
        print(f"SCAN CHAINS FAIL: {len(broken)} of {len(rows)} chains broken, "
              f"{len(unchained)} of {len(scan_flops)} scan flops in no chain, "
              f"{len(spares_chained)} of {len(spares)} spare flops in a chain")
        return 1
    print(f"SCAN CHAINS PASS: {len(rows)} chains hold all {total} scan flops, longest {longest}; "
          f"{len(spares)} spare flops outside the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
