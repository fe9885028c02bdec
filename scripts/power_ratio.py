#!/usr/bin/env python3
"""Idle and partial-load standard-cell power as shares of full load."""

import json
import sys
from pathlib import Path

IDLE_LIMIT_PCT = 18.0
PARTIAL_LIMIT_PCT = 55.0
RUNS = ("workload", "idle", "partial")


def standard_cell_mw(folder):
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        sys.exit(f"power ratio failed: no report at {report_path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    needed = ("power_mw", "macro_power_mw", "leakage_power_mw")
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"power ratio failed: {report_path} lacks {', '.join(missing)}")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
    if cells <= 0:
        sys.exit(f"power ratio failed: standard-cell power of {report_path} is {cells} mW")
    return cells, figures["leakage_power_mw"], figures.get("workload_ns")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_ratio.py FOLDER (holding workload/, idle/ and partial/ sign-off power runs)")
    root = Path(sys.argv[1])
    power = {run: standard_cell_mw(root / run) for run in RUNS}
    for run, (cells, leakage, window) in power.items():
        print(f"FIGURE power_{run}_cells_mw {cells:.4f}")
        print(f"FIGURE leakage_{run}_mw {leakage:.4f}")
        print(f"FIGURE window_{run}_ns {window}")

    full = power["workload"][0]
    idle_pct = 100.0 * power["idle"][0] / full
    partial_pct = 100.0 * power["partial"][0] / full
    print(f"FIGURE idle_ratio_pct {idle_pct:.2f}")
    print(f"FIGURE partial_ratio_pct {partial_pct:.2f}")

    failures = []
    windows = {run: window for run, (_, _, window) in power.items()}
    if any(window is None for window in windows.values()):
        failures.append("a power run gives no workload window")
    elif max(windows.values()) - min(windows.values()) > 0.01 * max(windows.values()):
        failures.append("the three runs do not cover the same window: "
                        + ", ".join(f"{run} {window} ns" for run, window in windows.items()))
    if idle_pct > IDLE_LIMIT_PCT:
        failures.append(f"idle power is {idle_pct:.2f}% of full load, over {IDLE_LIMIT_PCT}%")
    if partial_pct > PARTIAL_LIMIT_PCT:
        failures.append(f"partial-load power is {partial_pct:.2f}% of full load, over {PARTIAL_LIMIT_PCT}%")
    for failure in failures:
        print(failure)
    print("power ratio " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
