#!/usr/bin/env python3
# usage: clock_enables.py IN.json OUT.json
# Every flip-flop behind an ICGx1_ASAP7_75t_R cell is clocked by the gate's
# clock instead and takes ENA | SE of every gate on its path as its enable.
# This is the cycle behaviour of the gate's latch for inputs that change once
# a cycle, and it leaves a design with one clock for the proof.
import json
import sys

CELL = "ICGx1_ASAP7_75t_R"

design = json.load(open(sys.argv[1]))
modules = [module for module in design["modules"].values()
           if not module.get("attributes", {}).get("blackbox")]
if len(modules) != 1:
    sys.exit("clock_enables: expected exactly one flattened module")
module = modules[0]
cells = module["cells"]

bits = [bit for cell in cells.values() for signal in cell["connections"].values() for bit in signal]
bits += [bit for net in module["netnames"].values() for bit in net["bits"]]
next_bit = max(bit for bit in bits if isinstance(bit, int)) + 1


def add_gate(kind, a, b):
    global next_bit
    y = next_bit
    next_bit += 1
    cells[f"$clock_enables${y}"] = {
        "hide_name": 1,
        "type": kind,
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [a], "B": [b], "Y": [y]},
    }
    return y


gates = {name: cell for name, cell in cells.items() if cell["type"] == CELL}
gate_of = {cell["connections"]["GCLK"][0]: cell for cell in gates.values()}
resolved = {}


# root clock and enable of a gated clock, through nested gates
def resolve(bit):
    if bit not in gate_of:
        return bit, None
    if bit not in resolved:
        connections = gate_of[bit]["connections"]
        root, outer = resolve(connections["CLK"][0])
        enable = add_gate("$or", connections["ENA"][0], connections["SE"][0])
        if outer is not None:
            enable = add_gate("$and", outer, enable)
        resolved[bit] = (root, enable)
    return resolved[bit]


# a gated clock may only clock flip-flops and other gates
converted = 0
for name, cell in list(cells.items()):
    ports = [port for port, signal in cell["connections"].items()
             if cell["port_directions"].get(port) != "output" and any(bit in gate_of for bit in signal)]
    if not ports or (cell["type"] == CELL and ports == ["CLK"]):
        continue
    if cell["type"] != "$dff" or ports != ["CLK"]:
        sys.exit(f"clock_enables: gated clock on {', '.join(ports)} of {cell['type']} {name}")
    root, enable = resolve(cell["connections"]["CLK"][0])
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = 1
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["CLK"] = [root]
    cell["connections"]["EN"] = [enable]
    converted += 1

for port in module["ports"].values():
    if any(bit in gate_of for bit in port["bits"]):
        sys.exit("clock_enables: a gated clock leaves the module")

for name in gates:
    del cells[name]
for name in [name for name, module in design["modules"].items() if module.get("attributes", {}).get("blackbox")]:
    del design["modules"][name]

json.dump(design, open(sys.argv[2], "w"))
print(f"clock_enables: {len(gates)} clock gates taken out, {converted} flip-flops enabled from them")
