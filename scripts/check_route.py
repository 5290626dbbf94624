#!/usr/bin/env python3
"""Router DRC and final slack against the pending list"""

import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def drc_count(path):
    with open(path) as report:
        return sum(1 for line in report if line.lstrip().lower().startswith("violation type"))


def slacks(path):
    found = {}
    with open(path) as result:
        for number, line in enumerate(result, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(setup_ps|hold_ps)\s+(-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                sys.exit(f"ERROR: {path}:{number}: unparsed line: {line.strip()}")
            found[match.group(1)] = float(match.group(2))
    for key in ("setup_ps", "hold_ps"):
        if key not in found:
            sys.exit(f"ERROR: {path} has no {key} line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--slack", required=True, help="worst slacks written after the ECO")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    violations = drc_count(args.drc)
    worst = slacks(args.slack)
    failed = False

    # Router DRC
    print(f"Router DRC violations: {violations}")
    if violations and "route_drc" not in keys:
        print("FAIL: router DRC violations, and no route_drc row in the pending list")
        failed = True

    # Setup and hold after the ECO
    for key, slack in worst.items():
        print(f"Worst {key[:-3]} slack after the ECO: {slack:.1f} ps")
        if slack < 0 and "route_slack" not in keys:
            print(f"FAIL: negative {key[:-3]} slack, and no route_slack row in the pending list")
            failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
