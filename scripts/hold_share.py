#!/usr/bin/env python3
# Hold cell area share

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import read_design, read_lefs

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_CELL = re.compile(r"^hold\d+$")


def main():
    parser = argparse.ArgumentParser(description="Area of the hold repair's cells against all standard cells")
    parser.add_argument("design", help="flat netlist (.v) or placed DEF (.def)")
    parser.add_argument("--limit", type=float, default=7.0, help="largest hold cell share in percent")
    args = parser.parse_args()

    print(f"Reading {args.design}")
    components, _, _ = read_design(args.design)
    masters = read_lefs()

    # Sum standard cell area, without taps, fillers, decaps and SRAMs
    total = 0.0
    hold = 0.0
    hold_count = 0
    by_master = {}
    unknown = set()
    for name, master in components.items():
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            unknown.add(master)
            continue
        if masters[master]["class"].startswith("BLOCK"):
            continue
        width, height = masters[master]["size"]
        area = width * height
        total += area
        if HOLD_CELL.match(name):
            hold += area
            hold_count += 1
            by_master[master] = by_master.get(master, 0) + 1

    if unknown:
        print(f"FAIL: {len(unknown)} masters missing from the LEFs, such as {sorted(unknown)[0]}")
        return 1
    if total == 0.0:
        print("FAIL: no standard cells found")
        return 1

    # Report the share and the masters that the repair chose
    share = 100.0 * hold / total
    print(f"  standard cell area {total:.1f} um2")
    print(f"  hold cells {hold_count}, {hold:.1f} um2")
    for master, count in sorted(by_master.items(), key=lambda item: -item[1])[:6]:
        print(f"    {master:28s} {count:6d}")
    print(f"  hold cell share {share:.2f}% (limit {args.limit:.1f}%)")
    if share >= args.limit:
        print("FAIL: hold cell share at or over the limit")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
