#!/usr/bin/env python3
"""Hand-built cone of the completion queue's push flag, on the routed layout's nets."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from eco_cones import BLOCK_WORDS, VECTORS_PER_BLOCK, Netlist, base_name, compile_function, leaf_vector, read_liberty  # noqa: E402
from netlist_reader import read_def  # noqa: E402

ENTRIES = 200
PREFIX = "repair_queue_"
AND4 = "AND4x1_ASAP7_75t_R"
AND5 = "AND5x1_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"
NAND2 = "NAND2x1_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"
OR4 = "OR4x1_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"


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

    lines = []
    leaves = {}
    count = [0]
    anchors = []

    def leaf(net):
        leaves[net] = net
        return net

    def cell(master, pins, output="Y", anchor=None):
        count[0] += 1
        name = f"{PREFIX}{count[0]}"
        out = f"{PREFIX}n{count[0]}"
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
    low = [cell(AND4, {pin: literals[(bit, (index >> bit) & 1)] for pin, bit in zip(("A", "B", "C", "D"), range(4))},
                anchor=registers["u_completion.ack_tag[0]"])[0] for index in range(16)]
    high = [cell(AND5, dict({"A": valid}, **{pin: literals[(bit + 4, (index >> bit) & 1)]
                                             for pin, bit in zip(("B", "C", "D", "E"), range(4))}),
                 anchor=registers["u_completion.ack_tag[4]"])[0] for index in range(16)]

    # Each entry: its ack and an older count of zero
    terms = []
    for entry in range(ENTRIES):
        older = [registers[f"u_completion.entry[{entry}].older[{bit}]"] for bit in range(8)]
        if any("QN" not in start.pins_of(inst) for inst in older):
            print(f"repair_queue: an older count register of entry {entry} has no QN output")
            return 1
        # The halves are built anew, beside the registers, because the
        # layout's own gates of this kind are small and on critical paths
        halves = []
        for first_bit in (0, 4):
            net, _ = cell(AND4, {pin: leaf(output_net(inst))
                                 for pin, inst in zip(("A", "B", "C", "D"), older[first_bit:first_bit + 4])},
                          anchor=older[first_bit])
            halves.append(net)
        term, _ = cell(AND4, {"A": low[entry & 15], "B": high[entry >> 4], "C": halves[0], "D": halves[1]},
                       anchor=older[0])
        terms.append((term, positions.get(older[0], (0, 0))))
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

    # The flag register, clocked with commit_valid
    flag = new_registers["u_completion.commit_first"]
    commit_valid = registers["u_completion.commit_valid"]
    flag_qn = f"{PREFIX}first_n"
    lines.append(f"cell\t{flag}\t{new.components[flag]}")
    lines.append(f"pin\t{flag}\tD\t{first_d}")
    lines.append(f"pin\t{flag}\tCLK\t{leaf(start.pins_of(commit_valid)['CLK'])}")
    lines.append(f"pin\t{flag}\tQN\t{flag_qn}")

    # The push: the old push and either the flag or a pop of the committing
    # stream in the same cycle, which the old push already holds as a term
    slot_valid = register_value("u_completion.slot[0].valid")
    cpl_valid = register_value("u_completion.w_cpl_valid")
    cpl_ready = start_values["w_cpl_ready"]
    pop = slot_valid & ((mask & ~cpl_valid) | cpl_ready)
    same = mask
    for bit in range(5):
        same &= mask & ~(register_value(f"u_completion.slot[0].stream[{bit}]")
                         ^ register_value(f"u_completion.commit_stream[{bit}]"))
    first, _ = cell(INV, {"A": flag_qn})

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

    # Best, gate one input of that net's driver with the flag, off the pop's
    # path: the input for which this gives the new push is the stream's
    # queued term
    new_push = new_values["u_completion.push"]
    wanted = new_push if positive else mask & ~new_push
    flag_value = mask & ~leaf_vector(f"{base_name(flag)}/QN")
    driver, driver_pin = start.driver[root]
    master = start.cells[start.components[driver]]
    function = compile_function(master["outputs"][driver_pin], master["inputs"])
    inputs = {pin: start_values.get(net, 0) for pin, net in start.pins_of(driver).items() if pin in master["inputs"]}
    for pin, net in sorted(start.pins_of(driver).items()):
        if pin not in master["inputs"]:
            continue
        for gate, value in (("AND2x2_ASAP7_75t_SL", inputs[pin] & flag_value),
                            ("OR2x2_ASAP7_75t_SL", inputs[pin] | (mask & ~flag_value))):
            trial = dict(inputs)
            trial[pin] = value
            if function(trial) & mask == wanted:
                if gate.startswith("AND"):
                    gated, _ = cell(gate, {"A": leaf(net), "B": first}, anchor=driver)
                else:
                    gated, _ = cell(gate, {"A": leaf(net), "B": flag_qn}, anchor=driver)
                lines.append(f"endpoint\tpin\t{driver}\t{pin}\t{gated}")
                print(f"repair_queue: the old push's first gate {driver} takes the flag at its pin {pin}")
                return write(args.out, leaves, lines, anchors, count)

    # Neither the flag nor that pop, in one gate after the pop, which is late
    found = find(pop & same, "")
    if found is not None and found[1]:
        neither, _ = cell("NOR2x2_ASAP7_75t_SL", {"A": leaf(found[0]), "B": first})
    else:
        pop_found = find(pop, "the pop of the queue head")
        same_found = find(same, "the match of the popped and the committing stream")
        if pop_found is None or same_found is None:
            return 1
        inputs = []
        for net, polarity in (pop_found, same_found):
            inputs.append(leaf(net) if polarity else cell(INV, {"A": leaf(net)})[0])
        neither, _ = cell("AOI21x1_ASAP7_75t_SL", {"A1": inputs[0], "A2": inputs[1], "B": first})
    either, _ = cell(INV, {"A": neither})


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
