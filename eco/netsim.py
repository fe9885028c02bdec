#!/usr/bin/env python3
"""Random simulation of a routed netlist's combinational logic in the func
mode, to find the existing nets that carry a given function of registers
and ports.

Every register output, macro output, clock gate output and input port is
a free variable. scan_en and scan_mode are held at 0. Each net gets a
signature of WIDTH random patterns, and a target function written over
register and port values is matched against every signature and its
complement. A match is only a candidate: the metal ECO's own proof and the
sign-off command's equiv check decide.
"""

import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import read_netlist  # noqa: E402

SUFFIX = re.compile(r"\$[A-Za-z0-9_$]+$")
HELD_LOW = ("scan_en", "scan_mode")


def read_liberty(patterns):
    """Pin directions, output functions and whether the cell is sequential."""
    cells = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise SystemExit(f"netsim: no Liberty file matches {pattern}")
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                cell = None
                pin = None
                depth = 0
                cell_depth = None
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        cells.setdefault(cell, {"pins": {}, "functions": {}, "sequential": False})
                        cell_depth = depth
                    match = re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line)
                    if match and cell:
                        cells[cell]["sequential"] = True
                    match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                    if match and cell:
                        pin = match.group(2)
                    match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?\s*;", line)
                    if match and cell and pin:
                        cells[cell]["pins"][pin] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                    if match and cell and pin:
                        cells[cell]["functions"][pin] = match.group(1)
                    depth += line.count("{") - line.count("}")
                    if cell_depth is not None and depth <= cell_depth:
                        cell = None
                        pin = None
                        cell_depth = None
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression, "<liberty>", "eval")


class Netlist:
    def __init__(self, netlist_path, liberty_patterns, width=1024, seed=1, overrides=None):
        self.library = read_liberty(liberty_patterns)
        self.ports, self.cells, assigns = read_netlist(netlist_path)
        if assigns:
            raise SystemExit(f"netsim: {len(assigns)} assign statements in {netlist_path}")
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in self.library:
                raise SystemExit(f"netsim: no Liberty view of {master} ({name})")
            view = self.library[master]
            for pin, net in pins.items():
                direction = view["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise SystemExit(f"netsim: pin {pin} of {master} is not in Liberty")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.simulate(overrides or {})

    def fresh(self):
        return self.random.getrandbits(self.width)

    def simulate(self, overrides):
        """overrides maps a register's RTL name to a function of the random
        source that gives its value, for functions that random values rarely
        make true (an address decode, say)."""
        value = {"1'b0": 0, "1'b1": self.mask, "1'h0": 0, "1'h1": self.mask}
        for port, (direction, bus) in self.ports.items():
            if direction != "input":
                continue
            bits = [port]
            if bus:
                high, low = [int(x) for x in re.findall(r"\d+", bus)]
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                value[bit] = 0 if port in HELD_LOW else self.fresh()
        self.register_value = {}
        combinational = []
        for name, (master, pins) in self.cells.items():
            view = self.library[master]
            if view["sequential"] or not view["functions"]:
                for pin, net in pins.items():
                    if view["pins"].get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                        value[net] = self.fresh()
                if "QN" in pins:
                    self.register_value[SUFFIX.sub("", name)] = ("QN", pins["QN"])
                elif "Q" in pins and view["sequential"]:
                    self.register_value[SUFFIX.sub("", name)] = ("Q", pins["Q"])
            else:
                combinational.append(name)
        for register, make in overrides.items():
            if register not in self.register_value:
                raise SystemExit(f"netsim: no register {register} to override")
            pin, net = self.register_value[register]
            forced = make(self) & self.mask
            value[net] = forced ^ self.mask if pin == "QN" else forced
        # levelize by repeated passes over cells whose inputs are known
        pending = combinational
        compiled = {}
        while pending:
            waiting = []
            for name in pending:
                master, pins = self.cells[name]
                view = self.library[master]
                inputs = {pin: net for pin, net in pins.items() if view["pins"].get(pin) == "input"}
                if any(net not in value for net in inputs.values()):
                    waiting.append(name)
                    continue
                variables = {pin: value[net] for pin, net in inputs.items()}
                for pin, function in view["functions"].items():
                    if pin not in pins or view["pins"].get(pin) != "output":
                        continue
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = python_function(function)
                    value[pins[pin]] = eval(compiled[key], {}, {"v": variables}) & self.mask
            if len(waiting) == len(pending):
                raise SystemExit(f"netsim: {len(waiting)} cells in a loop or on undriven nets, e.g. {waiting[:3]}")
            pending = waiting
        self.value = value
        self.by_signature = {}
        for net, signature in value.items():
            self.by_signature.setdefault(signature, []).append(net)

    def reg(self, name):
        """Value of a register, by its RTL name."""
        if name not in self.register_value:
            raise KeyError(f"no register {name}")
        pin, net = self.register_value[name]
        signature = self.value[net]
        return signature ^ self.mask if pin == "QN" else signature

    def choices(self, names, values):
        """Overrides that give the registers named (low bit first) one of the
        values in each pattern, or a random value in a quarter of them."""
        picks = [self.random.choice(values) if self.random.random() < 0.75
                 else self.random.getrandbits(len(names)) for _ in range(self.width)]
        overrides = {}
        for bit, name in enumerate(names):
            signature = sum(1 << k for k, pick in enumerate(picks) if (pick >> bit) & 1)
            overrides[name] = lambda netlist, signature=signature: signature
        return overrides

    def port(self, name):
        return self.value[name]

    def find(self, signature):
        """Nets equal to the signature, and nets equal to its complement."""
        signature &= self.mask
        return (self.by_signature.get(signature, []), self.by_signature.get(signature ^ self.mask, []))
