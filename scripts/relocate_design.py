#!/usr/bin/env python3
"""Point a design file's sources at a patched copy of them."""

import json
import os
import sys


def relocate(path, folder):
    """Paths that the copy holds move into it; the others stay."""
    copied = os.path.join(folder, path)
    return copied if os.path.isfile(copied) else path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: relocate_design.py DESIGN_JSON COPY_FOLDER")
    source, folder = sys.argv[1], sys.argv[2]
    with open(os.path.join(folder, os.path.basename(source))) as handle:
        design = json.load(handle)
    moved = 0
    design["files"] = [relocate(path, folder) for path in design["files"]]
    design["bench"]["files"] = [relocate(path, folder) for path in design["bench"]["files"]]
    design["model"] = relocate(design["model"], folder)
    for path in design["files"] + design["bench"]["files"] + [design["model"]]:
        moved += path.startswith(folder)
    if moved == 0:
        sys.exit(f"relocate_design: FAIL, no source of {source} lies in {folder}")
    json.dump(design, sys.stdout, indent=1)
    sys.stdout.write("\n")
    print(f"relocate_design: {moved} paths point into {folder}", file=sys.stderr)


if __name__ == "__main__":
    main()
