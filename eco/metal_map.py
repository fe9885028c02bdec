#!/usr/bin/env python3
"""Plan of the metal-only ECO of the lost-slot status: which existing nets
feed the new logic, the new logic mapped by ABC onto the spare cells'
functions, the new registers with the clock gates of their RTL registers,
and the load pins that move to new nets.

The equations are those of eco/lost_slot.patch. Each input is found in the
routed netlist by random simulation (eco/netsim.py), and the mapped logic
is simulated again on the same patterns against the equations before the
plan is written. eco/metal_eco.tcl places the plan on spare cells.
"""

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netsim import Netlist  # noqa: E402

STREAM = "u_seq.g_stream[{}].u_stream."
SKID = STREAM + "u_skid."
APB_ADDRESSES = [0, 1, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 17, 18, 19, 2, 3]

# ABC's gates and the spare cells that take them
GATES = {
    "$_NAND_": ("NAND2", {"A": "A", "B": "B"}),
    "$_NOR_": ("NOR2", {"A": "A", "B": "B"}),
    "$_XOR_": ("XOR2", {"A": "A", "B": "B"}),
    "$_NOT_": ("INV", {"A": "A"}),
    "$_BUF_": ("BUF", {"A": "A"}),
    "$_AOI4_": ("AOI22", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("OAI22", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}

# new registers: RTL name, clock gate instance of the RTL register ("" for
# the plain clock named in root), the clock root, the equation output that
# is its D, and the register whose place the spare flop is chosen near
REGISTERS = [
    ("u_seq.g_stream[0].u_stream.started", "u_seq.g_stream[0].u_stream.u_cg_control.u_icg", "clk", "started0_d",
     "u_seq.g_stream[0].u_stream.active"),
    ("u_seq.g_stream[1].u_stream.started", "u_seq.g_stream[1].u_stream.u_cg_control.u_icg", "clk", "started1_d",
     "u_seq.g_stream[1].u_stream.active"),
    ("u_seq.slot_lost", "u_seq.u_cg_control.u_icg", "clk", "slot_lost_d", "u_seq.running"),
    ("u_ctrl.lost_flag", "", "clk", "lost_flag_d", "u_ctrl.cnt_req"),
    ("u_ctrl.cnt_lost", "u_ctrl.u_cg_batch.u_icg", "clk", "cnt_lost_d", "u_ctrl.cnt_data[0]"),
    ("u_apb.lost", "", "pclk", "apb_lost_d", "u_apb.cnt_ack"),
]

# load pins of existing cells that move to an equation output
REWIRES = [
    ("u_ctrl.cnt_req", "D", "req_d"),
    ("u_ctrl.u_cg_batch.u_icg", "ENA", "batch_en"),
    ("u_apb.apb_prdata[8]", "D", "prdata8_d"),
]

EQUATIONS = """
  assign started0_d = ~rst & ~go & (slot_forward0 | started0);
  assign started1_d = ~rst & ~go & (slot_forward1 | started1);
  wire lost0 = slot_open0 & ~stored0 & ~taken0 & started0;
  wire lost1 = slot_open1 & ~stored1 & ~taken1 & started1;
  assign slot_lost_d = ~rst & (lost0 | lost1);
  assign lost_flag_d = ~rst & (slot_lost | (lost_flag & ~(cnt_req & cnt_ack_seen & cnt_lost)));
  wire extra = ~cnt_req & ~cnt_ack_seen & ~rst & lost_flag;
  assign req_d = req_d_old | extra;
  assign batch_en = batch_en_old | extra;
  assign cnt_lost_d = lost_flag;
  assign apb_lost_d = ~prst & ((refused_en & cnt_lost) | (apb_lost & ~arm_apply));
  assign prdata8_d = prdata8_d_old | (~prst & hit_status & apb_lost);
"""

OUTPUTS = ["started0_d", "started1_d", "slot_lost_d", "lost_flag_d", "cnt_lost_d", "apb_lost_d",
           "req_d", "batch_en", "prdata8_d"]

# inputs that are new registers: their value is the complement of the spare
# flop's QN
NEW_REGISTER_INPUTS = {
    "started0": "u_seq.g_stream[0].u_stream.started",
    "started1": "u_seq.g_stream[1].u_stream.started",
    "slot_lost": "u_seq.slot_lost",
    "lost_flag": "u_ctrl.lost_flag",
    "cnt_lost": "u_ctrl.cnt_lost",
    "apb_lost": "u_apb.lost",
}

# inputs that are the nets now on a load pin
PIN_INPUTS = {
    "req_d_old": ("u_ctrl.cnt_req", "D"),
    "batch_en_old": ("u_ctrl.u_cg_batch.u_icg", "ENA"),
    "prdata8_d_old": ("u_apb.apb_prdata[8]", "D"),
}


def existing_functions(n):
    """Existing signals as functions of register values, for the search."""
    r = n.reg
    m = n.mask
    functions = {}
    rst = ~r("u_rst_clk.release_n") & m
    prst = ~r("u_rst_pclk.release_n") & m
    functions["rst"] = rst
    functions["prst"] = prst
    functions["go"] = r("u_ctrl.go")
    for stream in (0, 1):
        skid = SKID.format(stream)
        state = STREAM.format(stream)
        taken = r(skid + "port_valid") & r(skid + "port_ready")
        stored = r(skid + "count[0]") | r(skid + "count[1]")
        if stream == 0:
            slot = (r("u_seq.waiting") & taken) | (r("u_seq.running") & (r("u_seq.frame[0]") | r("u_seq.frame[4]")))
        else:
            slot = r("u_seq.running") & (r("u_seq.frame[1]") | r("u_seq.frame[5]"))
        slot_open = slot & r(state + "active") & ~r(state + "replay") & m
        functions[f"slot_open{stream}"] = slot_open
        functions[f"taken{stream}"] = taken
        functions[f"stored{stream}"] = stored
        functions[f"slot_forward{stream}"] = slot_open & (stored | taken)
    functions["cnt_req"] = r("u_ctrl.cnt_req")
    functions["cnt_ack_seen"] = r("u_ctrl.u_sync_cnt.q")
    functions["refused_en"] = (r("u_apb.u_sync_cnt.q") & ~r("u_apb.cnt_ack") & m) | prst
    address = [r(f"u_apb.paddr_q[{bit}]") for bit in range(10)]

    def decode(value):
        signature = m
        for bit in range(10):
            signature &= address[bit] if (value >> bit) & 1 else ~address[bit]
        return signature & m

    functions["hit_status"] = decode(1)
    functions["arm_apply"] = r("u_apb.write_apply") & decode(0) & r("u_apb.pwdata_q[0]")
    return functions


def pin_net(n, base, pin):
    matches = [name for name in n.cells if re.sub(r"\$[A-Za-z0-9_$]+$", "", name) == base]
    if len(matches) != 1:
        raise SystemExit(f"metal_map: {len(matches)} cells named {base}")
    return matches[0], n.cells[matches[0]][1][pin]


def choose(n, name, signature, avoid):
    """An existing net that carries the function, preferring a plain driver
    over a buffer copy; returns (net, inverted)."""
    equal, complement = n.find(signature)
    equal = [net for net in equal if not re.fullmatch(r"1'[bh][01]|scan_en|scan_mode", net) and net not in avoid]
    complement = [net for net in complement if not re.fullmatch(r"1'[bh][01]|scan_en|scan_mode", net) and net not in avoid]
    if not equal and not complement:
        raise SystemExit(f"metal_map: no net carries {name}")

    def rank(net):
        driver = n.drivers.get(net, ("", ""))[0]
        master = n.cells[driver][0] if driver in n.cells else ""
        return (master.startswith("BUF") or master.startswith("HB"), net)

    candidates = [(rank(net), net, False) for net in equal] + [(rank(net), net, True) for net in complement]
    candidates.sort()
    return candidates[0][1], candidates[0][2], [net for _, net, _ in candidates]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    n = Netlist(args.netlist, args.liberty, width=1024, seed=11)
    n.simulate(n.choices([f"u_apb.paddr_q[{bit}]" for bit in range(10)], APB_ADDRESSES))

    # existing inputs
    inputs = {}
    functions = existing_functions(n)
    for name, signature in functions.items():
        net, inverted, candidates = choose(n, name, signature, set())
        inputs[name] = {"net": net, "inverted": inverted, "candidates": candidates[:8]}
    pin_cells = {}
    for name, (base, pin) in PIN_INPUTS.items():
        cell, net = pin_net(n, base, pin)
        pin_cells[base] = cell
        inputs[name] = {"net": net, "inverted": False, "candidates": [net]}
    for name in NEW_REGISTER_INPUTS:
        inputs[name] = {"net": f"eco_lost_{name}_qn", "inverted": True, "candidates": []}

    # the equations as a module whose ports are the nets as they are
    ports = sorted(inputs)
    lines = ["module lost_patch ("]
    lines.append(",\n".join([f"  input wire p_{name}" for name in ports] +
                            [f"  output wire {name}" for name in OUTPUTS]))
    lines.append(");")
    for name in ports:
        lines.append(f"  wire {name} = {'~' if inputs[name]['inverted'] else ''}p_{name};")
    lines.append(EQUATIONS)
    lines.append("endmodule")
    source = os.path.join(args.work, "lost_patch.v")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    mapped = os.path.join(args.work, "lost_patch.json")
    script = (f"read_verilog {source}; synth -flatten -top lost_patch; "
              f"abc -g NAND,NOR,XOR,AOI4,OAI4; opt_clean; stat; write_json {mapped}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"metal_map: yosys failed\n{result.stderr}")

    module = json.load(open(mapped))["modules"]["lost_patch"]
    bit_net = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if port["direction"] == "input":
                bit_net[bit] = inputs[name[2:]]["net"]
    outputs = {name: port["bits"][0] for name, port in module["ports"].items() if port["direction"] == "output"}
    for name, bit in outputs.items():
        if bit not in bit_net:
            bit_net[bit] = f"eco_lost_{name}"
    counter = 0
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and bits[0] not in bit_net:
                bit_net[bits[0]] = f"eco_lost_n{counter}"
                counter += 1
    for bit in ("0", "1"):
        bit_net[bit] = {"0": "TIELO", "1": "TIEHI"}[bit]

    gates = []
    for index, cell in enumerate(sorted(module["cells"].values(), key=lambda c: str(c["connections"]))):
        kind, pins = GATES.get(cell["type"], (None, None))
        if kind is None:
            raise SystemExit(f"metal_map: ABC gave a {cell['type']}, which no spare cell takes")
        connections = {}
        for pin, bits in cell["connections"].items():
            net = bit_net[bits[0]]
            if cell["port_directions"][pin] == "output":
                connections["Y"] = net
            else:
                connections[pins[pin]] = net
        gates.append({"kind": kind, "pins": connections})

    # the mapped gates simulated on the search's patterns against the equations
    value = {}
    for name, info in inputs.items():
        if name in NEW_REGISTER_INPUTS:
            continue
        value[info["net"]] = n.value[info["net"]]
    for name in NEW_REGISTER_INPUTS:
        value[inputs[name]["net"]] = n.fresh()
    value["TIELO"] = 0
    value["TIEHI"] = n.mask
    functions_of = {
        "NAND2": lambda v: ~(v["A"] & v["B"]), "NOR2": lambda v: ~(v["A"] | v["B"]),
        "XOR2": lambda v: v["A"] ^ v["B"], "INV": lambda v: ~v["A"], "BUF": lambda v: v["A"],
        "AOI22": lambda v: ~((v["A1"] & v["A2"]) | (v["B1"] & v["B2"])),
        "OAI22": lambda v: ~((v["A1"] | v["A2"]) & (v["B1"] | v["B2"])),
    }
    remaining = list(gates)
    while remaining:
        progress = []
        for gate in remaining:
            pins = {pin: net for pin, net in gate["pins"].items() if pin != "Y"}
            if all(net in value for net in pins.values()):
                value[gate["pins"]["Y"]] = functions_of[gate["kind"]]({p: value[net] for p, net in pins.items()}) & n.mask
                progress.append(gate)
        if not progress:
            raise SystemExit("metal_map: the mapped gates form a loop")
        remaining = [gate for gate in remaining if gate not in progress]
    signal = {}
    for name, info in inputs.items():
        raw = value[info["net"]]
        signal[name] = raw ^ n.mask if info["inverted"] else raw
    expected = evaluate(signal, n.mask)
    failures = []
    for name in OUTPUTS:
        net = bit_net[outputs[name]]
        if value.get(net) != expected[name]:
            failures.append(name)
    if failures:
        raise SystemExit(f"metal_map: mapped logic differs from the equations at {', '.join(failures)}")

    plan = {
        "netlist": os.path.basename(args.netlist),
        "inputs": inputs,
        "gates": gates,
        "registers": [{"name": name, "gate": gate, "root": root, "d": bit_net[outputs[output]],
                       "qn": inputs[[k for k, v in NEW_REGISTER_INPUTS.items() if v == name][0]]["net"],
                       "near": pin_net(n, near, "CLK")[0]}
                      for name, gate, root, output, near in REGISTERS],
        "rewires": [{"cell": pin_cells.get(base, base), "pin": pin, "net": bit_net[outputs[output]]}
                    for base, pin, output in REWIRES],
    }
    write_tcl(plan, args.out)
    counts = {}
    for gate in gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    print("metal_map: inputs " + ", ".join(f"{k}={v['net']}{'(inv)' if v['inverted'] else ''}"
                                           for k, v in sorted(inputs.items())))
    print(f"metal_map: {len(gates)} gates " + " ".join(f"{k}={v}" for k, v in sorted(counts.items())) +
          f", {len(REGISTERS)} flops, {len(REWIRES)} load pins moved; mapped logic equals the equations "
          f"on {n.width} patterns -> {args.out}")


def evaluate(s, mask):
    """The equations in Python, over signals of positive sense."""
    rst, go = s["rst"], s["go"]
    out = {}
    out["started0_d"] = ~rst & ~go & (s["slot_forward0"] | s["started0"])
    out["started1_d"] = ~rst & ~go & (s["slot_forward1"] | s["started1"])
    lost0 = s["slot_open0"] & ~s["stored0"] & ~s["taken0"] & s["started0"]
    lost1 = s["slot_open1"] & ~s["stored1"] & ~s["taken1"] & s["started1"]
    out["slot_lost_d"] = ~rst & (lost0 | lost1)
    out["lost_flag_d"] = ~rst & (s["slot_lost"] | (s["lost_flag"] & ~(s["cnt_req"] & s["cnt_ack_seen"] & s["cnt_lost"])))
    extra = ~s["cnt_req"] & ~s["cnt_ack_seen"] & ~rst & s["lost_flag"]
    out["req_d"] = s["req_d_old"] | extra
    out["batch_en"] = s["batch_en_old"] | extra
    out["cnt_lost_d"] = s["lost_flag"]
    out["apb_lost_d"] = ~s["prst"] & ((s["refused_en"] & s["cnt_lost"]) | (s["apb_lost"] & ~s["arm_apply"]))
    out["prdata8_d"] = s["prdata8_d_old"] | (~s["prst"] & s["hit_status"] & s["apb_lost"])
    return {name: value & mask for name, value in out.items()}


def write_tcl(plan, path):
    def quote(text):
        return "{" + text + "}"

    with open(path, "w") as out:
        out.write(f"# Generated by eco/metal_map.py from {plan['netlist']}; do not edit.\n")
        out.write("set metal_gates {\n")
        for gate in plan["gates"]:
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(gate["pins"].items()))
            out.write(f"  {{{gate['kind']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set metal_registers {\n")
        for register in plan["registers"]:
            out.write(f"  {{{quote(register['name'])} {quote(register['gate'])} {register['root']} "
                      f"{quote(register['d'])} {quote(register['qn'])} {quote(register['near'])}}}\n")
        out.write("}\n")
        out.write("set metal_rewires {\n")
        for rewire in plan["rewires"]:
            out.write(f"  {{{quote(rewire['cell'])} {rewire['pin']} {quote(rewire['net'])}}}\n")
        out.write("}\n")
        out.write("set metal_inputs {\n")
        for name, info in sorted(plan["inputs"].items()):
            out.write(f"  {{{name} {quote(info['net'])} {int(info['inverted'])}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
