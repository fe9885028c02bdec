#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

# A gate may stay on this list only while the internal reset can close its
# enable, and only where a split of that enable leaves nothing behind.
ALLOWED = {}
for index in range(9):
    ALLOWED["u_apb.g_shadow_gate[{}].u_cg_shadow".format(index)] = (
        "the enable's one other capture point is the written flags, which prst clears at the next "
        "pclk edge because the reset is held for at least two more edges, and a shadow write that "
        "presetn cuts off is not accepted, since ALL_WRITTEN clears and ARM needs every shadow "
        "register written again")
for index in range(3):
    ALLOWED["u_apb.g_staging_gate[{}].u_cg_staging".format(index)] = (
        "the enable has no other capture point, so the staging write is made whole or not at all, "
        "and a write that presetn cuts off ends without completing, so the MAC writes it again "
        "before GO")

RESET_SYNCS = ("u_rst_clk", "u_rst_pclk")
SAT_SECONDS = 120

STUBS = """
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
  input [63:0] wd_in, input clk, input ce_in); endmodule
(* blackbox *) module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in,
  input [31:0] wd_in, input clk, input ce_in); endmodule
"""

# gate kinds: verilog expression and ternary value
KINDS = {
    "$_BUF_": ("{A}", lambda a: a),
    "$_NOT_": ("~{A}", lambda a: None if a is None else 1 - a),
    "$_AND_": ("{A} & {B}", lambda a, b: 0 if 0 in (a, b) else None if None in (a, b) else 1),
    "$_OR_": ("{A} | {B}", lambda a, b: 1 if 1 in (a, b) else None if None in (a, b) else 0),
    "$_XOR_": ("{A} ^ {B}", lambda a, b: None if None in (a, b) else a ^ b),
    "$_XNOR_": ("~({A} ^ {B})", lambda a, b: None if None in (a, b) else 1 - (a ^ b)),
    "$_MUX_": ("{S} ? {B} : {A}", lambda a, b, s: a if s == 0 or a == b else b if s == 1 else None),
}
PINS = {kind: re.findall(r"\{(\w)\}", template) for kind, (template, _) in KINDS.items()}


def elaborate(rtl, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "blackboxes.v").write_text(STUBS)
    sources = sorted(str(path) for path in Path(rtl).glob("*.v"))
    if not sources:
        sys.exit("no RTL in {}".format(rtl))
    script = "; ".join([
        "read_verilog -sv {} {}".format(out / "blackboxes.v", " ".join(sources)),
        "hierarchy -check -top auklet_tbtx",
        "proc", "flatten", "opt_clean",
        # functional mode
        "delete -port auklet_tbtx/scan_mode auklet_tbtx/scan_en", "cd auklet_tbtx",
        "connect -nomap -set scan_mode 1'b0", "connect -nomap -set scan_en 1'b0", "cd ..",
        "opt -full", "memory", "opt_dff", "techmap", "opt -fast", "delete t:$scopeinfo",
        "write_json {}".format(out / "netlist.json"),
    ])
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("yosys failed:\n" + result.stdout + result.stderr)
    return json.loads((out / "netlist.json").read_text())["modules"]["auklet_tbtx"]


