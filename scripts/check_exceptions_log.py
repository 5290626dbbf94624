#!/usr/bin/env python3
"""Exception check log judge"""

import argparse
import os
import re
import sys


def read_log(path):
    mode = None
    section = None
    finished = False
    calls = []
    problems = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if match := re.match(r"Exception check: .*, mode (\S+), corner \S+$", line):
                mode = match.group(1)
            elif line == "BEGIN EXCEPTIONS":
                section = "exceptions"
            elif line == "END EXCEPTIONS":
                finished = section == "exceptions"
                section = None
            elif re.match(r"\s*\[?ERROR\b|^Error:", line):
                problems.append(f"{path}: {line}")
            elif section == "exceptions":
                fields = line.split("\t")
                if len(fields) != 5 or fields[0] != "exception" or fields[3] not in ("matched", "unmatched"):
                    problems.append(f"{path}: unparsed: {line}")
                    continue
                _, command, sites, verdict, detail = fields
                calls.append((command, tuple(sites.split(" < ")), verdict == "matched", detail))
    if mode is None:
        problems.append(f"{path}: no mode in the session's header")
    if not finished:
        problems.append(f"{path}: the session did not finish the exception list")
    elif not calls:
        problems.append(f"{path}: no exception listed")
    return mode, calls, problems


def shown(path):
    here = os.path.realpath(os.getcwd())
    real = os.path.realpath(path)
    return os.path.relpath(real, here) if real.startswith(here + os.sep) else path


def split_site(site):
    path, _, number = site.rpartition(":")
    return path, int(number) if number.isdigit() else None


def comment_above(lines, number):
    # Climb over the statements of the same group, then take the comment block
    index = number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    block = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        block.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    paragraphs = " ".join(part if part else "|" for part in block).split("|")
    return " | ".join(paragraph.strip() for paragraph in paragraphs if paragraph.strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--table", required=True, help="TSV of each exception and the comment read for it")
    options = parser.parse_args()

    failures = []
    exceptions = {}
    for path in options.logs:
        mode, calls, problems = read_log(path)
        failures.extend(problems)
        for command, sites, matched, detail in calls:
            entry = exceptions.setdefault((command, sites), {"modes": {}, "details": {}})
            entry["modes"][mode] = entry["modes"].get(mode, True) and matched
            entry["details"].setdefault(mode, detail)

    files = {}

    def lines_of(path):
        if path not in files:
            with open(path, errors="replace") as source:
                files[path] = source.read().split("\n")
        return files[path]

    rows = []
    for (command, sites), entry in exceptions.items():
        located = [split_site(site) for site in sites]
        if any(number is None for _, number in located):
            failures.append(f"{command} at {' < '.join(sites)}: line not found in the constraints")
            continue
        path, number = located[0]
        text = lines_of(path)[number - 1].strip()

        # Take the first comment found, from the setting line outward to its callers
        comment, comment_site = "", ""
        for caller_path, caller_number in located:
            comment = comment_above(lines_of(caller_path), caller_number)
            if comment:
                comment_site = f"{shown(caller_path)}:{caller_number}"
                break
        in_force = sorted(entry["modes"])
        matched = sorted(mode for mode, ok in entry["modes"].items() if ok)
        details = "; ".join(f"{mode}: {detail}" for mode, detail in sorted(entry["details"].items()))
        rows.append((f"{shown(path)}:{number}", " < ".join(f"{shown(p)}:{n}" for p, n in located[1:]),
                     command, " ".join(in_force), " ".join(matched) or "none", details, text, comment_site, comment))
        if not matched:
            failures.append(f"{command} at {shown(path)}:{number} matches no path in any mode ({details})")

    # Write and print the table
    header = ("site", "called from", "command", "modes in force", "modes matched", "found", "line", "comment at",
              "comment")
    with open(options.table, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    for site, callers, command, in_force, matched, details, text, comment_site, comment in rows:
        print(f"  {site}{' < ' + callers if callers else ''}")
        print(f"      {text}")
        print(f"      in force: {in_force}; matched: {matched}; {details}")
        print(f"      comment at {comment_site}: {comment}" if comment else "      comment: none found above it")
    print(f"  {len(rows)} exceptions, table in {options.table}")

    for failure in failures[:40]:
        print(f"  FAIL {failure}")
    if failures:
        print(f"EXCEPTION CHECK FAIL: {len(failures)} findings")
        sys.exit(1)
    print("EXCEPTION CHECK PASS")


if __name__ == "__main__":
    main()
