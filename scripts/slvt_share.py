#!/usr/bin/env python3
# SLVT share check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import read_design

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF")
    parser.add_argument("design", help="flat netlist (.v) or placed DEF (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    print(f"Reading {args.design}")
    components, _, _ = read_design(args.design)
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in components.values():
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL: no standard cells found")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"  cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"  SLVT share {share:.1f}% (limit {args.limit:.0f}%)")
    if share > args.limit:
        print("FAIL: SLVT share over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
