#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_excerpt.py    Short excerpt of a sign-off report
# ----------------------------------------------------------------------------
"""Print the verdict, each check's status and time, the main figures and
the DRC windows of a sign-off run's report.json, for a run record."""

import argparse
import json
import sys

FIGURES = (
    "setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "clock_latency_ns", "port_skew_ns",
    "clock_slew_ps", "ir_drop_pct", "ir_drop_mv", "power_mw", "macro_power_mw",
    "leakage_power_mw", "utilisation_pct", "die_area_um2", "die_aspect", "core_area_um2",
    "cell_area_um2", "placed_cells", "router_violations", "drc_violations", "wire_length_um",
    "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
    "symbols_per_kcycle_per_lane",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            report = json.load(stream)
        checks = report["checks"]
        figures = report["figures"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"EXCERPT FAIL: {args.report}: {error}")
        return 1
    print(f"# written by scripts/signoff_excerpt.py from {args.report}")
    print(f"verdict {verdict} {report.get('name', '')}")
    for name, check in sorted(checks.items(), key=lambda item: item[1].get("seconds") or 0):
        seconds = check.get("seconds")
        status = check.get("status", "none")
        print(f"{status:<6} {name:<12} {'' if seconds is None else f'{seconds:.0f} s'}")
        if name == "drc":
            for note in check.get("notes", []):
                if "windows" in note:
                    print(f"       note: {note}")
    for name in FIGURES:
        if name in figures:
            print(f"figure {name} = {figures[name]:.6g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
