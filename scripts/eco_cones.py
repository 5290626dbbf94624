#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists."""

import argparse
import fnmatch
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
                    bus = re.match(r"bus\s*\(\s*\"?(\w+)\"?\s*\)", text)
                    if match and depth == 2:
                        pin = match.group(1)
                    elif bus and depth == 2:
                        pin = None
                        cell.setdefault("buses", {})[bus.group(1)] = None
                        bus_name = bus.group(1)
                    elif depth == 3 and text.startswith("direction") and pin is None and cell.get("buses"):
                        cell["buses"][bus_name] = "input" if "input" in text else "output"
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


def base_name(inst):
    """Register name without the cell type that synthesis appends, such as $_DFFE_PP_."""
    return re.sub(r"\$_[A-Z0-9_]+$", "", inst)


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
    def __init__(self, path, cells, bits=False):
        self.path = path
        self.bits = bits
        self.components, self.nets = read_verilog(path, bits)
        self.cells = cells
        self.inputs, self.outputs = self.read_ports(path)
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                master = self.cells.get(self.components[inst])
                if master is None:
                    sys.exit(f"eco_cones: FAIL, no library cell {self.components[inst]} for {inst}")
                if self.direction(master, pin) == "output":
                    self.driver[net] = (inst, pin)
        if bits:
            # Physical cells without signal pins, such as fill, play no part
            connected = {inst for pins in self.nets.values() for inst, _ in pins}
            self.components = {inst: master for inst, master in self.components.items() if inst in connected}

    def direction(self, master, pin):
        """input, output or None; bus bits only when buses are read bit by bit."""
        if pin in master["inputs"]:
            return "input"
        if pin in master["outputs"]:
            return "output"
        if self.bits:
            return master.get("buses", {}).get(pin.split("[")[0])
        return None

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

    def name(self, inst):
        """A leaf's name for comparing netlists: without its cell type when buses are read by bit."""
        return base_name(inst) if self.bits else inst

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port, with its net."""
        points = {}
        self.point_pins = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if self.is_leaf(inst) and (inst, pin) != self.driver.get(net):
                    if self.direction(self.cells[self.components[inst]], pin) != "input":
                        continue
                    points[f"{self.name(inst)}/{pin}"] = net
                    self.point_pins[f"{self.name(inst)}/{pin}"] = (inst, pin)
        for port in self.outputs:
            points[port] = port
        return points

    def leaf_name(self, net):
        """Name of the register, macro or input port that drives a net, or None for a gate."""
        if net in self.driver:
            inst, pin = self.driver[net]
            if self.is_leaf(inst):
                return f"{self.name(inst)}/{pin}"
            return None
        return f"port:{net}"

    def simulate(self, width, overrides=None, aliases=None):
        """Values of every net, leaves drawn at random by name, with some gate outputs forced and
        some leaves drawn under another leaf's name."""
        overrides = overrides or {}
        aliases = aliases or {}
        values = {}
        order = self.gate_order()
        for net in self.nets:
            leaf = self.leaf_name(net)
            if leaf is not None:
                alias = aliases.get(leaf, leaf)
                values[net] = (1 << width) - 1 if alias == "1" else 0 if alias == "0" else leaf_vector(alias)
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
                values[pins[pin]] = overrides.get(pins[pin], functions[key](inputs) & mask)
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
                if self.direction(master, pin) == "input" and net in self.driver and not self.is_leaf(self.driver[net][0]):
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
    parser.add_argument("--old", help="netlist of the routed layout's synthesis")
    parser.add_argument("--start", help="netlist of the routed layout itself, whose nets the cones may reuse")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--substitute", action="append", default=[],
                        help="NET:NEW_REGISTER=OLD: move every load of each layout net that computes the new "
                             "netlist's NET with OLD, a register or 0 or 1, in place of NEW_REGISTER, or its "
                             "complement, onto NET or its complement")
    parser.add_argument("--ignore", action="append", default=[],
                        help="pattern of endpoints that only the layout has or that scan changes")
    parser.add_argument("--leave", action="append", default=[],
                        help="pattern of endpoints and registers whose cones come from the --merge file")
    parser.add_argument("--merge", help="cone file of hand-built cones, checked and written with the found ones")
    parser.add_argument("--out", required=True, help="cone file for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if (args.old is None) == (args.start is None):
        parser.error("give exactly one of --old and --start")

    cells = read_liberty(args.lib)
    print(f"eco_cones: {len(cells)} library cells read")
    if args.start is not None:
        return match_layout(args, cells)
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


def fanout(netlist, roots):
    """Nets that depend on the given nets through gates."""
    seen = set(roots)
    stack = list(roots)
    while stack:
        net = stack.pop()
        for inst, pin in netlist.nets.get(net, []):
            if netlist.is_leaf(inst):
                continue
            master = netlist.cells[netlist.components[inst]]
            if netlist.direction(master, pin) != "input":
                continue
            for out_pin, out_net in netlist.pins_of(inst).items():
                if netlist.direction(master, out_pin) == "output" and out_net not in seen:
                    seen.add(out_net)
                    stack.append(out_net)
    return seen


def net_rank(netlist, net):
    """Preference among layout nets of one function: registers, gates, buffers, then ports."""
    if net not in netlist.driver:
        return 3
    inst, _ = netlist.driver[net]
    if netlist.is_leaf(inst):
        return 0
    return 2 if re.match(r"(BUF|HB)", netlist.components[inst]) else 1


def changed_points(start, start_values, new, new_values, ignore):
    """Endpoints whose function differs, and the endpoints that only the new netlist has."""
    start_points = start.endpoints()
    new_points = new.endpoints()
    only_start = [point for point in start_points if point not in new_points
                  and not any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore)]
    added = sorted(point for point in new_points if point not in start_points)
    changed = []
    for point in sorted(new_points):
        if point not in start_points or any(fnmatch.fnmatchcase(point, pattern) for pattern in ignore):
            continue
        if start_values.get(start_points[point], 0) != new_values.get(new_points[point], 0):
            changed.append(point)
    return changed, added, only_start


