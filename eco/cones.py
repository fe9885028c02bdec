#!/usr/bin/env python3
"""Fan-in cones of the changed registers of a resynthesized netlist, as Tcl
data for the functional ECO (eco/tone_eco.tcl).

The ECO rebuilds the next-state logic of every register whose name matches
one of the given patterns. This script reads the netlist that synthesis made
of the patched RTL and writes, for those registers, the cells of their cones
back to the first register, clock gate, macro, port or constant, and how
each input of a cone is reached in the routed database.
"""

import argparse
import glob
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def fail(message):
    print(f"eco_cone: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?\s*;", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def net_token(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in match.group(3).split(","):
            ports[net_token(name)] = (match.group(1), match.group(2))
    cells = {}
    statement = re.compile(
        r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in statement.finditer(body):
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = net_token(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            net = pin.group(2).strip()
            if net == "":
                continue
            if net.startswith("{"):
                parts = [part for part in re.split(r",\s*(?![^\[]*\])", net.strip("{} ")) if part]
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin.group(1)}[{bit}]"] = net_token(part)
                continue
            pins[pin.group(1)] = net_token(net)
        cells[name] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M)
    return ports, cells, assigns


def base_name(name):
    return SUFFIX.sub("", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="regular expressions on register names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    liberty_files = []
    for pattern in args.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        liberty_files += found
    directions = read_directions(liberty_files)
    ports, cells, assigns = read_netlist(args.netlist)
    if assigns:
        fail(f"{len(assigns)} assign statements in {args.netlist}; the cones need a netlist of cells only")

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            fail(f"cell {master} of {name} has no Liberty view")
        for pin, net in pins.items():
            direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                fail(f"pin {pin} of {master} ({name}) is not in Liberty")
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    patterns = [re.compile(pattern) for pattern in args.registers]
    changed = sorted(name for name, (master, _) in cells.items()
                     if FLOP.match(master) and any(pattern.match(base_name(name)) for pattern in patterns))
    if not changed:
        fail("no register matches the patterns")

    # cones, back to sequential cells, ports and constants
    cone = {}
    bounds = {}
    stack = [cells[name][1]["D"] for name in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'[bh][01]", net):
            bounds[net] = ("constant", net[-1], "")
            continue
        if net not in drivers:
            bare = re.sub(r"\[\d+\]$", "", net)
            if net in ports or bare in ports:
                bounds[net] = ("port", net, "")
                continue
            fail(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            bounds[net] = ("pin", name, pin)
            continue
        if name in cone:
            continue
        cone[name] = (master, pins)
        for input_pin, input_net in pins.items():
            if directions[master][re.sub(r"\[\d+\]$", "", input_pin)] == "input":
                stack.append(input_net)

    # clocks of the changed registers, for a new register's clock net
    by_clock = {}
    for name, (master, pins) in cells.items():
        if FLOP.match(master):
            by_clock.setdefault(pins.get("CLK", ""), []).append(name)

    def quote(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/cones.py from {args.netlist.split('/')[-1]}; do not edit.\n")
        out.write(f"# {len(changed)} registers, {len(cone)} cells in their cones, {len(bounds)} cone inputs\n")
        out.write("set eco_patterns {" + " ".join(quote(pattern) for pattern in args.registers) + "}\n")
        out.write("set eco_registers {\n")
        for name in changed:
            master, pins = cells[name]
            siblings = [other for other in by_clock.get(pins.get("CLK", ""), []) if other != name][:40]
            gate = drivers.get(pins.get("CLK", ""), ("", ""))[0]
            out.write(f"  {{{quote(name)} {quote(base_name(name))} {master} {quote(pins['D'])} "
                      f"{{{' '.join(quote(other) for other in siblings)}}} {quote(gate)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = cone[name]
            connections = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{quote(args.prefix + name)} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_bounds {\n")
        for net in sorted(bounds):
            kind, reference, pin = bounds[net]
            out.write(f"  {{{quote(net)} {kind} {quote(reference)} {quote(pin)}}}\n")
        out.write("}\n")
    print(f"eco_cone: {len(changed)} registers, {len(cone)} cells, {len(bounds)} cone inputs -> {args.out}")


if __name__ == "__main__":
    main()
