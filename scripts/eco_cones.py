#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists."""

import argparse
import gzip
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import read_verilog  # noqa: E402

VECTORS_PER_BLOCK = 1024

# Shares of ones in the blocks of vectors: an AND of k random words gives
# 2**-k, an OR its complement, so that wide all-zero and all-one words of
# data occur often enough
BLOCK_WORDS = ((1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or"))


def read_liberty(paths):
    """Return {cell: {"kind": comb|leaf, "inputs": [...], "outputs": {pin: function}}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        with opener(path, "rt") as liberty:
            for line in liberty:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = {"kind": "comb", "inputs": [], "outputs": {}}
                    cells[match.group(1)] = cell
                elif cell is not None:
                    if re.match(r"(ff|latch|statetable|memory)\s*\(", text) or "clock_gating_integrated_cell" in text:
                        cell["kind"] = "leaf"
                    match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                    if match and depth == 2:
                        pin = match.group(1)
                    elif pin is not None and text.startswith("direction"):
                        if "input" in text:
                            cell["inputs"].append(pin)
                        elif "output" in text:
                            cell["outputs"].setdefault(pin, None)
                    elif pin is not None and re.match(r"function\s*:", text):
                        cell["outputs"][pin] = text.split('"')[1]
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    for cell in cells.values():
        if any(function is None for function in cell["outputs"].values()):
            cell["kind"] = "leaf"
    return cells


def compile_function(function, inputs):
    """Turn a Liberty function into a bit-parallel Python function of its inputs."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for word in set(re.findall(r"[A-Za-z_]\w*", expression)):
        if word not in inputs:
            raise ValueError(f"unknown pin {word} in {function}")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "-1", expression)
    return eval(f"lambda v: ({expression})")


def leaf_vector(name):
    """Random leaf values, the same for a name in both netlists."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for block, (count, kind) in enumerate(BLOCK_WORDS):
        word = generator.getrandbits(VECTORS_PER_BLOCK)
        for _ in range(count - 1):
            other = generator.getrandbits(VECTORS_PER_BLOCK)
            word = word & other if kind == "and" else word | other
        value |= word << (block * VECTORS_PER_BLOCK)
    return value


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.components, self.nets = read_verilog(path)
        self.cells = cells
        self.inputs, self.outputs = self.read_ports(path)
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                master = self.cells.get(self.components[inst])
                if master is None:
                    sys.exit(f"eco_cones: FAIL, no library cell {self.components[inst]} for {inst}")
                if pin in master["outputs"]:
                    self.driver[net] = (inst, pin)

    @staticmethod
    def read_ports(path):
        inputs, outputs = [], []
        text = open(path).read()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (inputs if kind == "input" else outputs).extend(bits)
        return inputs, outputs

    def is_leaf(self, inst):
        return self.cells[self.components[inst]]["kind"] == "leaf"

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port, with its net."""
        points = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if self.is_leaf(inst) and (inst, pin) != self.driver.get(net):
                    if pin not in self.cells[self.components[inst]]["inputs"]:
                        continue
                    points[f"{inst}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points

    def leaf_name(self, net):
        """Name of the register, macro or input port that drives a net, or None for a gate."""
        if net in self.driver:
            inst, pin = self.driver[net]
            if self.is_leaf(inst):
                return f"{inst}/{pin}"
            return None
        return f"port:{net}"

    def simulate(self, width):
        """Values of every net, leaves drawn at random by name."""
        values = {}
        order = self.gate_order()
        for net in self.nets:
            leaf = self.leaf_name(net)
            if leaf is not None:
                values[net] = leaf_vector(leaf)
        for port in self.inputs:
            values.setdefault(port, leaf_vector(f"port:{port}"))
        mask = (1 << width) - 1
        functions = {}
        for inst in order:
            master_name = self.components[inst]
            master = self.cells[master_name]
            pins = self.pins_of(inst)
            inputs = {pin: values.get(net, 0) for pin, net in pins.items() if pin in master["inputs"]}
            for pin, function in master["outputs"].items():
                if pin not in pins:
                    continue
                key = (master_name, pin)
                if key not in functions:
                    functions[key] = compile_function(function, master["inputs"])
                values[pins[pin]] = functions[key](inputs) & mask
        return values

    def pins_of(self, inst):
        if not hasattr(self, "_pins"):
            self._pins = {}
            for net, pins in self.nets.items():
                for name, pin in pins:
                    self._pins.setdefault(name, {})[pin] = net
        return self._pins.get(inst, {})

    def gate_order(self):
        """Combinational cells in topological order."""
        gates = [inst for inst in self.components if not self.is_leaf(inst)]
        waiting = {}
        users = {}
        for inst in gates:
            master = self.cells[self.components[inst]]
            count = 0
            for pin, net in self.pins_of(inst).items():
                if pin in master["inputs"] and net in self.driver and not self.is_leaf(self.driver[net][0]):
                    count += 1
                    users.setdefault(self.driver[net][0], []).append(inst)
            waiting[inst] = count
        ready = [inst for inst in gates if waiting[inst] == 0]
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            for user in users.get(inst, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(gates):
            sys.exit(f"eco_cones: combinational loop in {self.path}")
        return order

    def cone(self, net, cells, leaves):
        """Collect the gates behind a net back to registers, macros and ports."""
        stack = [net]
        while stack:
            net = stack.pop()
            leaf = self.leaf_name(net)
            if leaf is not None:
                leaves.add((net, leaf))
                continue
            inst, _ = self.driver[net]
            if inst in cells:
                continue
            cells.add(inst)
            master = self.cells[self.components[inst]]
            for pin, input_net in self.pins_of(inst).items():
                if pin in master["inputs"]:
                    stack.append(input_net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="cone file for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    print(f"eco_cones: {len(cells)} library cells read")
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    print(f"eco_cones: {len(old.components)} cells in {args.old}, {len(new.components)} in {args.new}")

    # Compare every endpoint's function on the same random leaf values
    width = VECTORS_PER_BLOCK * len(BLOCK_WORDS)
    old_values = old.simulate(width)
    new_values = new.simulate(width)
    old_points = old.endpoints()
    new_points = new.endpoints()
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        print(f"eco_cones: FAIL, endpoints differ: {only_old[:5]} only in the old, {only_new[:5]} only in the new")
        return 1
    changed = []
    for point in sorted(new_points):
        if old_values.get(old_points[point], 0) != new_values.get(new_points[point], 0):
            changed.append(point)
    print(f"eco_cones: {len(new_points)} endpoints compared on {width} random vectors, {len(changed)} changed")
    if not changed:
        print("eco_cones: FAIL, no endpoint changed")
        return 1

    # Collect the new netlist's cones of the changed endpoints
    cone_cells = set()
    leaves = set()
    for point in changed:
        new.cone(new_points[point], cone_cells, leaves)
    print(f"eco_cones: {len(cone_cells)} gates and {len(leaves)} leaves in the changed cones")

    # Write the cone file: leaves, cells, their pins, endpoints
    net_names = {}

    def net_name(net):
        if net not in net_names:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
        return net_names[net]

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {os.path.basename(args.new)} against {os.path.basename(args.old)}\n")
        for net, leaf in sorted(leaves, key=lambda item: item[1]):
            if leaf.startswith("port:"):
                out.write(f"leaf\t{net_name(net)}\tport\t{leaf[5:]}\n")
            else:
                inst, pin = leaf.rsplit("/", 1)
                out.write(f"leaf\t{net_name(net)}\tpin\t{inst}\t{pin}\n")
        for inst in sorted(cone_cells):
            name = args.prefix + inst.strip("_").replace("$", "_")
            out.write(f"cell\t{name}\t{new.components[inst]}\n")
            for pin, net in sorted(new.pins_of(inst).items()):
                out.write(f"pin\t{name}\t{pin}\t{net_name(net)}\n")
        for point in changed:
            net = new_points[point]
            if "/" in point:
                inst, pin = point.rsplit("/", 1)
                out.write(f"endpoint\tpin\t{inst}\t{pin}\t{net_name(net)}\n")
            else:
                out.write(f"endpoint\tport\t{point}\t-\t{net_name(net)}\n")

    with open(args.report, "w") as report:
        report.write(f"changed endpoints\t{len(changed)}\n")
        for point in changed:
            report.write(f"endpoint\t{point}\n")
        report.write(f"cone gates\t{len(cone_cells)}\n")
        report.write(f"cone leaves\t{len(leaves)}\n")
        for net, leaf in sorted(leaves, key=lambda item: item[1]):
            report.write(f"leaf\t{leaf}\n")
    print(f"eco_cones: cone file {args.out}, report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
