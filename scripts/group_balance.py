#!/usr/bin/env python3
# Stagger group balance check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import drivers, read_design, read_lefs

SCAN_FLOP = re.compile(r"^(SDFH|DFFHQN)x")
GROUP_MUX = re.compile(r"group_mux\D*(\d+)")


def flop_group(net, context, cache):
    """Walk a clock net back through buffers and clock gates to a group clock mux."""
    components, masters, driver_of, pins_of = context
    if net in cache:
        return cache[net]
    seen = set()
    todo = [net]
    group = None
    while todo:
        current = todo.pop(0)
        if current in seen or current not in driver_of:
            continue
        seen.add(current)
        inst, _ = driver_of[current]
        match = GROUP_MUX.search(inst)
        if match:
            group = int(match.group(1))
            break
        master = components[inst]
        if master.startswith(("DFF", "SDF")):
            continue
        inputs = [pin for pin, kind in masters.get(master, {"pins": {}})["pins"].items() if kind == "INPUT"]
        if "CLK" in inputs:
            inputs = ["CLK"]
        for pin in inputs:
            todo.extend(pins_of.get((inst, pin), []))
    cache[net] = group
    return group


def main():
    parser = argparse.ArgumentParser(description="Scan flops in each stagger group")
    parser.add_argument("design", help="flat netlist (.v) or placed DEF (.def)")
    parser.add_argument("--low", type=float, default=22.0, help="least share of a group in percent")
    parser.add_argument("--high", type=float, default=28.0, help="largest share of a group in percent")
    args = parser.parse_args()

    print(f"Reading {args.design}")
    components, nets, _ = read_design(args.design)
    masters = read_lefs()
    driver_of = drivers(nets, components, masters)
    pins_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            pins_of.setdefault((inst, pin), []).append(net)

    context = (components, masters, driver_of, pins_of)
    counts = {}
    cache = {}
    unscanned = 0
    stitched = any(master.startswith("SDF") for master in components.values())
    for inst, master in components.items():
        if not SCAN_FLOP.match(master) or (stitched and not master.startswith("SDF")):
            continue
        clock_nets = pins_of.get((inst, "CLK"), [])
        group = flop_group(clock_nets[0], context, cache) if clock_nets else None
        if group is None and not master.startswith("SDF"):
            unscanned += 1
            continue
        counts[group] = counts.get(group, 0) + 1

    total = sum(counts.values())
    grouped = sum(count for group, count in counts.items() if group is not None)
    if grouped == 0:
        print("FAIL: no scan flop reaches a group clock mux")
        return 1
    failed = False
    print(f"  scan flops {total}, in groups {grouped}, plain flops outside the groups {unscanned}")
    for group in sorted(g for g in counts if g is not None):
        share = 100.0 * counts[group] / grouped
        verdict = "ok" if args.low <= share <= args.high else "out of range"
        failed |= verdict != "ok"
        print(f"  group {group}: {counts[group]:6d} flops, {share:5.1f}%  {verdict}")
    if None in counts:
        print(f"  {counts[None]} scan flops reach no group clock mux")
        failed = True
    if len([g for g in counts if g is not None]) != 4:
        print("  expected four groups")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
