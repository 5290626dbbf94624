#!/usr/bin/env python3
"""Pins and timing arcs of two releases' integration views."""

import argparse
import os
import re
import sys


def lef_pins(path):
    """Each pin's direction, use and shapes, in the LEF's own text."""
    pins = {}
    name = None
    lines = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                name = words[1]
                lines = []
            elif name is not None and words[:2] == ["END", name]:
                pins[name] = "\n".join(lines)
                name = None
            elif name is not None:
                lines.append(" ".join(words))
    if not pins:
        sys.exit(f"compare_views: FAIL, no pin in {path}")
    return pins


def liberty_arcs(path):
    """Pin directions and the arcs (pin, related pin, timing type, sense) of a Liberty view."""
    directions = {}
    arcs = set()
    pin = None
    arc = {}
    depth = 0
    pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"timing\s*\(", text):
                arc = {}
            elif pin is not None:
                match = re.match(r'(direction|related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?', text)
                if match:
                    if match.group(1) == "direction":
                        directions[pin] = match.group(2).strip()
                    else:
                        arc[match.group(1)] = match.group(2).strip()
            depth += text.count("{") - text.count("}")
            if arc and "related_pin" in arc and text.startswith("}") and pin is not None and depth == pin_depth + 1:
                arcs.add((pin, arc.get("related_pin"), arc.get("timing_type", "combinational"),
                          arc.get("timing_sense", "-")))
                arc = {}
            if pin is not None and depth <= pin_depth:
                pin = None
    if not directions:
        sys.exit(f"compare_views: FAIL, no pin in {path}")
    return directions, arcs


def report(kind, first, second, names):
    print(f"compare_views: {kind}: {len(first)} and {len(second)}, {len(names)} differ")
    for name in sorted(names)[:10]:
        print(f"  {kind} differs: {name}")
    return len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="folder of the earlier release's views")
    parser.add_argument("second", help="folder of the later release's views")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    args = parser.parse_args()

    differences = 0
    first = lef_pins(os.path.join(args.first, "kaersutite_ha.lef"))
    second = lef_pins(os.path.join(args.second, "kaersutite_ha.lef"))
    changed = set(first) ^ set(second) | {pin for pin in set(first) & set(second) if first[pin] != second[pin]}
    differences += report("LEF pins", first, second, changed)

    for corner in args.corners:
        name = f"kaersutite_ha_func_{corner}.lib"
        first_directions, first_arcs = liberty_arcs(os.path.join(args.first, name))
        second_directions, second_arcs = liberty_arcs(os.path.join(args.second, name))
        changed = set(first_directions.items()) ^ set(second_directions.items())
        differences += report(f"{corner} pin directions", first_directions, second_directions,
                              {pin for pin, _ in changed})
        differences += report(f"{corner} arcs", first_arcs, second_arcs,
                              {" ".join(arc) for arc in first_arcs ^ second_arcs})

    if differences:
        print(f"compare_views: FAIL, {differences} differences between {args.first} and {args.second}")
        return 1
    print(f"compare_views: PASS, {args.second} has the pins and arcs of {args.first}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
