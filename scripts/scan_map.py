#!/usr/bin/env python3
# Stagger group map

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import read_design, read_lefs

CHAINS = 16
GROUPS = 4
CHAINS_PER_GROUP = 4
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
DELAY_CELL = re.compile(r"^HB4xp67_")
GROUP_MUX = re.compile(r"group_mux\D*(\d+)")
ANY_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# Flops that full scan leaves out: the TAP's, TESTCFG's among them, and both
# stages of each reset synchronizer
UNSCANNED = re.compile(r"^(u_tap\.|u_clock_ctrl\.u_\w*rst_sync\.reset_stage[12]\b)")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Design:
    """Connectivity of a flat DEF or Verilog netlist, with port nets."""

    def __init__(self, path):
        self.components, self.nets, definition = read_design(path)
        masters = read_lefs()
        self.directions = {name: master["pins"] for name, master in masters.items()}
        self.pins_of = {}
        self.loads = {}
        self.driver = {}
        for net, members in self.nets.items():
            for inst, pin in members:
                if inst == "PIN":
                    continue
                self.pins_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.port_net = {}
        if definition is not None:
            for name, pin in definition["pins"].items():
                self.port_net[name] = pin["net"]
        else:
            self.port_net = read_verilog_ports(path)

    def direction(self, inst, pin):
        return self.directions.get(self.components.get(inst, ""), {}).get(pin, "INPUT")

    def master(self, inst):
        return self.components[inst]

    def net(self, inst, pin):
        return self.pins_of.get((inst, pin))

    def follow(self, net):
        """Loads reached from a net through buffers and inverters, with the inversion and delay cells."""
        reached = []
        todo = [(net, 0, 0)]
        seen = set()
        while todo:
            current, inverted, delays = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if PASS_CELL.match(master):
                    output = self.net(inst, "Y")
                    if output is not None:
                        todo.append((output, inverted ^ bool(INVERTER.match(master)),
                                     delays + bool(DELAY_CELL.match(master))))
                else:
                    reached.append((inst, pin, inverted, delays))
        ports = [name for name, port_net in self.port_net.items() if port_net in seen]
        return reached, ports

    def clock_group(self, inst, cache):
        """Walk a flop's clock back through buffers and clock gates to a group clock mux."""
        start = self.net(inst, "CLK")
        if start in cache:
            return cache[start]
        todo = [start]
        seen = set()
        group = None
        while todo and group is None:
            current = todo.pop(0)
            if current is None or current in seen or current not in self.driver:
                continue
            seen.add(current)
            driver, _ = self.driver[current]
            match = GROUP_MUX.search(driver)
            if match:
                group = int(match.group(1))
                break
            master = self.master(driver)
            if PLAIN_FLOP.match(master) or SCAN_FLOP.match(master):
                continue
            inputs = [pin for pin, kind in self.directions.get(master, {}).items() if kind == "INPUT"]
            if "CLK" in inputs:
                inputs = ["CLK"]
            todo.extend(self.net(driver, pin) for pin in inputs)
        cache[start] = group
        return group


def flops_off_chain(design, traced):
    """Flops that full scan must chain but that no chain holds."""
    return sorted(inst for inst, master in design.components.items()
                  if ANY_FLOP.match(master) and inst not in traced and not UNSCANNED.match(inst))


