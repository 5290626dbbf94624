#!/usr/bin/env python3
# Abstract against the final layout

import argparse
import re
import sys


def def_pins(path):
    """Die size in microns, and each pin's direction and use, from a DEF."""
    pins = {}
    die = None
    units = None
    in_pins = False
    current = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = words[1]
                pins[current] = {"direction": None, "use": "SIGNAL"}
            if in_pins and current:
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pins[current][key.lower()] = words[words.index(key) + 1]
    if units is None or die is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return (die[0] / units, die[1] / units), pins


def lef_macro(path):
    """Size, pins with their direction, use and shapes, and obstructed layers of the one macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as abstract:
        for line in abstract:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                box = [float(word) for word in words[1:] if word != ";"]
                if pin:
                    pins[pin]["shapes"].append((layer, box))
                elif in_obs:
                    obstructions.setdefault(layer, []).append(box)
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[pin][words[0].lower()] = words[1]
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Check a LEF abstract against the DEF of its layout")
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("def_file", metavar="def", help="final DEF of the block")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7 M8 M9",
                        help="metal layers that the obstructions must cover")
    args = parser.parse_args()

    print(f"Checking {args.lef} against {args.def_file}")
    die, expected = def_pins(args.def_file)
    size, pins, obstructions = lef_macro(args.lef)
    faults = []

    # Outline
    if size is None or any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        faults.append(f"macro size {size} differs from the die {die}")

    # Every pin of the layout, with its direction, use and a shape
    for name, entry in sorted(expected.items()):
        if name not in pins:
            faults.append(f"pin {name} is missing")
            continue
        pin = pins[name]
        if pin["direction"] != entry["direction"]:
            faults.append(f"pin {name} is {pin['direction']}, the layout has {entry['direction']}")
        if (pin["use"] or "SIGNAL") != entry["use"]:
            faults.append(f"pin {name} is used as {pin['use']}, the layout has {entry['use']}")
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
    for name in sorted(set(pins) - set(expected)):
        faults.append(f"pin {name} is not in the layout")

    # Signal pins reach the outline, so the top can meet them there
    for name, pin in pins.items():
        if expected.get(name, {}).get("use") != "SIGNAL":
            continue
        touches = any(box[0] <= 0.0 or box[1] <= 0.0 or box[2] >= size[0] or box[3] >= size[1]
                      for _, box in pin["shapes"] if len(box) == 4)
        if not touches:
            faults.append(f"signal pin {name} does not reach the outline")

    # Obstructions on every metal layer
    for layer in args.layers.split():
        if layer not in obstructions:
            faults.append(f"no obstruction on {layer}")

    supplies = [name for name, entry in expected.items() if entry["use"] in ("POWER", "GROUND")]
    print(f"  {len(pins)} pins ({len(supplies)} supplies: {', '.join(sorted(supplies))}), "
          f"obstructions on {len(obstructions)} layers")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL: {len(faults)} faults in the abstract")
        return 1
    print("PASS: every pin, supply and metal layer is in the abstract")
    return 0


if __name__ == "__main__":
    sys.exit(main())
