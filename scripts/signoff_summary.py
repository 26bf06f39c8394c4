#!/usr/bin/env python3
"""Per-level figures of a make signoff run, from sign-off's report.json files, as reStructuredText rows.

    scripts/signoff_summary.py [BUILD_DIR] [LEVEL ...]
"""
import json
import sys
from pathlib import Path

build = Path(sys.argv[1] if len(sys.argv) > 1 else "build")
levels = sys.argv[2:] or ["ard_lane", "ard_walk", "koshi_ard"]
rows = [
    ("verdict", None),
    ("setup WNS func SS (ps)", "setup_slack_func_SS_ns"),
    ("setup WNS func TT (ps)", "setup_slack_func_TT_ns"),
    ("setup WNS func FF (ps)", "setup_slack_func_FF_ns"),
    ("setup WNS shift SS (ps)", "setup_slack_shift_SS_ns"),
    ("hold WNS func SS (ps)", "hold_slack_func_SS_ns"),
    ("hold WNS func TT (ps)", "hold_slack_func_TT_ns"),
    ("hold WNS func FF (ps)", "hold_slack_func_FF_ns"),
    ("hold WNS shift SS (ps)", "hold_slack_shift_SS_ns"),
    ("hold WNS shift TT (ps)", "hold_slack_shift_TT_ns"),
    ("hold WNS shift FF (ps)", "hold_slack_shift_FF_ns"),
    ("static IR drop (%)", "ir_drop_pct"),
    ("placed cells", "placed_cells"),
    ("cell area (um2)", "cell_area_um2"),
    ("utilisation (%)", "utilisation_pct"),
    ("clock skew (ps)", "clock_skew_ns"),
    ("port skew (ps)", "port_skew_ns"),
    ("clock latency (ps)", "clock_latency_ns"),
    ("power (mW)", "power_mw"),
]

reports = {}
for level in levels:
    path = build / "signoff" / level / "report.json"
    if not path.is_file():
        sys.exit(f"SUMMARY FAIL: no {path}")
    reports[level] = json.loads(path.read_text())


def value(report, key):
    if key is None:
        return report["verdict"]
    figures = report["figures"]
    if key not in figures:
        sys.exit(f"SUMMARY FAIL: {report['name']} has no figure {key}")
    number = figures[key]
    if key.endswith("_ns"):
        return f"{number * 1000:+.2f}" if "slack" in key else f"{number * 1000:.1f}"
    if isinstance(number, float):
        return f"{number:.2f}"
    return str(number)


print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - figure")
for level in levels:
    print(f"     - {level}")
for label, key in rows:
    print(f"   * - {label}")
    for level in levels:
        print(f"     - {value(reports[level], key)}")
