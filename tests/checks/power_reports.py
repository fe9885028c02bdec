#!/usr/bin/env python3
"""Power reports that the power ratio check must refuse."""

import json
import sys
from pathlib import Path

# full load as in the sign-off power run of route-2, 13.48 mW of standard cells
MACRO_MW = 26.07
WINDOW_NS = 63397.6


def write_report(path, cells_mw, leakage_mw, window_ns=WINDOW_NS):
    figures = {
        "power_mw": cells_mw + MACRO_MW,
        "macro_power_mw": MACRO_MW,
        "pad_power_mw": 0.0,
        "workload_ns": window_ns,
    }
    if leakage_mw is not None:
        figures["leakage_power_mw"] = leakage_mw
    path.mkdir(parents=True, exist_ok=True)
    report = {"name": "auklet_tbtx", "top": "auklet_tbtx", "figures": figures}
    (path / "report.json").write_text(json.dumps(report, indent=1) + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_reports.py DIR")
    root = Path(sys.argv[1])

    # idle at 20.0% of full load, partial load at 50.0%
    write_report(root / "idle_over" / "workload", 13.48, 1.41)
    write_report(root / "idle_over" / "idle", 2.696, 1.25)
    write_report(root / "idle_over" / "partial", 6.74, 1.30)

    # both ratios within their limits, but the partial report has no leakage
    write_report(root / "no_leakage" / "workload", 13.48, 1.41)
    write_report(root / "no_leakage" / "idle", 2.022, 1.25)
    write_report(root / "no_leakage" / "partial", 6.74, None)

    # both ratios within their limits, but idle over a window half as long
    write_report(root / "short_window" / "workload", 13.48, 1.41)
    write_report(root / "short_window" / "idle", 2.022, 1.25, WINDOW_NS / 2)
    write_report(root / "short_window" / "partial", 6.74, 1.30)


if __name__ == "__main__":
    main()
