#!/usr/bin/env python3
# Flattened copy of a mode's constraints

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def commands(path):
    """Yield each command of an SDC file, with backslash continuations joined."""
    with open(path) as sdc:
        pending = ""
        for line in sdc:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            yield pending + line
            pending = ""
        if pending:
            yield pending


def flatten(path, root, drop, removed, depth=0):
    if depth > 8:
        raise RuntimeError(f"sources nest too deep at {path}")
    lines = []
    for command in commands(path):
        words = command.split()
        name = words[0] if words else ""

        # Inline the project's own files, and keep absolute sources as they are
        match = SOURCE.match(command)
        if match and not os.path.isabs(match.group(1)):
            included = os.path.join(root, match.group(1))
            if not os.path.isfile(included):
                raise RuntimeError(f"{path} sources {match.group(1)}, which is missing")
            lines.append(f"# Begin of {match.group(1)}")
            lines.extend(flatten(included, root, drop, removed, depth + 1))
            lines.append(f"# End of {match.group(1)}")
            continue

        # Leave out the commands named by --drop
        if name in drop:
            removed.append(f"{os.path.relpath(path, root)}: {command.strip()}")
            lines.append(f"# Removed for the timing model: {command.strip()}")
            continue
        lines.append(command)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write an SDC with its relative sources inlined")
    parser.add_argument("sdc", help="mode SDC, as the flow reads it from the project root")
    parser.add_argument("output", help="flattened SDC to write")
    parser.add_argument("--root", default=".", help="folder that relative sources count from")
    parser.add_argument("--drop", action="append", default=[], help="command to leave out; must occur")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    print(f"Flattening {args.sdc}")
    removed = []
    try:
        lines = flatten(os.path.join(root, args.sdc), root, set(args.drop), removed)
    except (OSError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1

    # A drop that matched nothing means the constraints changed under us
    for command in args.drop:
        if not any(f": {command}" in line for line in removed):
            print(f"FAIL: {args.sdc} has no {command} to remove")
            return 1
    for line in removed:
        print(f"  removed {line}")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(f"# {os.path.basename(args.output)}, flattened from {args.sdc}\n")
        output.write("\n".join(lines) + "\n")
    print(f"Wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
