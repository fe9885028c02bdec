#!/usr/bin/env python3
"""Worst slack of each port group and of the SRAM paths, from the slack lists
that the sign-off command's timing check writes (timing/MODE/CORNER/sta.tsv),
for the tables of the integration notes.

An input group's figure is the worst slack among the endpoints whose worst
path starts at one of its inputs, and an output group's the worst slack at
its outputs. Setup is read at SS in func and shift, and hold at FF in both
modes.
"""

import re
import sys
from pathlib import Path

GROUPS = [
    ("encoder link, inputs", r"^enc_(valid|data)", "in"),
    ("encoder link, outputs", r"^enc_ready", "out"),
    ("PPDU control, input", r"^ppdu_start", "in"),
    ("PPDU control, output", r"^ppdu_busy", "out"),
    ("APB, inputs", r"^apb_p(sel|enable|write|addr|wdata)", "in"),
    ("APB, outputs", r"^apb_p(rdata|ready|slverr)", "out"),
    ("IFFT tone link, inputs", r"^ifft_tone_ready", "in"),
    ("IFFT tone link, outputs", r"^ifft_tone_(valid|last|data)", "out"),
    ("IFFT sample link and flush, inputs", r"^ifft_(smp_valid|smp_data|flush_ack)", "in"),
    ("IFFT sample link and flush, outputs", r"^ifft_(smp_ready|flush)(\[|$)", "out"),
    ("front-end output", r"^fe_", "out"),
    ("receive bus in", r"^rx_in_", "in"),
    ("receive bus out", r"^rx_out_", "out"),
    ("scan chains 0 to 6, inputs", r"^(scan_in\[[0-6]\]|scan_en|scan_mode)", "in"),
    ("scan chains 0 to 6, outputs", r"^scan_out\[[0-6]\]", "out"),
    ("scan chain 7, input", r"^scan_in\[7\]", "in"),
    ("scan chain 7, output", r"^scan_out\[7\]", "out"),
    ("rst_n, against its bound", r"^rst_n$", "in"),
    ("presetn, against its bound", r"^presetn$", "in"),
]
SRAM = re.compile(r"u_ram/")


def read(run, mode, corner):
    path = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"port_slack: no slack list {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            rows.append((fields[1], float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        sys.exit(f"port_slack: no slack line in {path}")
    return rows


def worst(rows, kind, keep):
    values = [value for check, value, end, start in rows if check == kind and keep(end, start)]
    return 1000.0 * min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:,.1f}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_slack.py SIGNOFF_RUN_FOLDER")
    run = sys.argv[1]
    lists = {(mode, corner): read(run, mode, corner) for mode in ("func", "shift") for corner in ("SS", "FF")}
    print(f"{'ports':40s} {'setup func SS':>14s} {'setup shift SS':>15s} {'hold FF':>9s}")
    for name, pattern, side in GROUPS:
        if side == "in":
            keep = lambda end, start, p=pattern: "/" not in start and re.search(p, start)
        else:
            keep = lambda end, start, p=pattern: "/" not in end and re.search(p, end)
        setup_func = worst(lists[("func", "SS")], "max", keep)
        setup_shift = worst(lists[("shift", "SS")], "max", keep)
        holds = [worst(lists[(mode, "FF")], "min", keep) for mode in ("func", "shift")]
        holds = [value for value in holds if value is not None]
        print(f"{name:40s} {text(setup_func):>14s} {text(setup_shift):>15s} {text(min(holds) if holds else None):>9s}")
    into = lambda end, start: SRAM.search(end)
    out_of = lambda end, start: SRAM.search(start)
    for name, keep in (("into the SRAMs", into), ("out of the SRAMs", out_of)):
        print(f"{name:40s} {text(worst(lists[('func', 'SS')], 'max', keep)):>14s} {'':>15s} "
              f"{text(worst(lists[('func', 'FF')], 'min', keep)):>9s}")


if __name__ == "__main__":
    main()
