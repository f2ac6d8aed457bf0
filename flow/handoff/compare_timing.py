#!/usr/bin/env python3
# ============================================================================
# compare_timing.py   Read-back slack against the sign-off figures
# ============================================================================

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("logs", nargs="+", help="MODE:CORNER:LOG")
    args = parser.parse_args()

    # Sign-off figures
    if not os.path.isfile(args.report):
        print(f"no sign-off report {args.report}")
        print(f"timing read-back FAIL (tolerance {args.tolerance_ps} ps)")
        return 1
    with open(args.report) as report:
        figures = json.load(report)["figures"]

    failed = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'read back ps':>13} {'sign-off ps':>12} {'diff ps':>8}")
    for item in args.logs:
        mode, corner, path = item.split(":", 2)
        found = {}
        with open(path) as log:
            for line in log:
                match = re.match(r"^(setup_slack_ns|hold_slack_ns|unannotated_loaded_drivers) (\S+)$", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
        if found.get("unannotated_loaded_drivers", 1) != 0:
            print(f"{mode:6} {corner:6} nets without parasitics: {found.get('unannotated_loaded_drivers', 'not reported')}")
            failed = True
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{corner}_ns"
            if f"{check}_slack_ns" not in found or key not in figures:
                print(f"{mode:6} {corner:6} {check:6} missing: {path if key in figures else key}")
                failed = True
                continue
            ours = found[f"{check}_slack_ns"] * 1000.0
            theirs = figures[key] * 1000.0
            difference = ours - theirs
            verdict = "" if abs(difference) <= args.tolerance_ps else "  over tolerance"
            failed |= bool(verdict)
            print(f"{mode:6} {corner:6} {check:6} {ours:13.2f} {theirs:12.2f} {difference:8.2f}{verdict}")
    print(f"timing read-back {'FAIL' if failed else 'PASS'} (tolerance {args.tolerance_ps} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
