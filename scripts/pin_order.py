#!/usr/bin/env python3
"""Write the edge, order and position of every signal pin of a DEF.

Usage: pin_order.py FINAL.def OUT.tsv

The compact derivative places its pins from this table, so that each edge
keeps the order of the released layout. The table is committed as
flow/compact_pins.tsv, written by this script from release 1.2's final DEF.
"""
import re
import sys


def main(def_path, out_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        sys.exit("no PINS section in %s" % def_path)
    rows = []
    for entry in pins.group(1).split(";\n"):
        entry = entry.strip()
        if not entry or "+ SPECIAL" in entry:
            continue
        name = re.match(r"- (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if not (name and layer and place):
            sys.exit("cannot read pin entry: %s" % entry[:80])
        x, y = int(place.group(1)), int(place.group(2))
        # The edge is the one the pin's centre lies nearest
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distance, key=distance.get)
        along = y if edge in ("west", "east") else x
        rows.append((edge, along, name.group(1), layer.group(1)))
    if not rows:
        sys.exit("no signal pins in %s" % def_path)
    rows.sort()
    with open(out_path, "w") as out:
        out.write("# Signal pins of release 1.2's final DEF by edge, in order along the edge\n")
        out.write("# (south to north, west to east). Written by scripts/pin_order.py; do not edit.\n")
        out.write("# die_um\t%.3f\t%.3f\n" % ((x1 - x0) / units, (y1 - y0) / units))
        out.write("# edge\torder\tport\tlayer\tposition_um\n")
        order = {}
        for edge, along, name, layer in rows:
            order[edge] = order.get(edge, -1) + 1
            out.write("%s\t%d\t%s\t%s\t%.3f\n" % (edge, order[edge], name, layer, along / units))
    counts = ", ".join("%s %d" % (e, n + 1) for e, n in sorted(order.items()))
    print("%d pins written to %s: %s" % (len(rows), out_path, counts))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