class Netlist:
    def __init__(self, module):
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else "{}[{}]".format(name, index)
                self.names.setdefault(bit, []).append(label)
        self.ports = {bit: name for name, port in module["ports"].items()
                      if port["direction"] == "input" for bit in port["bits"]}
        self.driver = {}
        self.flops = []
        self.clocked = []
        self.gates = {}
        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = {pin: bits[0] if len(bits) == 1 else bits for pin, bits in cell["connections"].items()}
            if kind in KINDS:
                self.driver[pins["Y"]] = (kind, pins)
            elif re.fullmatch(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_[PN01]+_", kind):
                self.driver[pins["Q"]] = ("flop", pins)
                self.flops.append((kind, pins))
                self.clocked.append(("flop", kind, pins, pins["C"]))
            elif kind == "ICGx1_ASAP7_75t_R":
                gate = name.removesuffix(".u_icg")
                self.driver[pins["GCLK"]] = ("icg", gate)
                self.gates[gate] = pins
            elif kind in ("fakeram_256x64", "fakeram7_256x32"):
                for bit in cell["connections"]["rd_out"]:
                    self.driver[bit] = ("macro", pins)
                self.clocked.append(("macro", kind, pins, pins["clk"]))
            else:
                sys.exit("unexpected cell {} ({}) in the netlist".format(name, kind))

    def name(self, bit):
        names = self.names.get(bit, [str(bit)])
        return min(names, key=lambda name: (name.startswith("$"), len(name)))

    def clock_path(self, bit):
        gates = []
        while bit not in self.ports:
            kind, gate = self.driver.get(bit, (None, None))
            if kind != "icg":
                sys.exit("clock net {} is not from a port through clock gates".format(self.name(bit)))
            gates.append(gate)
            bit = self.gates[gate]["CLK"]
        return self.ports[bit], gates

    def value(self, bit, forced, memo):
        stack, open_bits = [bit], set()
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            kind, pins = self.driver.get(top, (None, None))
            if top in ("0", "1"):
                memo[top] = int(top)
            elif top in forced:
                memo[top] = forced[top]
            elif kind not in KINDS:
                memo[top] = None
            else:
                inputs = [pins[pin] for pin in PINS[kind]]
                missing = [item for item in inputs if item not in memo]
                if any(item in open_bits for item in missing):
                    sys.exit("combinational loop through {}".format(self.name(top)))
                if missing:
                    open_bits.add(top)
                    stack.extend(missing)
                    continue
                memo[top] = KINDS[kind][1](*[memo[item] for item in inputs])
            open_bits.discard(top)
            stack.pop()
        return memo[bit]

    def cone(self, bit):
        cells, leaves, stack, seen = [], set(), [bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            kind, pins = self.driver.get(bit, (None, None))
            if kind in KINDS:
                cells.append(bit)
                stack.extend(pins[pin] for pin in PINS[kind])
            elif bit not in ("0", "1"):
                leaves.add(bit)
        return cells, leaves

    def miter(self, module, bit, sources):
        cells, leaves = self.cone(bit)
        free = {leaf: index for index, leaf in enumerate(sorted(leaves - set(sources), key=str))}
        lines = ["module {} (input [{}:0] x, output m);".format(module, max(len(free), 1) - 1)]
        for copy, active in (("idle", False), ("reset", True)):
            def net(item):
                if item in ("0", "1"):
                    return "1'b" + item
                if item in sources:
                    return "1'b{}".format(sources[item] if active else 1 - sources[item])
                if item in free:
                    return "x[{}]".format(free[item])
                return "n{}_{}".format(item, copy)
            lines += ["  wire n{}_{};".format(cell, copy) for cell in cells]
            for cell in cells:
                kind, pins = self.driver[cell]
                expression = KINDS[kind][0].format(**{pin: net(pins[pin]) for pin in PINS[kind]})
                lines.append("  assign {} = {};".format(net(cell), expression))
            if copy == "idle":
                enabled = net(bit)
        lines += ["  assign m = {} & ~{};".format(enabled, net(bit)), "endmodule", ""]
        return "\n".join(lines), [self.name(leaf) for leaf in free]


def has_reset(kind, pins, value):
    flags = kind.split("_")[2]
    enabled = "E" not in pins or value(pins["E"]) == int(flags[-1] == "P")
    cleared = "R" in pins and value(pins["R"]) == int(flags[1] == "P")
    loaded = value(pins["D"]) is not None
    if kind.startswith("$_SDFFCE"):
        return enabled and (cleared or loaded)
    return cleared or (enabled and loaded)


# one query a gate: leaves x for which the enable is 1 with the reset idle
# and 0 with it asserted
def decide(miters, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "miters.v").write_text("".join(text for text, _ in miters.values()))
    commands = ["read_verilog {}".format(out / "miters.v")]
    for module in miters:
        commands.append("tee -q -o {} sat -timeout {} -set m 1 -show-inputs {}".format(
            out / (module + ".log"), SAT_SECONDS, module))
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", "; ".join(commands)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("yosys sat failed:\n" + result.stdout + result.stderr)
    verdicts = {}
    for module, (_, leaves) in miters.items():
        report = (out / (module + ".log")).read_text()
        model = re.search(r"^\s*\\x\s+\S+\s+\S+\s+([01]+)$", report, re.M)
        if "SAT solving finished - model found" in report and model:
            bits = model.group(1).zfill(len(leaves))[::-1]
            high = [leaf for leaf, bit in zip(leaves, bits) if bit == "1"]
            verdicts[module] = ("closes", "with {} high and the other leaves low".format(
                " ".join(high) if high else "no leaf"))
        elif "SAT solving finished - no model found" in report:
            verdicts[module] = ("cannot close", "")
        else:
            verdicts[module] = ("undecided", "")
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("--out", default="build/checks/reset_enables")
    args = parser.parse_args()
    out = Path(args.out)
    start = time.time()
    netlist = Netlist(elaborate(args.rtl, out))

    # reset sources: the synchronizer flops and their reset ports
    sources = {}
    for kind, pins in netlist.flops:
        if not any(name.startswith(RESET_SYNCS) for name in netlist.names.get(pins["Q"], [])):
            continue
        flags = kind.split("_")[2]
        if "R" not in pins or pins["R"] not in netlist.ports or len(flags) != 3:
            sys.exit("reset synchronizer flop {} has no asynchronous reset from a port".format(
                netlist.name(pins["Q"])))
        domain = sources.setdefault(netlist.clock_path(pins["C"])[0], {})
        domain[pins["Q"]] = int(flags[2])
        domain[pins["R"]] = int(flags[1] == "P")
    if sorted(sources) != ["clk", "pclk"]:
        sys.exit("expected the reset synchronizers of clk and pclk, found {}".format(sorted(sources)))
    for domain, bits in sorted(sources.items()):
        print("{} reset from {}".format(domain, " ".join(sorted(netlist.name(bit) for bit in bits))))

    # A register counts as reset only if the reset sets it at once and also
    # holds open every gate above it. Any other counts as without reset.
    memos = {domain: {} for domain in sources}
    unreset = {gate: 0 for gate in netlist.gates}
    for what, kind, pins, clock in netlist.clocked:
        domain, gates = netlist.clock_path(clock)
        if not gates:
            continue
        def value(bit):
            return netlist.value(bit, sources[domain], memos[domain])
        opened = all(value(netlist.gates[gate]["ENA"]) == 1 for gate in gates)
        if what == "macro" or not opened or not has_reset(kind, pins, value):
            for gate in gates:
                unreset[gate] += 1

    # enables over registers without reset
    miters, rows = {}, []
    for index, gate in enumerate(sorted(netlist.gates)):
        pins = netlist.gates[gate]
        domain, _ = netlist.clock_path(pins["CLK"])
        if pins["SE"] != "0":
            sys.exit("{}: test enable not tied low in the functional mode".format(gate))
        _, leaves = netlist.cone(pins["ENA"])
        in_cone = bool(leaves & set(sources[domain]))
        module = "gate_{}".format(index)
        if unreset[gate] and in_cone:
            miters[module] = netlist.miter(module, pins["ENA"], sources[domain])
        rows.append((gate, domain, module, in_cone))
    verdicts = decide(miters, out / "sat") if miters else {}

    failures = 0
    for gate, domain, module, in_cone in rows:
        verdict, witness = verdicts.get(module, ("cannot close", ""))
        if not unreset[gate]:
            verdict = "every register reset"
        print("{:44} {:4} {:5} without reset, reset {} enable: {}".format(
            gate, domain, unreset[gate], "in" if in_cone else "not in", verdict))
        if verdict == "closes" and gate in ALLOWED:
            print("  allowed: " + ALLOWED[gate])
        elif verdict == "closes":
            failures += 1
            print("FAIL {}: the {} reset closes the enable over {} registers without reset, {}".format(
                gate, domain, unreset[gate], witness))
        elif verdict == "undecided":
            failures += 1
            print("FAIL {}: undecided within {} s (see {})".format(gate, SAT_SECONDS, out / "sat" / module))
        elif gate in ALLOWED:
            failures += 1
            print("FAIL {}: allowed, but the reset no longer closes its enable".format(gate))
    for gate in sorted(set(ALLOWED) - set(netlist.gates)):
        failures += 1
        print("FAIL {}: allowed, but there is no such clock gate".format(gate))

    print("{} clock gates, {} enables decided, {:.0f} s".format(len(rows), len(miters), time.time() - start))
    print("RESET ENABLES {}".format("FAIL: {}".format(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
