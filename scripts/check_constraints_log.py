#!/usr/bin/env python3
"""Constraint check log judge"""

import re
import sys


def read_allowed(path, mode):
    allowed = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[3].strip():
                sys.exit(f"{path}:{number}: want kind, names, modes and a reason")
            kind, names, modes, _ = fields
            if mode in modes.split():
                allowed.append((kind, names.split()))
    return allowed


def matches(name, pattern):
    # Only * and ? are wildcards, so that bus bits match literally
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_constraints_log.py SESSION.log ALLOWED.tsv MODE")
    path, allowed_path, mode = sys.argv[1:]
    allowed = read_allowed(allowed_path, mode)
    section = None
    kind = None
    seen = set()
    findings = []
    accepted = 0
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BEGIN CONSTRAINTS"):
                section = "constraints"
            elif line.startswith("BEGIN CHECK_SETUP"):
                section = "check_setup"
            elif line in ("END CONSTRAINTS", "END CHECK_SETUP"):
                seen.add(section)
                section = kind = None
            elif section == "check_setup" and (match := re.match(r"Warning: There (?:are|is) \d+ (.+?)\.$", line)):
                kind = match.group(1)
            elif section == "check_setup" and kind and line.startswith("  "):
                name = line.strip()
                if any(kind == entry and any(matches(name, pattern) for pattern in patterns)
                       for entry, patterns in allowed):
                    accepted += 1
                else:
                    findings.append(f"check_setup: {kind}: {name}")
            elif re.match(r"\s*\[?(WARNING|ERROR)\b|^Error:|^Warning:", line):
                findings.append(f"{section or 'session'}: {line}")
                kind = None
            elif section == "check_setup" and line.strip() and not line.startswith(("read ", "wrote ")):
                findings.append(f"check_setup: {line}")

    # Fail on a session that did not get through both steps
    for step in ("constraints", "check_setup"):
        if step not in seen:
            findings.append(f"{step}: step did not finish")
    for finding in findings[:60]:
        print(f"  {finding}")
    print(f"  {accepted} listed items accepted with their reasons from {allowed_path}")
    if findings:
        print(f"CONSTRAINT CHECK FAIL: {path}: {len(findings)} findings")
        sys.exit(1)
    print(f"CONSTRAINT CHECK PASS: {path}")


if __name__ == "__main__":
    main()
