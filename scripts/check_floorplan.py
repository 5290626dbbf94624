#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import read_def, read_lefs

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LEGAL_ORIENTS = {"N", "S", "FN", "FS"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# Pin sides: (edge, half) for each pattern, first match wins
PIN_SIDES = [
    (r"^w_beat", "west", "lower"),
    (r"^(w_hdr|w_cpl|w_credit)", "west", "upper"),
    (r"^(e_req_data|e_req_be)", "east", "lower"),
    (r"^(e_req_hdr|e_req_valid|e_req_ready|e_req_last|e_ack)", "east", "upper"),
    (r"^(ahb_|hclk$|hresetn$|tap_|tck$|trst_n$|scan_|clk$|rst_n$)", "north", "any"),
]

# Flops that stay out of the scan chains: the TAP, the reset synchronizers
# and the chains' own head and tail flops
UNSCANNED = re.compile(r"^u_tap\.|rst_sync|^scan_(head|tail)_")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"  {'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        include = re.match(r"^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_settings(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--util-low", type=float, default=55.0)
    parser.add_argument("--util-high", type=float, default=75.0)
    args = parser.parse_args()

    print(f"Reading {args.config} and {args.def_file}")
    settings = read_settings(args.config)
    design = read_def(args.def_file)
    masters = read_lefs()
    units = design["units"]
    checker = Checker()

    def um(value):
        return value / units

    # Outline
    print("Outline")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = design["rows"]
    if not rows:
        checker.check(False, "the DEF has rows")
        return 1
    row_height = int(round(0.27 * units))
    core_x0 = min(row[2] for row in rows)
    core_y0 = min(row[3] for row in rows)
    core_x1 = max(row[5] for row in rows)
    core_y1 = max(row[3] for row in rows) + row_height
    core_width = um(core_x1 - core_x0)
    core_height = um(core_y1 - core_y0)
    aspect = core_width / core_height
    checker.check(abs(aspect - 2.0) < 0.01, f"core {core_width:.3f} x {core_height:.3f} um, aspect {aspect:.3f} (2:1)")

    cell_area = 0.0
    macro_area = 0.0
    macros = []
    cells = []
    for name, (master, place) in design["components"].items():
        info = masters.get(master)
        if info is None:
            checker.check(False, f"{name}: master {master} has no LEF")
            continue
        width, height = info["size"]
        if info["class"].startswith("BLOCK"):
            macro_area += width * height
            macros.append((name, master, place, width, height))
        elif not PHYSICAL.match(master):
            cell_area += width * height
            cells.append((name, master, place, width, height))
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    checker.check(args.util_low <= utilization <= args.util_high,
                  f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2), "
                  f"bounds {args.util_low:.0f} to {args.util_high:.0f}%")
    checker.check(all(place for _, _, place, _, _ in cells + macros), "every instance is placed")

    # Macros
    print("SRAMs")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    channel = float(settings.get("WRITE_BUFFER_CHANNEL_UM", "0"))
    banks = {}
    payload = []
    boxes = []
    bad_orient = []
    outside = []
    for name, master, place, width, height in macros:
        x, y, orient = place
        box = (um(x), um(y), um(x) + width, um(y) + height)
        boxes.append((name, box))
        if orient not in LEGAL_ORIENTS:
            bad_orient.append(f"{name} {orient}")
        if box[0] < um(core_x0) - 1e-6 or box[2] > um(core_x1) + 1e-6 \
                or box[1] < um(core_y0) - 1e-6 or box[3] > um(core_y1) + 1e-6:
            outside.append(name)
        if name.startswith("u_write_buffer.") and master == "fakeram7_256x32":
            slice_match = re.search(r"slice\D*(\d+)", name)
            bank_match = re.search(r"bank\D*(\d+)", name)
            banks[(int(slice_match.group(1)), int(bank_match.group(1)))] = (box, orient)
        elif name.startswith("u_payload."):
            payload.append((name, box, orient))
    checker.check(not bad_orient, f"{len(macros)} SRAMs in R0, MY, MX or R180"
                  + (f"; not {bad_orient[0]}" if bad_orient else ""))
    checker.check(not outside, "every SRAM inside the core" + (f"; not {outside[0]}" if outside else ""))
    checker.check(len(banks) == 18, f"{len(banks)} write buffer SRAMs (18)")
    checker.check(len(payload) == 3, f"{len(payload)} payload SRAMs (3)")

    misplaced = []
    for (slice_index, bank), (box, orient) in sorted(banks.items()):
        expected = "FN" if bank == 0 else "N"
        if abs(box[1] - um(core_y0)) > 0.05 or orient != expected:
            misplaced.append(f"slice {slice_index} bank {bank} ({ORIENT_NAMES.get(orient, orient)} at y {box[1]:.3f})")
    checker.check(not misplaced, "write buffer flush with the south edge, bank 0 in MY and bank 1 in R0"
                  + (f"; not {misplaced[0]}" if misplaced else ""))
    gaps = []
    for slice_index in sorted({s for s, _ in banks}):
        if (slice_index, 0) not in banks or (slice_index, 1) not in banks:
            gaps.append(f"slice {slice_index} incomplete")
            continue
        left = banks[(slice_index, 0)][0]
        right = banks[(slice_index, 1)][0]
        gap = right[0] - left[2]
        if abs(gap - channel) > 0.06 or abs(left[1] - right[1]) > 0.05:
            gaps.append(f"slice {slice_index} across {gap:.2f} um")
    checker.check(not gaps, f"each slice's banks face each other across the {channel} um channel"
                  + (f"; not {gaps[0]}" if gaps else ""))
    centre = um(die_x0 + die_x1) / 2
    off = [name for name, box, _ in payload if abs(box[3] - um(core_y1)) > 0.05 or box[0] <= centre]
    checker.check(not off, "payload flush with the north edge, east of the centre" + (f"; not {off[0]}" if off else ""))

    # Keep-outs
    print("Keep-outs")
    intruders = []
    for name, master, place, width, height in cells:
        if not place:
            continue
        x0, y0 = um(place[0]), um(place[1])
        x1, y1 = x0 + width, y0 + height
        for macro, box in boxes:
            if x0 < box[2] + halo_x - 1e-6 and x1 > box[0] - halo_x + 1e-6 \
                    and y0 < box[3] + halo_y - 1e-6 and y1 > box[1] - halo_y + 1e-6:
                intruders.append((name, macro))
                break
    checker.check(not intruders, f"no cell within the halo ({halo_x} x {halo_y} um) of an SRAM"
                  + (f", {len(intruders)} do, such as {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))
    narrow = []
    for name, box in boxes:
        for other, other_box in boxes:
            if other == name or other_box[0] < box[2] - 1e-6:
                continue
            overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
            gap = other_box[0] - box[2]
            if overlap > 0 and 2 * halo_x < gap < 14.0:
                narrow.append((name, other, gap))
    checker.check(not narrow, "every channel between SRAMs is blocked or at least 14 um wide"
                  + (f", not {narrow[0][0]} to {narrow[0][1]} ({narrow[0][2]:.2f} um)" if narrow else ""))

    # Pins
    print("Pins")
    mid_y = um(die_y0 + die_y1) / 2
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["place"]:
            wrong.append(f"{name} unplaced")
            continue
        x, y = um(pin["place"][0]), um(pin["place"][1])
        edge = ("west" if abs(x - um(die_x0)) < 0.5 else "east" if abs(x - um(die_x1)) < 0.5
                else "north" if abs(y - um(die_y1)) < 0.5 else "south")
        half = "upper" if y >= mid_y else "lower"
        for pattern, want_edge, want_half in PIN_SIDES:
            if re.match(pattern, name):
                if edge != want_edge or (want_half != "any" and half != want_half):
                    wrong.append(f"{name} on the {edge} edge, {half} half")
                break
        else:
            wrong.append(f"{name} has no side in the table")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    signal_pins = [p for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")]
    checker.check(not wrong, f"{len(signal_pins)} pins on their sides and on M1 to M7"
                  + (f"; {len(wrong)} not, such as {wrong[0]}" if wrong else ""))

    # Routing layers
    print("Routing layers")
    checker.check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (M7)")
    checker.check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}")
    high = [net for net, layers in design.get("net_layers", {}).items() if layers - set(SIGNAL_LAYERS)]
    checker.check(not high, "no signal wire above M7" + (f", {len(high)} nets, such as {high[0]}" if high else ""))

    # Scan
    print("Scan")
    flops = [(name, master) for name, master, _, _, _ in cells if master.startswith(("DFF", "SDF"))]
    scan = [name for name, master in flops if master.startswith("SDF")]
    plain = [name for name, master in flops if not master.startswith("SDF")]
    stray = [name for name in plain if not UNSCANNED.search(name)]
    share = 100.0 * len(scan) / len(flops) if flops else 0.0
    print(f"       {len(scan)} scan flops of {len(flops)} flops ({share:.2f}%), {len(plain)} plain")
    checker.check(bool(scan), "the design has scan flops")
    checker.check(not stray, "only the TAP, the reset synchronizers and the chain ends are plain flops"
                  + (f"; {len(stray)} others do, such as {stray[0]}" if stray else ""))

    print("FAIL" if checker.failures else "PASS")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
