#!/usr/bin/env python3
"""Plan of release 1.3's metal-only ECO (the lost-slot status, the pilot
values of small RUs, the start count at an APB reset and the clocked reset
of the enables): which existing nets feed the new logic, the new logic
mapped by ABC onto the spare cells' functions, the new registers with the
clock gates of their RTL registers, and the load pins that move to new nets.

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
import netsim  # noqa: E402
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
    ("u_ctrl.rst_q", "u_ctrl.u_cg_drain.u_icg", "clk", "rst_q_d", "u_ctrl.tx_clock_on"),
    ("u_apb.prst_last", "u_apb.u_cg_written.u_icg", "pclk", "prst_last_d", "u_apb.written[0]"),
    ("u_apb.u_sync_rst.meta[0]", "", "pclk", "sync_meta_d", "u_rst_clk.release_n"),
    ("u_apb.u_sync_rst.q[0]", "", "pclk", "sync_q_d", "u_apb.cnt_ack"),
]

# load pins of existing cells that move to an equation output
REWIRES = [
    ("u_ctrl.cnt_req", "D", "req_d"),
    ("u_ctrl.u_cg_batch.u_icg", "ENA", "batch_en"),
    ("u_apb.apb_prdata[8]", "D", "prdata8_d"),
    ("u_apb.cnt_ack", "D", "ack_d"),
    ("u_ctrl.u_cg_active.u_icg", "ENA", "active_en"),
    ("u_ctrl.u_cg_table.u_icg", "ENA", "table_en"),
    ("u_apb.u_cg_written.u_icg", "ENA", "written_en"),
]

EQUATIONS = """
  assign started0_d = ~rst & ~go & (slot_forward0 | started0);
  assign started1_d = ~rst & ~go & (slot_forward1 | started1);
  wire lost0 = slot_open0 & ~stored0 & ~taken0 & started0;
  wire lost1 = slot_open1 & ~stored1 & ~taken1 & started1;
  assign slot_lost_d = ~rst & (lost0 | lost1);
  assign lost_flag_d = ~rst & (slot_lost | (lost_flag & ~(cnt_req & cnt_ack_seen & cnt_lost)));
  wire launch = ~cnt_req & ~cnt_ack_seen & (pending_nonzero | lost_flag) & ~rst_q;
  assign req_d = (cnt_req & ~cnt_ack_seen) | launch;
  assign batch_en = launch;
  assign cnt_lost_d = lost_flag;
  assign apb_lost_d = ~prst & ((refused_en & cnt_lost) | (apb_lost & ~arm_apply));
  assign prdata8_d = prdata8_d_old | (~prst & hit_status & apb_lost);
  assign rst_q_d = rst;
  assign active_en = take & ~rst_q;
  assign table_en = tbl_req_seen & ~tbl_ack & ~busy & ~take & ~rst_q;
  assign prst_last_d = prst;
  assign written_en = written_en_old | prst_last;
  assign sync_meta_d = rst;
  assign sync_q_d = sync_meta;
  assign ack_d = cnt_req_sync & (~prst | ~prst_last | sync_q | cnt_ack);
  wire [2:0] sum0 = symbol0 + pilot_count0;
  wire [2:0] sum1 = symbol1 + pilot_count1;
  wire small = pilots == 3'd2;
  wire short = (pilots == 3'd2) | (pilots == 3'd3) | (pilots == 3'd4);
  wire sign0 = polarity0 ^ (sum0[0] & (small | sum0[1]));
  wire sign1 = polarity1 ^ (sum1[0] & (small | sum1[1]));
  assign pilot0_d = short ? sign0 : pilot0_old;
  assign pilot1_d = short ? sign1 : pilot1_old_a & pilot1_old_b;
"""

OUTPUTS = ["started0_d", "started1_d", "slot_lost_d", "lost_flag_d", "cnt_lost_d", "apb_lost_d",
           "req_d", "batch_en", "prdata8_d", "rst_q_d", "active_en", "table_en", "prst_last_d", "sync_meta_d",
           "sync_q_d", "ack_d", "written_en", "pilot0_d", "pilot1_d"]

# inputs that are new registers: their value is the complement of the spare
# flop's QN
NEW_REGISTER_INPUTS = {
    "started0": "u_seq.g_stream[0].u_stream.started",
    "started1": "u_seq.g_stream[1].u_stream.started",
    "slot_lost": "u_seq.slot_lost",
    "lost_flag": "u_ctrl.lost_flag",
    "cnt_lost": "u_ctrl.cnt_lost",
    "apb_lost": "u_apb.lost",
    "rst_q": "u_ctrl.rst_q",
    "prst_last": "u_apb.prst_last",
    "sync_meta": "u_apb.u_sync_rst.meta[0]",
    "sync_q": "u_apb.u_sync_rst.q[0]",
}

# inputs that are the nets now on a load pin
PIN_INPUTS = {
    "prdata8_d_old": ("u_apb.apb_prdata[8]", "D"),
    "written_en_old": ("u_apb.u_cg_written.u_icg", "ENA"),
}

TONE = "u_tone_map.u_stream{}."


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

    pending = 0
    for bit in range(16):
        pending |= r(f"u_ctrl.refused_pending[{bit}]")
    functions["pending_nonzero"] = pending & m
    functions["take"] = (r("u_ctrl.start_q") & ~r("u_ctrl.busy_seen") & r("u_ctrl.u_sync_levels.q[1]") &
                         r("u_ctrl.arm_hold") & ~r("u_ctrl.arm_ack") & m)
    functions["tbl_req_seen"] = r("u_ctrl.u_sync_levels.q[0]")
    functions["tbl_ack"] = r("u_ctrl.tbl_ack")
    functions["busy"] = r("u_ctrl.busy")
    functions["cnt_req_sync"] = r("u_apb.u_sync_cnt.q")
    functions["cnt_ack"] = r("u_apb.cnt_ack")
    for stream in (0, 1):
        for bit in range(3):
            functions[f"symbol{stream}_{bit}"] = r(TONE.format(stream) + f"symbol[{bit}]")
            functions[f"pilot_count{stream}_{bit}"] = r(TONE.format(stream) + f"pilot_count[{bit}]")
        functions[f"polarity{stream}"] = (r(TONE.format(stream) + "polarity[6]") ^
                                          r(TONE.format(stream) + "polarity[3]"))
    for bit in range(3):
        functions[f"pilots_{bit}"] = r(f"u_tone_map.u_ru.pilots[{bit}]")
    return functions


def pilot_mux(n):
    """The cells that pick the stream's pilot sign for s1_pilot_neg: the
    driver of its D, one of whose inputs carries stream 0's sign, and the
    cell on another input whose two AND-ed inputs carry stream 1's. The new
    signs go onto those pins, so that the late stream select stays the last
    gate before the register."""
    r = n.reg
    signs = []
    for stream in (0, 1):
        state = TONE.format(stream)
        a = [r(state + f"symbol[{bit}]") for bit in range(3)]
        b = [r(state + f"pilot_count[{bit}]") for bit in range(3)]
        total = [0, 0, 0]
        carry = 0
        for bit in range(3):
            total[bit] = a[bit] ^ b[bit] ^ carry
            carry = (a[bit] & b[bit]) | (carry & (a[bit] ^ b[bit]))
        old = (~total[2] & total[1] & total[0]) | (total[2] & ~total[1] & ~total[0])
        signs.append((r(state + "polarity[6]") ^ r(state + "polarity[3]") ^ old) & n.mask)
    _, d_net = pin_net(n, "u_tone_map.s1_pilot_neg", "D")
    select, select_cell = n.drivers[d_net]
    master, pins = n.cells[select]
    inputs = {pin: net for pin, net in pins.items() if n.library[master]["pins"].get(pin) == "input"}
    stream0 = [pin for pin, net in inputs.items() if n.value[net] == signs[0]]
    if len(stream0) != 1:
        raise SystemExit(f"metal_map: no single input of {select} carries stream 0's pilot sign")
    stream1 = []
    for pin, net in inputs.items():
        if net not in n.drivers:
            continue
        cell = n.drivers[net][0]
        cell_master, cell_pins = n.cells[cell]
        cell_inputs = [p for p, x in cell_pins.items() if n.library[cell_master]["pins"].get(p) == "input"]
        for first in cell_inputs:
            for second in cell_inputs:
                if first < second and (n.value[cell_pins[first]] & n.value[cell_pins[second]]) == signs[1]:
                    stream1.append((cell, first, second))
    if len(stream1) != 1:
        raise SystemExit(f"metal_map: no single pair of inputs behind {select} carries stream 1's pilot sign")
    return (select, stream0[0]), stream1[0]


def cell_output(n, cell, values):
    master, pins = n.cells[cell]
    function = [f for pin, f in n.library[master]["functions"].items() if n.library[master]["pins"].get(pin) == "output"]
    return eval(netsim.python_function(function[0]), {}, {"v": values}) & n.mask


def pin_net(n, base, pin):
    matches = [name for name in n.cells if re.sub(r"\$[A-Za-z0-9_$]+$", "", name) == base and pin in n.cells[name][1]]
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
    overrides = n.choices([f"u_apb.paddr_q[{bit}]" for bit in range(10)], APB_ADDRESSES)
    overrides.update(n.choices([f"u_ctrl.refused_pending[{bit}]" for bit in range(16)],
                               [0] + [1 << bit for bit in range(16)]))

    # rst and prst are the reset muxes' outputs, which scan mode hands the
    # ports: nets that carry them only with scan_mode low are left out
    netsim.HELD_LOW = ("scan_en",)
    n.simulate(overrides)
    scan_mode = n.port("scan_mode")
    reset_nets = {}
    for name, domain, port in (("rst", "clk", "rst_n"), ("prst", "pclk", "presetn")):
        full = ((scan_mode & ~n.port(port)) | (~scan_mode & ~n.reg(f"u_rst_{domain}.release_n"))) & n.mask
        equal, complement = n.find(full)
        reset_nets[name] = set(equal) | set(complement)
    netsim.HELD_LOW = ("scan_en", "scan_mode")
    n.simulate(overrides)

    inputs = {}
    functions = existing_functions(n)
    for name, signature in functions.items():
        avoid = set()
        if name in reset_nets:
            avoid = {net for net in n.value if net not in reset_nets[name]}
        net, inverted, candidates = choose(n, name, signature, avoid)
        inputs[name] = {"net": net, "inverted": inverted, "candidates": candidates[:8]}
    for name, (base, pin) in PIN_INPUTS.items():
        cell, net = pin_net(n, base, pin)
        inputs[name] = {"net": net, "inverted": False, "candidates": [net]}
    (select, stream0_pin), (stream1_cell, stream1_a, stream1_b) = pilot_mux(n)
    for name, cell, pin in (("pilot0_old", select, stream0_pin), ("pilot1_old_a", stream1_cell, stream1_a),
                            ("pilot1_old_b", stream1_cell, stream1_b)):
        net = n.cells[cell][1][pin]
        inputs[name] = {"net": net, "inverted": False, "candidates": [net]}
    pilot_rewires = [(select, stream0_pin, "pilot0_d"), (stream1_cell, stream1_a, "pilot1_d"),
                     (stream1_cell, stream1_b, "pilot1_d")]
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
    for bus in ("symbol0", "symbol1", "pilot_count0", "pilot_count1", "pilots"):
        lines.append(f"  wire [2:0] {bus} = {{{bus}_2, {bus}_1, {bus}_0}};")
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

    # the picked sign at s1_pilot_neg's D with the new signs on those pins
    _, d_net = pin_net(n, "u_tone_map.s1_pilot_neg", "D")
    stream1_values = {pin: n.value[net] for pin, net in n.cells[stream1_cell][1].items()}
    stream1_values[stream1_a] = stream1_values[stream1_b] = expected["pilot1_d"]
    stream1_out = [net for pin, net in n.cells[stream1_cell][1].items() if pin not in stream1_values or
                   n.library[n.cells[stream1_cell][0]]["pins"].get(pin) == "output"]
    select_values = {pin: n.value[net] for pin, net in n.cells[select][1].items()}
    select_values[stream0_pin] = expected["pilot0_d"]
    for pin, net in n.cells[select][1].items():
        if net in stream1_out:
            select_values[pin] = cell_output(n, stream1_cell, stream1_values)
    pick1 = n.value[pin_net(n, "u_tone_map.s1_stream", "D")[1]]
    wanted = (pick1 & expected["pilot1_d"]) | (~pick1 & expected["pilot0_d"])
    if cell_output(n, select, select_values) != wanted & n.mask:
        raise SystemExit("metal_map: the pilot sign at s1_pilot_neg's D would not follow the stream select")

    plan = {
        "netlist": os.path.basename(args.netlist),
        "inputs": inputs,
        "gates": gates,
        "registers": [{"name": name, "gate": gate, "root": root, "d": bit_net[outputs[output]],
                       "qn": inputs[[k for k, v in NEW_REGISTER_INPUTS.items() if v == name][0]]["net"],
                       "near": pin_net(n, near, "CLK")[0]}
                      for name, gate, root, output, near in REGISTERS],
        "rewires": [{"cell": pin_net(n, base, pin)[0], "pin": pin, "net": bit_net[outputs[output]]}
                    for base, pin, output in REWIRES] +
                   [{"cell": cell, "pin": pin, "net": bit_net[outputs[output]]} for cell, pin, output in pilot_rewires],
    }
    write_tcl(plan, args.out)
    counts = {}
    for gate in gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    print("metal_map: inputs " + ", ".join(f"{k}={v['net']}{'(inv)' if v['inverted'] else ''}"
                                           for k, v in sorted(inputs.items())))
    print(f"metal_map: {len(gates)} gates " + " ".join(f"{k}={v}" for k, v in sorted(counts.items())) +
          f", {len(REGISTERS)} flops, {len(plan['rewires'])} load pins moved; mapped logic equals the equations "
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
    launch = ~s["cnt_req"] & ~s["cnt_ack_seen"] & (s["pending_nonzero"] | s["lost_flag"]) & ~s["rst_q"]
    out["req_d"] = (s["cnt_req"] & ~s["cnt_ack_seen"]) | launch
    out["batch_en"] = launch
    out["cnt_lost_d"] = s["lost_flag"]
    out["apb_lost_d"] = ~s["prst"] & ((s["refused_en"] & s["cnt_lost"]) | (s["apb_lost"] & ~s["arm_apply"]))
    out["prdata8_d"] = s["prdata8_d_old"] | (~s["prst"] & s["hit_status"] & s["apb_lost"])
    out["rst_q_d"] = rst
    out["active_en"] = s["take"] & ~s["rst_q"]
    out["table_en"] = s["tbl_req_seen"] & ~s["tbl_ack"] & ~s["busy"] & ~s["take"] & ~s["rst_q"]
    out["prst_last_d"] = s["prst"]
    out["written_en"] = s["written_en_old"] | s["prst_last"]
    out["sync_meta_d"] = rst
    out["sync_q_d"] = s["sync_meta"]
    out["ack_d"] = s["cnt_req_sync"] & (~s["prst"] | ~s["prst_last"] | s["sync_q"] | s["cnt_ack"])
    out["pilot0_d"] = pilot_sign(s, 0, s["pilot0_old"], mask)
    out["pilot1_d"] = pilot_sign(s, 1, s["pilot1_old_a"] & s["pilot1_old_b"], mask)
    return {name: value & mask for name, value in out.items()}


def pilot_sign(s, stream, old, mask):
    """A stream's pilot sign where the RU has two or four pilots, pattern by
    pattern, and the old sign elsewhere."""
    result = 0
    for pattern in range(mask.bit_length()):
        def bit(name):
            return (s[name] >> pattern) & 1
        total = sum(bit(f"symbol{stream}_{b}") << b for b in range(3)) + \
            sum(bit(f"pilot_count{stream}_{b}") << b for b in range(3))
        pilots = sum(bit(f"pilots_{b}") << b for b in range(3))
        if pilots == 2:
            value = bit(f"polarity{stream}") ^ (total & 1)
        elif pilots in (3, 4):
            value = bit(f"polarity{stream}") ^ int((total & 3) == 3)
        else:
            value = (old >> pattern) & 1
        result |= value << pattern
    return result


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
