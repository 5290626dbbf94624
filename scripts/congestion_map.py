#!/usr/bin/env python3
"""Global route congestion map"""

import subprocess
import sys

import numpy as np


def colour(ratio):
    # Blue below half use, through green and yellow to red at full use
    stops = np.array([[0.0, 0.0, 0.0, 0.35], [0.5, 0.0, 0.2, 0.8], [0.75, 0.0, 0.8, 0.3],
                      [0.9, 0.95, 0.9, 0.0], [1.0, 1.0, 0.1, 0.0]])
    rgb = np.zeros(ratio.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = np.interp(ratio, stops[:, 0], stops[:, channel + 1])
    return rgb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py USAGE.tsv OUT.png")
    usage_path, png_path = sys.argv[1:]

    # Read the gcell usage
    die = grid = None
    macros = []
    ratio = {}
    overflow = {}
    with open(usage_path) as usage:
        for number, line in enumerate(usage, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1:3])
            elif fields[0] == "grid":
                grid = (int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4]))
                for direction in ("H", "V"):
                    ratio[direction] = np.zeros((grid[1], grid[0]))
                    overflow[direction] = np.zeros((grid[1], grid[0]), dtype=int)
            elif fields[0] == "macro":
                macros.append(tuple(float(value) for value in fields[2:6]))
            elif len(fields) == 5 and fields[0].startswith("M") and grid:
                layer = int(fields[0][1:])
                direction = "H" if layer % 2 == 0 else "V"
                i, j = int(fields[1]), int(fields[2])
                capacity, used = float(fields[3]), float(fields[4])
                if capacity <= 0:
                    continue
                value = used / capacity
                ratio[direction][j, i] = max(ratio[direction][j, i], value)
                if used > capacity:
                    overflow[direction][j, i] += int(used - capacity)
            else:
                sys.exit(f"{usage_path}:{number}: line not understood: {line.strip()}")
    if not die or not grid:
        sys.exit(f"{usage_path}: no die or grid line")

    # Draw both directions side by side, north up
    scale = 3
    panels = []
    for direction in ("H", "V"):
        image = colour(np.clip(ratio[direction], 0, 1))
        image[overflow[direction] > 0] = (1.0, 1.0, 1.0)
        image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
        for x0, y0, x1, y1 in macros:
            i0, i1 = int(x0 / grid[2] * scale), int(x1 / grid[2] * scale)
            j0, j1 = int(y0 / grid[3] * scale), int(y1 / grid[3] * scale)
            image[j0:j1, i0:i1] = (0.45, 0.45, 0.45)
        panels.append(image[::-1])
        print(f"{direction}: {int((overflow[direction] > 0).sum())} gcells over capacity, "
              f"{int(overflow[direction].sum())} tracks; {int((ratio[direction] > 0.9).sum())} gcells above 90%")
    gap = np.ones((panels[0].shape[0], 12, 3))
    picture = (np.concatenate([panels[0], gap, panels[1]], axis=1) * 255).astype(np.uint8)

    # Write a PPM and convert it
    ppm_path = png_path + ".ppm"
    with open(ppm_path, "wb") as ppm:
        ppm.write(f"P6 {picture.shape[1]} {picture.shape[0]} 255\n".encode())
        ppm.write(picture.tobytes())
    subprocess.run(["convert", ppm_path, png_path], check=True)
    subprocess.run(["rm", "-f", ppm_path], check=True)
    print(f"Congestion map written to {png_path}")


if __name__ == "__main__":
    main()