def match_layout(args, cells):
    """Cones of the changed endpoints, built on the routed layout's own nets."""
    start = Netlist(args.start, cells, bits=True)
    new = Netlist(args.new, cells, bits=True)
    print(f"eco_cones: {len(start.components)} cells in {args.start}, {len(new.components)} in {args.new}")
    width = VECTORS_PER_BLOCK * len(BLOCK_WORDS)
    mask = (1 << width) - 1
    new_values = new.simulate(width)
    start_values = start.simulate(width)

    # Find the layout nets of each substituted function, and force them to the new one
    complement = {}
    for net, value in new_values.items():
        complement.setdefault(mask & ~value, net)
    substitutes = []
    for pair in args.substitute:
        match = re.fullmatch(r"([^:]+):([^=]+)=(.+)", pair)
        if not match:
            print(f"eco_cones: FAIL, substitute {pair} is not NET:NEW_REGISTER=OLD_REGISTER")
            return 1
        new_net, new_register, old_register = match.groups()
        leaves = {new.leaf_name(net) for net in new.driver if new.leaf_name(net)}
        aliases = {leaf: old_register if old_register in ("0", "1") else old_register + leaf[len(new_register):]
                   for leaf in leaves if leaf.startswith(new_register + "/")}
        if new_net not in new.driver or not aliases:
            print(f"eco_cones: FAIL, substitute {pair} names a net or register that the new netlist does not have")
            return 1
        old_value = new.simulate(width, aliases=aliases)[new_net]
        old_net = f"{new_net} with {old_register}"
        new_inverse = complement.get(new_values[new_net])
        found = 0
        for net, value in start_values.items():
            if net not in start.driver or value not in (old_value, mask & ~old_value):
                continue
            target = new_net if value == old_value else new_inverse
            if target is None:
                print(f"eco_cones: FAIL, layout net {net} holds the complement of {old_net}, "
                      f"and the new netlist has no complement of {new_net}")
                return 1
            substitutes.append((net, target))
            found += 1
        print(f"eco_cones: {found} layout nets hold {old_net} or its complement")
        if not found:
            print(f"eco_cones: FAIL, no layout net holds the function of {old_net}")
            return 1
    # Loads that only pass the function on to another of these nets stay where they are
    substituted = {start_net for start_net, _ in substitutes}
    chain = {start.driver[net][0] for net in substituted}
    overrides = {start_net: new_values[new_net] for start_net, new_net in substitutes}
    patched_values = start.simulate(width, overrides)

    # Endpoints that still differ, and registers that the new netlist adds
    changed, added, only_start = changed_points(start, patched_values, new, new_values, args.ignore + args.leave)
    if only_start:
        print(f"eco_cones: FAIL, endpoints only in the layout: {only_start[:5]}")
        return 1
    start_names = {start.name(inst): inst for inst in start.components}
    added_registers = sorted({new.point_pins[point][0] for point in added if "/" in point
                              and not any(fnmatch.fnmatchcase(point, pattern) for pattern in args.leave)})
    for register in added_registers:
        if not new.is_leaf(register) or new.name(register) in start_names:
            print(f"eco_cones: FAIL, added endpoint {register} is not a new register")
            return 1
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added_registers)} registers added, "
          f"{len(substitutes)} nets substituted")
    if not changed and not added_registers and not substitutes and not args.merge:
        print("eco_cones: FAIL, no endpoint changed")
        return 1

    # Layout nets that cones may reuse, one for each function, outside the substituted loads' fan-out.
    # A substituted net keeps its old function, since only its loads move.
    excluded = fanout(start, [start_net for start_net, _ in substitutes])
    reuse = {}
    for start_net, _ in substitutes:
        excluded.discard(start_net)
        patched_values[start_net] = start_values[start_net]
    for net, value in patched_values.items():
        if net in excluded or value == 0 or value == mask:
            continue
        if net not in start.driver and net not in start.inputs:
            continue
        if value not in reuse or net_rank(start, net) < net_rank(start, reuse[value]):
            reuse[value] = net

    # An unchanged register's input is the same function in both netlists, however rare its ones
    new_points = new.endpoints()
    start_points = start.endpoints()
    same_inputs = {}
    for point, net in new_points.items():
        if "/" in point and point in start_points and point not in changed \
                and not any(fnmatch.fnmatchcase(point, pattern) for pattern in args.ignore) \
                and start_points[point] not in excluded and net in new.driver:
            same_inputs.setdefault(net, start_points[point])

    # Collect the new netlist's cones down to reused nets
    roots = []
    for point in changed:
        if "/" not in point:
            print(f"eco_cones: FAIL, output port {point} changed, which the layout script does not handle")
            return 1
        inst, pin = start.point_pins[point]
        roots.append((inst, pin, new_points[point]))
    for start_net, new_net in substitutes:
        for inst, pin in start.nets[start_net]:
            if (inst, pin) != start.driver[start_net] and inst not in chain:
                roots.append((inst, pin, new_net))
    cone_cells = set(added_registers)
    reused = {}
    clocks = {}
    stack = [root for _, _, root in roots]
    for register in added_registers:
        pins = new.pins_of(register)
        master = new.cells[new.components[register]]
        for pin, net in pins.items():
            if pin == "CLK":
                clocks[net] = register
            elif new.direction(master, pin) == "input":
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in reused or net in clocks:
            continue
        value = new_values.get(net, 0)
        if value in reuse:
            reused[net] = reuse[value]
            continue
        if net in same_inputs:
            reused[net] = same_inputs[net]
            continue
        if net not in new.driver:
            print(f"eco_cones: FAIL, new input {net} has no layout net")
            return 1
        inst, _ = new.driver[net]
        if inst in cone_cells:
            continue
        if new.is_leaf(inst):
            print(f"eco_cones: FAIL, {inst} drives a cone but has no layout net of the same function")
            return 1
        cone_cells.add(inst)
        master = new.cells[new.components[inst]]
        for pin, input_net in new.pins_of(inst).items():
            if new.direction(master, pin) == "input":
                stack.append(input_net)

    # Take each added register's clock from a register of the same clock net that the layout has
    clock_leaves = {}
    for net, register in clocks.items():
        partners = sorted((start_names[new.name(inst)] for inst, pin in new.nets[net]
                           if pin == "CLK" and new.name(inst) in start_names),
                          key=lambda inst: (-len(os.path.commonprefix([inst, register])), inst))
        if not partners:
            print(f"eco_cones: FAIL, no layout register shares the clock of {register}")
            return 1
        clock_leaves[net] = partners[0]
    print(f"eco_cones: {len(cone_cells)} new cells, {len(reused)} layout nets reused")

    # Check the result: the layout with the cones must match the new netlist everywhere
    names = {}

    def cell_name(inst):
        return inst if inst in added_registers else args.prefix + inst.strip("_").replace("$", "_")

    def net_name(net):
        if net in reused:
            return reused[net]
        if net in clock_leaves:
            return start.pins_of(clock_leaves[net])["CLK"]
        if net not in names:
            names[net] = f"{args.prefix}n{len(names)}"
        return names[net]

    patched = Netlist.__new__(Netlist)
    patched.path = "layout with cones"
    patched.bits = True
    patched.cells = cells
    patched.inputs, patched.outputs = start.inputs, start.outputs
    patched.components = dict(start.components)
    patched.nets = {net: list(pins) for net, pins in start.nets.items()}
    for inst, pin, root in roots:
        old_net = start.pins_of(inst)[pin]
        patched.nets[old_net].remove((inst, pin))
        patched.nets.setdefault(net_name(root), []).append((inst, pin))
    for inst in sorted(cone_cells):
        patched.components[cell_name(inst)] = new.components[inst]
        for pin, net in sorted(new.pins_of(inst).items()):
            patched.nets.setdefault(net_name(net), []).append((cell_name(inst), pin))
    merged = []
    if args.merge:
        merged = [line.rstrip("\n").split("\t") for line in open(args.merge) if line.strip() and not line.startswith("#")]
        for fields in merged:
            if fields[0] == "cell":
                patched.components[fields[1]] = fields[2]
            elif fields[0] == "pin":
                patched.nets.setdefault(fields[3], []).append((fields[1], fields[2]))
            elif fields[0] == "endpoint":
                inst, pin, net = fields[2], fields[3], fields[4]
                patched.nets[start.pins_of(inst)[pin]].remove((inst, pin))
                patched.nets.setdefault(net, []).append((inst, pin))
            elif fields[0] == "place":
                continue
            elif fields[0] != "leaf" or fields[2] != "net" or fields[1] != fields[3]:
                print(f"eco_cones: FAIL, unknown line in {args.merge}: {fields}")
                return 1
        print(f"eco_cones: {sum(1 for fields in merged if fields[0] == 'cell')} cells merged from {args.merge}")
    patched.driver = {}
    for net, pins in patched.nets.items():
        for inst, pin in pins:
            if patched.direction(cells[patched.components[inst]], pin) == "output":
                patched.driver[net] = (inst, pin)
    check_values = patched.simulate(width)
    remaining, missing, _ = changed_points(patched, check_values, new, new_values, args.ignore)
    if missing:
        print(f"eco_cones: FAIL, registers of the new netlist still missing: {missing[:5]}")
        return 1
    if remaining:
        print(f"eco_cones: FAIL, {len(remaining)} endpoints still differ with the cones in: {remaining[:5]}")
        return 1
    print(f"eco_cones: with the cones in, every endpoint matches the new netlist on {width} vectors")

    # Write the cone file: leaves, cells, their pins, endpoints
    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {os.path.basename(args.new)} on {os.path.basename(args.start)}\n")
        for net in sorted(set(reused) | set(clock_leaves), key=net_name):
            if net in clock_leaves:
                out.write(f"leaf\t{net_name(net)}\tpin\t{clock_leaves[net]}\tCLK\n")
            else:
                out.write(f"leaf\t{net_name(net)}\tnet\t{reused[net]}\n")
        for inst in sorted(cone_cells):
            out.write(f"cell\t{cell_name(inst)}\t{new.components[inst]}\n")
            for pin, net in sorted(new.pins_of(inst).items()):
                out.write(f"pin\t{cell_name(inst)}\t{pin}\t{net_name(net)}\n")
        for inst, pin, root in roots:
            out.write(f"endpoint\tpin\t{inst}\t{pin}\t{net_name(root)}\n")
        for fields in merged:
            out.write("\t".join(fields) + "\n")

    with open(args.report, "w") as report:
        report.write(f"changed endpoints\t{len(changed)}\n")
        for point in changed:
            inst, pin = start.point_pins[point]
            report.write(f"endpoint\t{inst}/{pin}\n")
        report.write(f"added registers\t{len(added_registers)}\n")
        for register in added_registers:
            report.write(f"register\t{register}\n")
        report.write(f"substituted nets\t{len(substitutes)}\n")
        for start_net, new_net in substitutes:
            report.write(f"substitute\t{start_net}\t{new_net}\t{len(start.nets[start_net]) - 1} loads\n")
        report.write(f"new cells\t{len(cone_cells)}\n")
        report.write(f"reused layout nets\t{len(reused)}\n")
    print(f"eco_cones: cone file {args.out}, report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