def read_verilog_ports(path):
    """Port bits of a flat netlist and the nets that an assign ties to them."""
    ports = {}
    assign = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;")
    with open(path) as netlist:
        for line in netlist:
            match = assign.match(line)
            if match:
                ports[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    for chain in range(CHAINS):
        ports.setdefault(f"scan_in[{chain}]", f"scan_in[{chain}]")
        ports.setdefault(f"scan_out[{chain}]", f"scan_out[{chain}]")
    return ports


def trace_chain(design, chain, cache, problems):
    """Rows of one chain from scan_in to scan_out, with the polarity of each stage."""
    rows = []
    reached, _ = design.follow(design.port_net[f"scan_in[{chain}]"])
    heads = [(inst, inverted) for inst, pin, inverted, _ in reached if pin == "D" and inst.startswith("scan_head_")]
    if len(heads) != 1:
        problems.append(f"chain {chain}: scan_in reaches {len(heads)} head registers")
        return rows, 0
    head, inverted = heads[0]
    polarity = inverted
    rows.append([chain, "head", design.clock_group(head, cache), polarity, head])

    current = head
    position = 0
    delay_cells = None
    while True:
        reached, ports = design.follow(design.net(current, "QN"))
        polarity ^= 1
        scan_next = [(inst, inverted, delays) for inst, pin, inverted, delays in reached
                     if (pin == "SI" and SCAN_FLOP.match(design.master(inst)))
                     or (pin == "D" and inst.startswith("scan_tail_"))]
        if current.startswith("scan_tail_"):
            if f"scan_out[{chain}]" not in ports:
                problems.append(f"chain {chain}: tail {current} does not reach scan_out[{chain}]")
            rows.append([chain, "out", 0, polarity, f"scan_out[{chain}]"])
            break
        if len(scan_next) != 1:
            problems.append(f"chain {chain}: {current} feeds {len(scan_next)} scan inputs")
            break
        successor, inverted, delays = scan_next[0]
        polarity ^= inverted
        if delay_cells is None:
            delay_cells = delays
        label = "tail" if successor.startswith("scan_tail_") else position
        rows.append([chain, label, design.clock_group(successor, cache), polarity, successor])
        if label != "tail":
            position += 1
        current = successor
    return rows, delay_cells or 0


def read_flow_map(path):
    """The flow's own map: {(chain, position): (group, polarity, instance)}."""
    entries = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:5] != ["chain", "position", "group", "polarity", "instance"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in table:
            chain, position, group, polarity, instance = line.rstrip("\n").split("\t")
            entries[(int(chain), position)] = (int(group), polarity, instance)
    return entries


def escaped(name):
    return name if SIMPLE_NAME.match(name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and write the stagger group map")
    parser.add_argument("design", help="routed or placed DEF, or a flat netlist (.v)")
    parser.add_argument("--flow-map", help="the stitch step's scan_map.tsv, checked against the trace")
    parser.add_argument("--run", default="unnamed", help="run label written into the header")
    parser.add_argument("--output", required=True, help="map to write")
    parser.add_argument("--probes", help="testbench include with a D and CLK probe for every scan flop")
    parser.add_argument("--low", type=float, default=22.0, help="least share of a group in percent")
    parser.add_argument("--high", type=float, default=28.0, help="largest share of a group in percent")
    args = parser.parse_args()

    print(f"scan_map: reading {args.design}")
    design = Design(args.design)
    problems = []
    cache = {}
    rows = []
    delay_cells = {}
    for chain in range(CHAINS):
        chain_rows, delay_cells[chain] = trace_chain(design, chain, cache, problems)
        rows.extend(chain_rows)
        flops = sum(1 for row in chain_rows if isinstance(row[1], int))
        print(f"  chain {chain:2d}: {flops:5d} scan flops, {delay_cells[chain]:3d} delay cells before the first")

    # Check every stage against its chain's group
    flop_rows = [row for row in rows if isinstance(row[1], int)]
    for chain, position, group, _, instance in rows:
        expected = 0 if position in ("head", "tail", "out") else chain // CHAINS_PER_GROUP
        if group != expected:
            problems.append(f"chain {chain} position {position}: {instance} is clocked by group {group}, not {expected}")

    # Every scan flop must sit in exactly one chain
    traced = {row[4] for row in flop_rows}
    scan_flops = {inst for inst, master in design.components.items() if SCAN_FLOP.match(master)}
    for inst in sorted(scan_flops - traced)[:10]:
        problems.append(f"scan flop {inst} is in no chain")
    if len(scan_flops - traced) > 10:
        problems.append(f"... {len(scan_flops - traced) - 10} more scan flops are in no chain")
    if len(traced) != len(flop_rows):
        problems.append("a scan flop appears twice in the chains")

    # Full scan: every other flop must be in a chain too
    missing = flops_off_chain(design, {row[4] for row in rows})
    print(f"  full scan: {len(missing)} flops outside the TAP and the reset synchronizers are in no chain")
    for inst in missing:
        print(f"    not scanned: {inst} ({design.master(inst)})")
        problems.append(f"flop {inst} is in no chain")

    # Compare with the stitch step's map
    if args.flow_map:
        flow = read_flow_map(args.flow_map)
        differences = 0
        for chain, position, group, polarity, instance in rows:
            if position == "out":
                continue
            key = (chain, str(position))
            wanted = (group, "inverted" if polarity else "same", instance)
            if flow.get(key) != wanted:
                differences += 1
                if differences <= 10:
                    problems.append(f"chain {chain} position {position}: traced {wanted}, stitch map {flow.get(key)}")
        if len(flow) != len(rows) - CHAINS:
            problems.append(f"stitch map has {len(flow)} rows, trace has {len(rows) - CHAINS}")
        print(f"  stitch map {args.flow_map}: {differences} differences")

    # Group balance
    counts = [0] * GROUPS
    for row in flop_rows:
        counts[row[2]] += 1
    total = sum(counts)
    summary = ["# group\tflops\tshare\tchains\tlengths"]
    for group in range(GROUPS):
        share = 100.0 * counts[group] / total if total else 0.0
        chains = range(group * CHAINS_PER_GROUP, (group + 1) * CHAINS_PER_GROUP)
        lengths = " ".join(str(sum(1 for row in flop_rows if row[0] == c)) for c in chains)
        summary.append(f"# {group}\t{counts[group]}\t{share:.1f}%\t{chains[0]}-{chains[-1]}\t{lengths}")
        verdict = "ok" if args.low <= share <= args.high else "out of range"
        print(f"  group {group}: {counts[group]:6d} scan flops, {share:5.1f}%  {verdict}")
        if verdict != "ok":
            problems.append(f"group {group} holds {share:.1f}% of the scan flops")

    summary.append("# chain\tgroup\tflops\tdelay cells\tscan_out against scan_in")
    for chain in range(CHAINS):
        out_rows = [row for row in rows if row[0] == chain and row[1] == "out"]
        flops = sum(1 for row in flop_rows if row[0] == chain)
        out_polarity = "inverted" if out_rows and out_rows[0][3] else "same"
        summary.append(f"# {chain}\t{chain // CHAINS_PER_GROUP}\t{flops}\t{delay_cells[chain]}\t{out_polarity}")

    # Write the map
    body = ["chain\tposition\tgroup\tpolarity\tinstance"]
    for chain, position, group, polarity, instance in rows:
        body.append(f"{chain}\t{position}\t{group}\t{'inverted' if polarity else 'same'}\t{instance}")
    digest = hashlib.sha256("\n".join(body).encode()).hexdigest()[:16]
    source = os.path.relpath(os.path.abspath(args.design), os.getcwd())
    design_hash = hashlib.sha256()
    with open(args.design, "rb") as design_file:
        for block in iter(lambda: design_file.read(1 << 20), b""):
            design_hash.update(block)
    header = [
        "# Stagger group map of kaersutite_ha. Generated by scripts/scan_map.py, do not edit.",
        f"# Run {args.run}, traced from {source} (sha256 {design_hash.hexdigest()[:16]}), map id {digest}",
        "# Polarity gives what a stage holds against the bit that entered scan_in. Row 'out' is the scan_out pin.",
        "#",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write("\n".join(header + summary + ["#"] + body) + "\n")
    print(f"  wrote {args.output} ({len(flop_rows)} scan flops, map id {digest})")

    # Write the probes for the shift testbench, in the order of the map
    if args.probes:
        with open(args.probes, "w") as probes:
            probes.write(f"// Scan flop probes, generated by scripts/scan_map.py from {source}\n\n")
            probes.write(f"localparam string SCAN_MAP_ID = \"{digest}\";\n")
            probes.write(f"localparam int SCAN_FLOPS = {len(flop_rows)};\n\n")
            probes.write("wire [SCAN_FLOPS-1:0] probe_d;\n")
            probes.write("wire [SCAN_FLOPS-1:0] probe_clk;\n\n")
            probes.write(f"wire [{GROUPS - 1}:0] probe_group_clk;\n\n")
            for group in range(GROUPS):
                muxes = [inst for inst, master in design.components.items()
                         if GROUP_MUX.search(inst) and int(GROUP_MUX.search(inst).group(1)) == group
                         and master.startswith("AO")]
                if len(muxes) != 1:
                    problems.append(f"group {group} has {len(muxes)} clock mux cells")
                    continue
                probes.write(f"assign probe_group_clk[{group}] = dut.{escaped(muxes[0])}.Y;\n")
            probes.write("\n")
            for index, row in enumerate(flop_rows):
                name = escaped(row[4])
                probes.write(f"assign probe_d[{index}] = dut.{name}.D;\n")
                probes.write(f"assign probe_clk[{index}] = dut.{name}.CLK;\n")
        print(f"  wrote {args.probes}")

    for problem in problems[:40]:
        print(f"  problem: {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
