#!/usr/bin/env python3
# Scan ECO plan

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_map import CHAINS, CHAINS_PER_GROUP, Design, flops_off_chain, read_flow_map

PLAIN_MASTER = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_places(path):
    """Lower left corner of each placed component of a DEF, in database units."""
    places = {}
    inside = False
    with open(path) as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = PLACED.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def chain_rows(flow):
    """Rows of each chain from head to tail: [(label, group, polarity, instance)]."""
    chains = {}
    for (chain, position), (group, polarity, instance) in flow.items():
        order = -1 if position == "head" else (1 << 30) if position == "tail" else int(position)
        chains.setdefault(chain, []).append((order, position, group, polarity == "inverted", instance))
    return {chain: [row[1:] for row in sorted(rows)] for chain, rows in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Place every flop that no chain holds into a chain of its group")
    parser.add_argument("design", help="routed DEF")
    parser.add_argument("--flow-map", required=True, help="the stitch map of that layout")
    parser.add_argument("--plan", required=True, help="stitch list to write for the ECO")
    parser.add_argument("--map", required=True, help="stitch map to write for the result")
    args = parser.parse_args()

    print(f"scan_eco_plan: reading {args.design}")
    design = Design(args.design)
    places = read_places(args.design)
    flow = read_flow_map(args.flow_map)
    chains = chain_rows(flow)
    chained = {row[3] for rows in chains.values() for row in rows}
    missing = flops_off_chain(design, chained)
    print(f"  {len(missing)} flops outside the chains")
    if not missing:
        raise SystemExit("scan_eco_plan: every flop is in a chain already, nothing to stitch")

    cache = {}
    groups = {}
    for inst in missing:
        master = design.master(inst)
        if not PLAIN_MASTER.match(master):
            raise SystemExit(f"scan_eco_plan: {inst} is a {master}, which has no scan twin")
        group = design.clock_group(inst, cache)
        if group is None:
            raise SystemExit(f"scan_eco_plan: the clock of {inst} reaches no group clock mux")
        groups.setdefault(group, []).append(inst)

    # Put each flop between the two neighbouring scan flops of its group
    # nearest to it, so that the new scan wires stay short on a routed
    # layout, even where a chain grows longer than the others. A
    # synchronizer's stages stay next to each other, and a link takes one new
    # flop.
    inserts = {}
    used = set()
    for group in sorted(groups):
        for inst in groups[group]:
            x, y = places[inst]
            best = None
            for chain in range(group * CHAINS_PER_GROUP, (group + 1) * CHAINS_PER_GROUP):
                rows = chains[chain]
                for index in range(1, len(rows) - 2):
                    before, after = rows[index][3], rows[index + 1][3]
                    if (chain, index) in used or "sync_stage1" in before:
                        continue
                    distance = sum(abs(x - places[name][0]) + abs(y - places[name][1]) for name in (before, after))
                    if best is None or distance < best[0]:
                        best = (distance, chain, index)
            if best is None:
                raise SystemExit(f"scan_eco_plan: no chain of group {group} has room for {inst}")
            distance, chain, index = best
            used.add((chain, index))
            inserts[(chain, index)] = inst
            print(f"  {inst}: chain {chain}, after position {chains[chain][index][0]}, "
                  f"{distance / 2000.0:.1f} um from its two neighbours on average")

    # Write the stitch list
    with open(args.plan, "w") as plan:
        plan.write("# flop\tscan master\tscan flop before\tscan flop after\n")
        for (chain, index), inst in sorted(inserts.items()):
            size, vt = PLAIN_MASTER.match(design.master(inst)).groups()
            rows = chains[chain]
            plan.write(f"{inst}\tSDFHx{size}_ASAP7_75t_{vt}\t{rows[index][3]}\t{rows[index + 1][3]}\n")

    # Write the map that the stitched layout must trace to. A new flop takes
    # the link's old inversion on its scan input and drives the next scan
    # input straight from QN.
    with open(args.map, "w") as table:
        table.write("chain\tposition\tgroup\tpolarity\tinstance\n")
        for chain in range(CHAINS):
            rows = chains[chain]
            links = [rows[k + 1][2] ^ rows[k][2] ^ 1 for k in range(len(rows) - 1)]
            stages = [(rows[0][3], rows[0][1])]
            inversions = []
            for k in range(len(rows) - 1):
                if (chain, k) in inserts:
                    stages.append((inserts[(chain, k)], chain // CHAINS_PER_GROUP))
                    inversions.extend([links[k], 0])
                else:
                    inversions.append(links[k])
                stages.append((rows[k + 1][3], rows[k + 1][1]))
            polarity = rows[0][2]
            for number, (instance, group) in enumerate(stages):
                if number > 0:
                    polarity ^= 1 ^ inversions[number - 1]
                label = "head" if number == 0 else "tail" if number == len(stages) - 1 else str(number - 1)
                table.write(f"{chain}\t{label}\t{group}\t{'inverted' if polarity else 'same'}\t{instance}\n")
            print(f"  chain {chain:2d}: {len(stages) - 2} scan flops")
    print(f"  wrote {args.plan} and {args.map}")


if __name__ == "__main__":
    sys.exit(main())
