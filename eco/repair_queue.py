#!/usr/bin/env python3
"""Hand-built cones of the completion queue's push flags, on the routed layout's nets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from eco_cones import BLOCK_WORDS, VECTORS_PER_BLOCK, Netlist, base_name, compile_function, leaf_vector, read_liberty  # noqa: E402
from netlist_reader import read_def  # noqa: E402

ENTRIES = 200
PREFIX = "repair_queue_"
AND3 = "AND3x1_ASAP7_75t_R"
AND4 = "AND4x1_ASAP7_75t_R"
AO31 = "AO31x2_ASAP7_75t_R"
XOR2 = "XOR2xp5_ASAP7_75t_R"
AND5 = "AND5x1_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"
NAND2 = "NAND2x1_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"
OR4 = "OR4x1_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
BUF = "BUFx2_ASAP7_75t_R"
FLAG_CLOCK_BUFFERS = 6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="cone file to write")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    start = Netlist(args.start, cells, bits=True)
    new = Netlist(args.new, cells, bits=True)
    width = VECTORS_PER_BLOCK * len(BLOCK_WORDS)
    mask = (1 << width) - 1
    start_values = start.simulate(width)
    new_values = new.simulate(width)
    print(f"repair_queue: {len(start.components)} cells in the layout, {len(new.components)} in the new netlist")

    # Nets of the layout by function, and registers by name without cell type
    by_value = {}
    for net, value in start_values.items():
        if net in start.driver and value not in (0, mask):
            by_value.setdefault(value, []).append(net)
    registers = {base_name(inst): inst for inst in start.components if start.is_leaf(inst)}
    new_registers = {base_name(inst): inst for inst in new.components if new.is_leaf(inst)}

    def output_net(inst):
        pins = start.pins_of(inst)
        return pins["QN"] if "QN" in pins else pins["Q"]

    def register_value(name):
        """Value of a register's Q, taken from its QN output."""
        inst = registers[name]
        value = start_values[output_net(inst)]
        return value if "Q" in start.pins_of(inst) else mask & ~value

    def find(value, what):
        """A layout net of this function and its polarity, or None."""
        for polarity, target in ((1, value), (0, mask & ~value)):
            if target in by_value:
                nets = sorted(by_value[target], key=lambda net: (start.is_leaf(start.driver[net][0]),
                              bool(re.match(r"(BUF|HB)", start.components[start.driver[net][0]])), net))
                return nets[0], polarity
        if what:
            print(f"repair_queue: no layout net computes {what}")
        return None

    # Positions of the registers, to group the OR tree by place
    design = read_def(args.def_file)
    positions = {name: place[1][:2] for name, place in design["components"].items()}

    def nearest(value, place, what):
        """The layout net of this function whose driver sits nearest to place,
        positive if there is one, else an inverter on the nearest complement."""
        for polarity, target in ((1, value), (0, mask & ~value)):
            nets = [net for net in by_value.get(target, []) if start.driver[net][0] in positions]
            if nets:
                net = min(nets, key=lambda net: (abs(positions[start.driver[net][0]][0] - place[0])
                                                 + abs(positions[start.driver[net][0]][1] - place[1]), net))
                return leaf(net) if polarity else cell(INV, {"A": leaf(net)}, anchor=start.driver[net][0])[0]
        print(f"repair_queue: no layout net computes {what}")
        return None

    lines = []
    leaves = {}
    count = [0]
    anchors = []

    def leaf(net):
        leaves[net] = net
        return net

    def cell(master, pins, output="Y", anchor=None, name=None):
        count[0] += 1
        out = f"{PREFIX}n{count[0]}"
        name = name or f"{PREFIX}{count[0]}"
        if anchor is not None:
            anchors.append(f"place\t{name}\t{anchor}")
        lines.append(f"cell\t{name}\t{master}")
        for pin, net in pins.items():
            lines.append(f"pin\t{name}\t{pin}\t{net}")
        lines.append(f"pin\t{name}\t{output}\t{out}")
        return out, name

    # Decode the acked entry from the ack registers, in halves of four bits,
    # with the valid bit in the upper half
    literals = {}
    for bit in range(8):
        inst = registers[f"u_completion.ack_tag[{bit}]"]
        if "QN" not in start.pins_of(inst):
            print(f"repair_queue: ack register {inst} has no QN output")
            return 1
        # One load on the register's output, which the ack check also reads
        literals[(bit, 1)], _ = cell(INV, {"A": leaf(output_net(inst))}, anchor=inst)
        literals[(bit, 0)], _ = cell(INV, {"A": literals[(bit, 1)]}, anchor=inst)
    valid_inst = registers["u_completion.ack_valid"]
    valid, _ = cell(INV, {"A": leaf(output_net(valid_inst))}, anchor=valid_inst)
    # The decoded lines sit at the median of their pins, among the entries
    # that they reach, rather than beside the ack registers at the edge
    low = [cell(AND4, {pin: literals[(bit, (index >> bit) & 1)] for pin, bit in zip(("A", "B", "C", "D"), range(4))})[0]
           for index in range(16)]
    high = [cell(AND5, dict({"A": valid}, **{pin: literals[(bit + 4, (index >> bit) & 1)]
                                             for pin, bit in zip(("B", "C", "D", "E"), range(4))}))[0]
            for index in range(16)]

    # Each entry: its ack and an older count of zero (the first terms), and
    # its ack and an older count of at most one (the second terms)
    terms = []
    seconds = []
    for entry in range(ENTRIES):
        older = [registers[f"u_completion.entry[{entry}].older[{bit}]"] for bit in range(8)]
        if any("QN" not in start.pins_of(inst) for inst in older):
            print(f"repair_queue: an older count register of entry {entry} has no QN output")
            return 1
        # The parts are built anew, beside the registers, because the
        # layout's own gates of this kind are small and on critical paths
        upper, _ = cell(AND4, {pin: leaf(output_net(inst))
                               for pin, inst in zip(("A", "B", "C", "D"), older[4:8])}, anchor=older[4])
        lower, _ = cell(AND3, {pin: leaf(output_net(inst))
                               for pin, inst in zip(("A", "B", "C"), older[1:4])}, anchor=older[1])
        place = positions.get(older[0], (0, 0))
        # The entry's ack once, so that each decoded line has one load for
        # each entry, as for a single flag
        acked, _ = cell(AND2, {"A": low[entry & 15], "B": high[entry >> 4]}, anchor=older[0])
        term, _ = cell(AND4, {"A": acked, "B": lower, "C": upper, "D": leaf(output_net(older[0]))},
                       anchor=older[0])
        terms.append((term, place))
        second, _ = cell(AND3, {"A": acked, "B": lower, "C": upper}, anchor=older[1])
        seconds.append((second, place))
    print(f"repair_queue: {ENTRIES} entries")

    # OR tree by place: split the terms in two along their longer spread until four remain
    def tree(group):
        if len(group) <= 4:
            pins = {pin: net for pin, (net, _) in zip(("A", "B", "C", "D"), group)}
            if len(group) == 1:
                return group[0][0]
            if len(group) == 2:
                return cell(OR2, pins)[0]
            for pin in ("C", "D")[len(group) - 2:]:
                pins[pin] = pins["A"]
            return cell(OR4, pins)[0]
        xs = [place[0] for _, place in group]
        ys = [place[1] for _, place in group]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        group = sorted(group, key=lambda item: item[1][axis])
        quarter = (len(group) + 3) // 4
        parts = [group[i:i + quarter] for i in range(0, len(group), quarter)]
        outputs = [(tree(part), part[len(part) // 2][1]) for part in parts]
        return tree(outputs)

    first_d = tree(terms)
    second_d = tree(seconds)

    # The flag registers and the others of the commit stage, clocked with
    # commit_valid
    commit_valid = registers["u_completion.commit_valid"]
    clock = leaf(start.pins_of(commit_valid)["CLK"])

    def register(name, d, clock=clock):
        """A new register of the patched synthesis, its positive output."""
        inst = new_registers[name]
        qn = f"{PREFIX}{name.split('.')[-1].replace('[', '_').replace(']', '')}_n"
        lines.append(f"cell\t{inst}\t{new.components[inst]}")
        lines.append(f"pin\t{inst}\tD\t{d}")
        lines.append(f"pin\t{inst}\tCLK\t{clock}")
        lines.append(f"pin\t{inst}\tQN\t{qn}")
        anchors.append(f"place\t{inst}\t{commit_valid}")
        return cell(INV, {"A": qn}, anchor=commit_valid)[0], qn

    def q_net(inst):
        """A net of a layout register's value."""
        if "Q" in start.pins_of(inst):
            return leaf(start.pins_of(inst)["Q"])
        return cell(INV, {"A": leaf(start.pins_of(inst)["QN"])}, anchor=inst)[0]

    # The two flags take the clock later, through a chain of buffers, so
    # that their reductions over the tracker get part of the commit stage's
    # slack: the flags' own paths to the push end within the commit stage
    # with about 290 ps in hand
    late_clock = clock
    for index in range(FLAG_CLOCK_BUFFERS):
        late_clock, _ = cell(BUF, {"A": late_clock}, anchor=commit_valid, name=f"{PREFIX}flag_clock_{index}")
    first, _ = register("u_completion.commit_first", first_d, late_clock)
    second, _ = register("u_completion.commit_second", second_d, late_clock)

    # The stream of the commit before, and its compare with this commit's
    equal = []
    for bit in range(5):
        # One load on the register's output, which the entries' same-stream
        # compare reads on the slice's worst path
        stream_inst = registers[f"u_completion.commit_stream[{bit}]"]
        stream = q_net(stream_inst)
        _, last_n = register(f"u_completion.last_stream[{bit}]", stream)
        equal.append(cell(XOR2, {"A": last_n, "B": stream}, anchor=stream_inst)[0])
    same_stream, _ = cell(AND5, dict(zip(("A", "B", "C", "D", "E"), equal)), anchor=commit_valid)

    # The commit readies a run: a first flag, or a second flag behind a
    # commit of the same stream in the cycle before that readied a run. The
    # register of that holds it under the slice's reset, as synthesis does,
    # from the layout's reset net nearest to it.
    def flag_value(name):
        return mask & ~leaf_vector(f"{base_name(new_registers[name])}/QN")

    equal_value = mask
    for bit in range(5):
        equal_value &= mask & ~(flag_value(f"u_completion.last_stream[{bit}]")
                                ^ register_value(f"u_completion.commit_stream[{bit}]"))
    ready_value = flag_value("u_completion.commit_first") | (
        flag_value("u_completion.commit_second") & flag_value("u_completion.last_ready") & equal_value)
    valid_value = register_value("u_completion.commit_valid")
    last_ready_inst = new_registers["u_completion.last_ready"]
    last_gate = new.driver[new.pins_of(last_ready_inst)["D"]][0]
    others = [new_values.get(net, 0) for pin, net in sorted(new.pins_of(last_gate).items())
              if new.direction(new.cells[new.components[last_gate]], pin) == "input"
              and new_values.get(net, 0) not in (valid_value, mask & ~valid_value, ready_value, mask & ~ready_value)]
    if len(others) != 1:
        print(f"repair_queue: {len(others)} inputs of the synthesized gate before last_ready are neither "
              "commit_valid nor the ready flag, one expected")
        return 1
    reset_net = nearest(others[0], positions.get(commit_valid, (0, 0)), "the slice's reset")
    if reset_net is None:
        return 1
    last_ready_placeholder = f"{PREFIX}last_ready_q"
    ready, _ = cell(AO31, {"A1": second, "A2": last_ready_placeholder, "A3": same_stream, "B": first},
                    anchor=commit_valid)
    last_ready_d, _ = cell(AND3, {"A": reset_net, "B": q_net(commit_valid), "C": ready}, anchor=commit_valid)
    last_ready, _ = register("u_completion.last_ready", last_ready_d)
    lines[:] = [line.replace(last_ready_placeholder, last_ready) for line in lines]

    # Find where the layout first computes the old push: the net of that
    # function whose driver reads no other net of it
    old_push = new_values["u_completion.push_any"]
    class_nets = {net for net, value in start_values.items() if net in start.driver
                  and value in (old_push, mask & ~old_push)}
    roots = [net for net in class_nets
             if not any(input_net in class_nets for pin, input_net in start.pins_of(start.driver[net][0]).items()
                        if start.direction(start.cells[start.components[start.driver[net][0]]], pin) == "input")]
    if len(roots) != 1:
        print(f"repair_queue: {len(roots)} layout nets compute the old push first, one expected")
        return 1
    root = roots[0]
    positive = start_values[root] == old_push

    # Best, gate input nets of that net's driver with the ready flag, off the
    # pop's path, where this gives the new push: each input pin alone, then
    # each input net at every pin of the driver that it reaches
    new_push = new_values["u_completion.push"]
    wanted = new_push if positive else mask & ~new_push
    driver, driver_pin = start.driver[root]
    master = start.cells[start.components[driver]]
    function = compile_function(master["outputs"][driver_pin], master["inputs"])
    pins = [(pin, net) for pin, net in sorted(start.pins_of(driver).items()) if pin in master["inputs"]]
    inputs = {pin: start_values.get(net, 0) for pin, net in pins}
    sites = [[pin] for pin, _ in pins]
    for net in sorted({net for _, net in pins}):
        shared = [pin for pin, other in pins if other == net]
        if len(shared) > 1:
            sites.append(shared)
    for site in sites:
        net = dict(pins)[site[0]]
        for gate, value in ((AND2, inputs[site[0]] & ready_value),
                            (OR2, inputs[site[0]] | (mask & ~ready_value))):
            trial = dict(inputs)
            for pin in site:
                trial[pin] = value
            if function(trial) & mask != wanted:
                continue
            if gate == AND2:
                gated, _ = cell(gate, {"A": leaf(net), "B": ready}, anchor=driver)
            else:
                not_ready, _ = cell(INV, {"A": ready}, anchor=commit_valid)
                gated, _ = cell(gate, {"A": leaf(net), "B": not_ready}, anchor=driver)
            for pin in site:
                lines.append(f"endpoint\tpin\t{driver}\t{pin}\t{gated}")
            print(f"repair_queue: the old push's first gate {driver} takes the flag at its pins {' '.join(site)}")
            return write(args.out, leaves, lines, anchors, count)

    # Else the flag gates the old push itself, after the pop, which is late
    print(f"repair_queue: no input of the old push's first gate {driver} takes the flag; it gates the push")
    either = ready
    neither, _ = cell(INV, {"A": ready}, anchor=commit_valid)

    # Take the new term in at the first inverter or buffer after that net,
    # so that the layout's buffer tree of the push stays as it is, or at the
    # net itself
    loads = [(inst, pin) for inst, pin in start.nets[root] if (inst, pin) != start.driver[root]]
    first = loads[0][0] if len(loads) == 1 else None
    if first is not None and re.match(r"(INV|BUF)", start.components[first]):
        out = [net for pin, net in start.pins_of(first).items()
               if start.direction(start.cells[start.components[first]], pin) == "output"][0]
        inverting = start.components[first].startswith("INV")
        out_positive = positive != inverting
        if out_positive:
            master, pins = ("NOR2x2_ASAP7_75t_SL", {"A": leaf(root), "B": neither}) if inverting else \
                ("AND2x4_ASAP7_75t_SL", {"A": leaf(root), "B": either})
        else:
            master, pins = ("NAND2x2_ASAP7_75t_SL", {"A": leaf(root), "B": either}) if inverting else \
                ("OR2x4_ASAP7_75t_SL", {"A": leaf(root), "B": neither})
        target, _ = cell(master, pins, anchor=start.driver[root][0])
        moved_net = out
    else:
        master, pins = ("AND2x4_ASAP7_75t_SL", {"A": leaf(root), "B": either}) if positive else \
            ("OR2x4_ASAP7_75t_SL", {"A": leaf(root), "B": neither})
        target, _ = cell(master, pins, anchor=start.driver[root][0])
        moved_net = root
    moved = 0
    for inst, pin in start.nets[moved_net]:
        if (inst, pin) == start.driver[moved_net]:
            continue
        lines.append(f"endpoint\tpin\t{inst}\t{pin}\t{target}")
        moved += 1
    print(f"repair_queue: {len(class_nets)} layout nets hold the old push, first {root}; "
          f"{moved} loads of {moved_net} moved onto {master}")

    return write(args.out, leaves, lines, anchors, count)


def write(path, leaves, lines, anchors, count):
    """Write the cone file."""
    with open(path, "w") as out:
        out.write("# generated by eco/repair_queue.py\n")
        for net in sorted(leaves):
            out.write(f"leaf\t{net}\tnet\t{net}\n")
        for line in lines + anchors:
            out.write(line + "\n")
    print(f"repair_queue: {count[0] + 1} new cells, cone file {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
