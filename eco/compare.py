#!/usr/bin/env python3
"""Figures of an ECO's database against those of the release it starts from.

Release 1.1's figures are those of its release run, route-14, on the
leakage stage's database, and release 1.2's those of route-16 on the tone
plan ECO's database (run records of release 1.1 and of the tone plan ECO).
Neither the tone plan ECO (against release 1.1) nor the spare cells and the
metal-only ECO (against release 1.2) may give any of them away: standard-cell power of each window within 2%, the idle and
partial shares of full load, the SLVT share, the share of clock-gated flops
and the static IR drop of each supply within 0.05 points, and setup at SS of
at least 10 ps with no hold violation.
"""

import argparse
import json
import re
import sys
from pathlib import Path

RELEASES = {
    "1.1": {
        "power_workload_cells_mw": 11.816,
        "power_idle_cells_mw": 0.917,
        "power_partial_cells_mw": 4.854,
        "slvt_pct": 100.0 * 724 / 42120,
        "clock_gated_flops_pct": 100.0 * 7837 / 7885,
        "ir_drop_VDD_pct": 1.8551,
        "ir_drop_VSS_pct": 1.8098,
    },
    "1.2": {
        "power_workload_cells_mw": 11.818,
        "power_idle_cells_mw": 0.917,
        "power_partial_cells_mw": 4.855,
        "slvt_pct": 1.7156,
        "clock_gated_flops_pct": 100.0 * 7839 / 7887,
        "ir_drop_VDD_pct": 1.8554,
        "ir_drop_VSS_pct": 1.8098,
    },
}
POWER_TOLERANCE_PCT = 2.0
SHARE_TOLERANCE_POINTS = 0.05
IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 55.0
SETUP_MARGIN_NS = 0.010


def fail(message):
    print(f"ECO COMPARE FAIL: {message}")
    sys.exit(1)


def read_json(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no report at {path}")
    return json.loads(path.read_text())


def cell_power_mw(folder):
    figures = read_json(Path(folder) / "report.json").get("figures", {})
    try:
        total = figures["power_mw"]["value"] if isinstance(figures["power_mw"], dict) else figures["power_mw"]
        macros = figures["macro_power_mw"]["value"] if isinstance(figures["macro_power_mw"], dict) else figures["macro_power_mw"]
    except KeyError:
        fail(f"{folder}/report.json has no power figures")
    return total - macros


def counted(log, pattern, what):
    path = Path(log)
    if not path.is_file():
        fail(f"no log {path}")
    match = re.search(pattern, path.read_text(), re.M)
    if not match:
        fail(f"{path} has no {what}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the ECO configuration's sign-off run")
    parser.add_argument("--power", required=True, help="folder of the workload, idle and partial power runs")
    parser.add_argument("--vt-mix", required=True, help="log of make vt-mix on the ECO's database")
    parser.add_argument("--gated-flops", required=True, help="log of make gated-flops on the ECO's database")
    parser.add_argument("--against", choices=sorted(RELEASES), default="1.1", help="release whose figures hold")
    parser.add_argument("--label", default="eco", help="prefix of the FIGURE lines")
    args = parser.parse_args()
    release = RELEASES[args.against]
    label = args.label
    release_name = f"release {args.against}"

    found = {}
    for run in ("workload", "idle", "partial"):
        found[f"power_{run}_cells_mw"] = cell_power_mw(Path(args.power) / run)
    slvt = int(counted(args.vt_mix, r"^SLVT\s+(\d+)", "SLVT count").group(1))
    total = int(counted(args.vt_mix, r"^total\s+(\d+)", "cell total").group(1))
    found["slvt_pct"] = 100.0 * slvt / total
    match = counted(args.gated_flops, r"own flops: (\d+), behind a clock gate: (\d+)", "flop counts")
    found["clock_gated_flops_pct"] = 100.0 * int(match.group(2)) / int(match.group(1))

    report = read_json(args.report)
    checks = report.get("checks", {})
    for net in ("VDD", "VSS"):
        items = [item for item in checks.get("ir", {}).get("items", []) if item["name"] == f"drop/{net}"]
        if not items:
            fail(f"the sign-off report has no IR drop of {net}")
        found[f"ir_drop_{net}_pct"] = float(items[0]["text"].split()[0])

    slack = {item["name"]: item for item in checks.get("slack", {}).get("items", [])}
    timing = {}
    for name in ("setup/func/SS", "setup/shift/SS", "hold/func/FF", "hold/shift/FF"):
        if name not in slack:
            fail(f"the sign-off report has no {name} slack")
        timing[name] = float(slack[name]["text"].split()[0])

    failures = []
    for figure, value in found.items():
        reference = release[figure]
        print(f"FIGURE {label}_{figure} {value:.4f} ({release_name} {reference:.4f})")
        if figure.startswith("power_"):
            change = 100.0 * (value - reference) / reference
            if abs(change) > POWER_TOLERANCE_PCT:
                failures.append(f"{figure} {value:.3f} mW is {change:+.2f}% from {release_name}'s {reference:.3f}")
        elif abs(value - reference) > SHARE_TOLERANCE_POINTS:
            failures.append(f"{figure} {value:.4f}% is {value - reference:+.4f} points from {release_name}'s {reference:.4f}")

    full = found["power_workload_cells_mw"]
    idle_pct = 100.0 * found["power_idle_cells_mw"] / full
    partial_pct = 100.0 * found["power_partial_cells_mw"] / full
    print(f"FIGURE {label}_idle_pct {idle_pct:.2f}")
    print(f"FIGURE {label}_partial_pct {partial_pct:.2f}")
    if idle_pct > IDLE_LIMIT_PCT:
        failures.append(f"idle share {idle_pct:.2f}% over {IDLE_LIMIT_PCT}%")
    if partial_pct > PARTIAL_LIMIT_PCT:
        failures.append(f"partial share {partial_pct:.2f}% over {PARTIAL_LIMIT_PCT}%")

    for name, value in timing.items():
        print(f"FIGURE {label}_slack {name} {1000.0 * value:.1f} ps")
        floor = SETUP_MARGIN_NS if name.startswith("setup") else 0.0
        if value < floor:
            failures.append(f"{name} slack {1000.0 * value:.1f} ps under {1000.0 * floor:.0f} ps")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} figures given away")
    print("ECO COMPARE PASS")


if __name__ == "__main__":
    main()
