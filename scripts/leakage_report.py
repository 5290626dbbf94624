#!/usr/bin/env python3
# Standard cell leakage report

import argparse
import bisect
import glob
import gzip
import os
import re
import sys
import time
import zlib
from concurrent.futures import ProcessPoolExecutor

FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
THRESHOLDS = ("RVT", "LVT", "SLVT")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("TT", "SS")
SRAM_LIBRARIES = ("fakeram7_256x32.lib", "fakeram_256x64.lib")

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_KINDS = {"TAPCELL": "tap", "FILLER": "fill", "DECAP": "decap"}
TIE = re.compile(r"^TIE(HI|LO)")
UNIT = re.compile(r"^([^./\\]+)\\?[./]")
PATTERN = re.compile(r"^[A-Za-z]+(?:_[A-Za-z]+)*")
CLOCK_NAME = re.compile(r"^(clkbuf|sram_clkbuf)")

SCALE_TO_UW = {"m": 1e3, "u": 1.0, "n": 1e-3, "p": 1e-6, "f": 1e-9, "": 1e6}
NUMBER = r'"?\s*([-+]?[\d.]+(?:[eE][-+]?\d+)?)'
LEAKAGE_UNIT = re.compile(r'\bleakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?)W\b')
NOMINAL_TEMPERATURE = re.compile(r"\bnom_temperature\s*:\s*" + NUMBER)
NOMINAL_VOLTAGE = re.compile(r"\bnom_voltage\s*:\s*" + NUMBER)
DEFAULT_CONDITIONS = re.compile(r'\bdefault_operating_conditions\s*:\s*"?([\w.]+)')
CELL_START = re.compile(r'cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
CELL_TOTAL = re.compile(r"cell_leakage_power\s*:\s*" + NUMBER)
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}")
STORAGE = (re.compile(r"ff(?:_bank)?\s*\("), re.compile(r"latch(?:_bank)?\s*\("))
CLOCK_GATE = re.compile(r"clock_gating_integrated_cell\s*:")
GROUP_VALUE = re.compile(r"\bvalue\s*:\s*" + NUMBER)
GROUP_WHEN = re.compile(r'\bwhen\s*:\s*"([^"]*)"')
GROUP_PIN = re.compile(r'\brelated_pg_pin\s*:\s*"?(\w+)')
COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;")


class ReportError(Exception):
    pass


# Liberty

def operating_conditions(text, name):
    body = re.search(r"\boperating_conditions\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{([^}]*)\}", text)
    if not body:
        return None, None
    temperature = re.search(r"\btemperature\s*:\s*" + NUMBER, body.group(1))
    voltage = re.search(r"\bvoltage\s*:\s*" + NUMBER, body.group(1))
    return (float(temperature.group(1)) if temperature else None,
            float(voltage.group(1)) if voltage else None)


def mean_of_states(groups):
    # Sum over supply pins of the mean over states; groups without a when are the fallback
    by_pin = {}
    for pin, when, value in groups:
        states, plain = by_pin.setdefault(pin, ([], []))
        (states if when else plain).append(value)
    mean = 0.0
    default = 0.0
    has_default = True
    for states, plain in by_pin.values():
        if states:
            mean += sum(states) / len(states)
        else:
            mean += sum(plain)
        if plain:
            default += sum(plain)
        else:
            has_default = False
    return mean, default if has_default else None


def standalone(pattern, text):
    # Keep only matches that start a word, so default_cell_leakage_power is not cell_leakage_power
    for match in pattern.finditer(text):
        start = match.start()
        if start == 0 or not (text[start - 1].isalnum() or text[start - 1] == "_"):
            yield match


def read_liberty(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except (OSError, EOFError, zlib.error) as error:
        raise ReportError(f"cannot read Liberty {path}: {error}")
    if text.count("{") != text.count("}"):
        raise ReportError(f"unbalanced braces in Liberty {path}, which may be truncated")

    unit = LEAKAGE_UNIT.search(text)
    if not unit:
        raise ReportError(f"no leakage_power_unit in Liberty {path}")
    scale = float(unit.group(1)) * SCALE_TO_UW[unit.group(2)]

    # Take the temperature of the default operating conditions, else the nominal one
    temperature = voltage = None
    default = DEFAULT_CONDITIONS.search(text)
    if default:
        temperature, voltage = operating_conditions(text, default.group(1))
    if temperature is None:
        match = NOMINAL_TEMPERATURE.search(text)
        temperature = float(match.group(1)) if match else None
    if voltage is None:
        match = NOMINAL_VOLTAGE.search(text)
        voltage = float(match.group(1)) if match else None

    # Find the cells, then give each leakage item to the cell it follows
    names = []
    starts = []
    records = {}
    for match in standalone(CELL_START, text):
        name = match.group(1)
        if name in records:
            raise ReportError(f"cell {name} defined twice in Liberty {path}")
        names.append(name)
        starts.append(match.start())
        records[name] = {"total": None, "groups": [], "function": "logic"}

    def owner(match):
        index = bisect.bisect_right(starts, match.start()) - 1
        return records[names[index]] if index >= 0 else None

    for match in standalone(CELL_TOTAL, text):
        record = owner(match)
        if record is not None:
            record["total"] = float(match.group(1))
    for match in standalone(LEAKAGE_GROUP, text):
        record = owner(match)
        if record is None:
            continue
        body = match.group(1)
        value = GROUP_VALUE.search(body)
        if not value:
            raise ReportError(f"leakage_power group without a value in Liberty {path}")
        when = GROUP_WHEN.search(body)
        pin = GROUP_PIN.search(body)
        record["groups"].append((pin.group(1) if pin else None, when.group(1) if when else None,
                                 float(value.group(1))))
    for pattern in STORAGE:
        for match in standalone(pattern, text):
            record = owner(match)
            if record is not None and record["function"] == "logic":
                record["function"] = "sequential"
    for match in standalone(CLOCK_GATE, text):
        record = owner(match)
        if record is not None:
            record["function"] = "clock gate"
    if not records:
        raise ReportError(f"no cells in Liberty {path}")

    # Convert to uW, averaging the states when cell_leakage_power is absent
    cells = {}
    averaged = agreeing = 0
    for name, record in records.items():
        if record["total"] is not None:
            cells[name] = (record["total"] * scale, record["function"])
            continue
        if not record["groups"]:
            cells[name] = (None, record["function"])
            continue
        mean, default = mean_of_states(record["groups"])
        cells[name] = (mean * scale, record["function"])
        averaged += 1
        if default is not None and abs(default - mean) <= 1e-3 * max(abs(mean), 1e-9):
            agreeing += 1
    return {"path": path, "scale": scale, "temperature": temperature, "voltage": voltage,
            "cells": cells, "averaged": averaged, "agreeing": agreeing}


def library_paths(library_dir, corner):
    paths = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            pattern = os.path.join(library_dir, f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_*.lib*")
            matches = sorted(path for path in glob.glob(pattern) if path.endswith((".lib", ".lib.gz")))
            if len(matches) != 1:
                raise ReportError(f"expected one Liberty for {family} {threshold} {corner} in {library_dir}, "
                                  f"found {len(matches)}")
            paths.append(matches[0])
    return paths


def read_libraries(library_dir, sram_paths, workers):
    jobs = {corner: library_paths(library_dir, corner) for corner in CORNERS}
    jobs["SRAM"] = list(sram_paths)
    for path in jobs["SRAM"]:
        if not os.path.isfile(path):
            raise ReportError(f"cannot read Liberty {path}: no such file")
    order = [(corner, path) for corner, paths in jobs.items() for path in paths]
    with ProcessPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(read_liberty, [path for _, path in order]))

    # Merge each corner's libraries into one cell table
    corners = {}
    for (corner, _), library in zip(order, results):
        entry = corners.setdefault(corner, {"cells": {}, "libraries": []})
        for name, cell in library["cells"].items():
            if name in entry["cells"]:
                raise ReportError(f"cell {name} appears in two {corner} libraries")
            entry["cells"][name] = cell
        entry["libraries"].append(library)
    return corners


# DEF

def read_components(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        handle = opener(path, "rt", encoding="utf-8", errors="replace")
    except OSError as error:
        raise ReportError(f"cannot read DEF {path}: {error}")
    components = []
    declared = None
    finished = False
    with handle:
        for line in handle:
            if declared is None:
                match = COMPONENTS.match(line)
                if match:
                    declared = int(match.group(1))
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                fields = stripped.split(None, 3)
                if len(fields) < 3:
                    raise ReportError(f"cannot parse component line in {path}: {line.strip()}")
                components.append((fields[1], fields[2]))
            elif stripped.startswith("END COMPONENTS"):
                finished = True
                break
    if declared is None:
        raise ReportError(f"no COMPONENTS section in DEF {path}")
    if not finished:
        raise ReportError(f"COMPONENTS section of DEF {path} has no END")
    if len(components) != declared or declared == 0:
        raise ReportError(f"DEF {path} declares {declared} components and lists {len(components)}")
    return components


# Classification

def classify_masters(masters, libraries):
    typical = libraries["TT"]["cells"]
    slow = libraries["SS"]["cells"]
    srams = libraries["SRAM"]["cells"]
    table = {}
    missing = []
    for master in masters:
        physical = PHYSICAL.match(master)
        if physical:
            table[master] = {"kind": PHYSICAL_KINDS[physical.group(1)], "threshold": SUFFIXES[physical.group(2)],
                             "tt": None, "ss": None, "function": None}
            continue
        if master in srams:
            leakage = srams[master][0]
            if leakage is None:
                raise ReportError(f"SRAM {master} has no leakage in its Liberty")
            table[master] = {"kind": "sram", "threshold": None, "tt": leakage, "ss": None, "function": None}
            continue
        if master not in typical or master not in slow:
            missing.append(master)
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            raise ReportError(f"standard cell {master} has no threshold suffix")
        tt, function = typical[master]
        ss = slow[master][0]
        if tt is None or ss is None:
            raise ReportError(f"cell {master} has no leakage in its TT or SS Liberty")
        kind = "tie" if TIE.match(master) else "logic"
        table[master] = {"kind": kind, "threshold": SUFFIXES[flavour.group(1)], "tt": tt, "ss": ss,
                         "function": function}
    if missing:
        raise ReportError(f"{len(missing)} masters have no Liberty cell and are not taps, fill or decaps: "
                          + ", ".join(sorted(missing)[:8]))
    return table


def name_group(name):
    unit = UNIT.match(name)
    if unit:
        return "unit", unit.group(1)
    pattern = PATTERN.match(name)
    if pattern:
        return "no unit", pattern.group(0) + "*"
    return "no unit", "_N_ (synthesis)"


def function_class(name, cell):
    if cell["function"] == "clock gate" or CLOCK_NAME.match(name):
        return "clock tree"
    if cell["function"] == "sequential":
        return "sequential"
    return "combinational"


def summarize(components, masters):
    summary = {"threshold": {}, "group": {}, "function": {}, "other": {}, "total": [0, 0.0, 0.0]}
    for name, master in components:
        cell = masters[master]
        kind = cell["kind"]
        if kind != "logic":
            label = master if kind == "sram" else kind
            entry = summary["other"].setdefault(label, [kind, 0, 0.0, None])
            entry[1] += 1
            if cell["tt"] is not None:
                entry[2] += cell["tt"]
            if cell["ss"] is not None:
                entry[3] = (entry[3] or 0.0) + cell["ss"]
            continue
        tt, ss = cell["tt"], cell["ss"]
        total = summary["total"]
        total[0] += 1
        total[1] += tt
        total[2] += ss
        for table, key in (("threshold", cell["threshold"]), ("group", name_group(name)),
                           ("function", function_class(name, cell))):
            entry = summary[table].setdefault(key, {"cells": 0, "tt": 0.0, "ss": 0.0,
                                                    "RVT": 0, "LVT": 0, "SLVT": 0})
            entry["cells"] += 1
            entry["tt"] += tt
            entry["ss"] += ss
            entry[cell["threshold"]] += 1
    if summary["total"][0] == 0:
        raise ReportError("no standard cells in the DEF")
    return summary


# Tables

class Table:
    def __init__(self, name, title, columns):
        self.name = name
        self.title = title
        self.columns = columns
        self.rows = []

    def add(self, *values):
        self.rows.append(values)

    def text(self):
        cells = [[header for header, _ in self.columns]]
        for row in self.rows:
            cells.append(["-" if value is None else format(value, form)
                          for value, (_, form) in zip(row, self.columns)])
        widths = [max(len(line[index]) for line in cells) for index in range(len(self.columns))]
        lines = [self.title]
        for line in cells:
            padded = [line[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(line[1:], widths[1:])]
            lines.append("  " + "  ".join(padded).rstrip())
        return "\n".join(lines)

    def tsv(self):
        lines = ["\t".join(header for header, _ in self.columns)]
        for row in self.rows:
            lines.append("\t".join("" if value is None else (f"{value:.6g}" if isinstance(value, float) else str(value))
                                   for value in row))
        return "\n".join(lines) + "\n"


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report_tables(summary):
    count, tt_total, ss_total = summary["total"]
    tables = []

    threshold = Table("threshold", "Standard cells by threshold",
                      [("threshold", "s"), ("cells", "d"), ("cells %", ".1f"), ("TT uW", ".2f"),
                       ("TT %", ".1f"), ("SS uW", ".2f"), ("SS %", ".1f")])
    for name in THRESHOLDS:
        entry = summary["threshold"].get(name, {"cells": 0, "tt": 0.0, "ss": 0.0})
        threshold.add(name, entry["cells"], share(entry["cells"], count), entry["tt"], share(entry["tt"], tt_total),
                      entry["ss"], share(entry["ss"], ss_total))
    threshold.add("total", count, 100.0, tt_total, 100.0, ss_total, 100.0)
    tables.append(threshold)

    unit = Table("unit", "Standard cells by unit, and by name pattern outside the units",
                 [("group", "s"), ("scope", "s"), ("cells", "d"), ("cells %", ".1f"), ("RVT", "d"), ("LVT", "d"),
                  ("SLVT", "d"), ("TT uW", ".3f"), ("TT %", ".1f"), ("SS uW", ".2f"), ("SS %", ".1f")])
    for scope in ("unit", "no unit"):
        keys = sorted((key for key in summary["group"] if key[0] == scope),
                      key=lambda key: -summary["group"][key]["tt"])
        for key in keys:
            entry = summary["group"][key]
            unit.add(key[1], scope, entry["cells"], share(entry["cells"], count), entry["RVT"], entry["LVT"],
                     entry["SLVT"], entry["tt"], share(entry["tt"], tt_total), entry["ss"], share(entry["ss"], ss_total))
    tables.append(unit)

    function = Table("function", "Standard cells by function",
                     [("function", "s"), ("cells", "d"), ("cells %", ".1f"), ("RVT", "d"), ("LVT", "d"), ("SLVT", "d"),
                      ("TT uW", ".2f"), ("TT %", ".1f"), ("SS uW", ".2f"), ("SS %", ".1f")])
    for name in ("sequential", "clock tree", "combinational"):
        entry = summary["function"].get(name, {"cells": 0, "tt": 0.0, "ss": 0.0, "RVT": 0, "LVT": 0, "SLVT": 0})
        function.add(name, entry["cells"], share(entry["cells"], count), entry["RVT"], entry["LVT"], entry["SLVT"],
                     entry["tt"], share(entry["tt"], tt_total), entry["ss"], share(entry["ss"], ss_total))
    tables.append(function)

    other = Table("other", "Outside the standard cell totals",
                  [("group", "s"), ("cells", "d"), ("TT uW", ".2f"), ("SS uW", ".2f"), ("note", "s")])
    notes = {"tie": "Liberty leakage", "tap": "physical only", "fill": "physical only", "decap": "physical only",
             "sram": "typical Liberty only"}
    order = {"tie": 0, "sram": 1, "tap": 2, "decap": 3, "fill": 4}
    for label, (kind, cells, tt, ss) in sorted(summary["other"].items(), key=lambda item: (order[item[1][0]], item[0])):
        known = kind in ("tie", "sram")
        other.add(label, cells, tt if known else None, ss, notes[kind])
    tables.append(other)
    return tables


def library_table(libraries):
    table = Table("libraries", "Liberty corners",
                  [("corner", "s"), ("libraries", "d"), ("cells", "d"), ("temperature C", "g"), ("voltage V", "g"),
                   ("leakage", "s")])
    for corner in ("TT", "SS", "SRAM"):
        entry = libraries[corner]
        temperatures = sorted({library["temperature"] for library in entry["libraries"]}, key=str)
        voltages = sorted({library["voltage"] for library in entry["libraries"]}, key=str)
        if len(temperatures) != 1 or len(voltages) != 1:
            raise ReportError(f"{corner} libraries disagree on temperature or voltage: {temperatures} {voltages}")
        averaged = sum(library["averaged"] for library in entry["libraries"])
        agreeing = sum(library["agreeing"] for library in entry["libraries"])
        cells = len(entry["cells"])
        if averaged:
            source = (f"state mean for {averaged} cells ({agreeing} match the unconditional group)"
                      if averaged == cells else f"cell_leakage_power, state mean for {averaged} cells")
        else:
            source = "cell_leakage_power"
        table.add(corner, len(entry["libraries"]), cells, temperatures[0], voltages[0], source)
    return table


def write_tables(directory, tables):
    os.makedirs(directory, exist_ok=True)
    for table in tables:
        path = os.path.join(directory, f"{table.name}.tsv")
        with open(path, "w") as handle:
            handle.write(table.tsv())
        print(f"Wrote {path}")


def write_instances(path, components, masters):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    written = 0
    with open(path, "w") as handle:
        handle.write("instance\tmaster\tthreshold\tleakage_tt_uw\tleakage_ss_uw\tkind\n")
        for name, master in components:
            cell = masters[master]
            if cell["kind"] not in ("logic", "tie", "sram"):
                continue
            tt = f"{cell['tt']:.6g}"
            ss = "" if cell["ss"] is None else f"{cell['ss']:.6g}"
            handle.write(f"{name}\t{master}\t{cell['threshold'] or ''}\t{tt}\t{ss}\t{cell['kind']}\n")
            written += 1
    print(f"Wrote {written} instances to {path}")


# Sign-off power comparison

def power_table(path, summary, masters):
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read power table {path}: {error}")
    sums = {threshold: [0, 0.0] for threshold in THRESHOLDS}
    sram = [0, 0.0]
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "cell" not in header or "leakage_w" not in header:
            raise ReportError(f"power table {path} has no cell or leakage_w column")
        cell_column = header.index("cell")
        leakage_column = header.index("leakage_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"cannot parse line {number} of power table {path}")
            cell = masters.get(fields[cell_column])
            if cell is None:
                raise ReportError(f"power table {path} line {number} names master {fields[cell_column]}, "
                                  "which is not in the DEF")
            try:
                leakage = float(fields[leakage_column]) * 1e6
            except ValueError:
                raise ReportError(f"cannot parse leakage on line {number} of power table {path}")
            if cell["kind"] == "logic":
                entry = sums[cell["threshold"]]
                entry[0] += 1
                entry[1] += leakage
            elif cell["kind"] == "sram":
                sram[0] += 1
                sram[1] += leakage

    table = Table("power_check", f"Liberty state mean at TT against the sign-off power table ({path})",
                  [("threshold", "s"), ("cells", "d"), ("Liberty uW", ".2f"), ("sign-off uW", ".2f"),
                   ("difference uW", "+.2f"), ("difference %", "+.1f")])
    total = [0, 0.0, 0.0]
    for threshold in THRESHOLDS:
        ours = summary["threshold"].get(threshold, {"cells": 0, "tt": 0.0})
        count, theirs = sums[threshold]
        if count != ours["cells"]:
            raise ReportError(f"power table has {count} {threshold} standard cells and the DEF {ours['cells']}")
        table.add(threshold, count, ours["tt"], theirs, ours["tt"] - theirs, share(ours["tt"] - theirs, theirs))
        total[0] += count
        total[1] += ours["tt"]
        total[2] += theirs
    table.add("total", total[0], total[1], total[2], total[1] - total[2], share(total[1] - total[2], total[2]))
    ours_sram = sum(entry[2] for entry in summary["other"].values() if entry[0] == "sram")
    table.add("SRAM", sram[0], ours_sram, sram[1], ours_sram - sram[1], share(ours_sram - sram[1], sram[1]))
    return table


# Room for a slower threshold

def room_table(components, masters, slack_path, margin):
    slacks = {}
    with open(slack_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "slack_ps" not in header:
            raise ReportError(f"{slack_path} has no instance and slack_ps columns")
        column = header.index("slack_ps")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                raise ReportError(f"unparsed line in {slack_path}: {line.strip()}")
    if not slacks:
        raise ReportError(f"no cells in {slack_path}")
    classes = (f"slack of {margin:g} ps or more", f"slack under {margin:g} ps", "kept as they are")
    sums = {}
    total = [0.0, 0.0]
    found = 0
    for name, master in components:
        cell = masters[master]
        if cell["kind"] != "logic":
            continue
        slack = slacks.get(name.replace("\\", ""))
        if slack is None:
            group = classes[2]
        else:
            found += 1
            group = classes[0] if slack >= margin else classes[1]
        entry = sums.setdefault((group, cell["threshold"]), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += cell["tt"]
        entry[2] += cell["ss"]
        total[0] += cell["tt"]
        total[1] += cell["ss"]
    if found != len(slacks):
        raise ReportError(f"{len(slacks) - found} cells of {slack_path} are not standard cells of the DEF")
    table = Table("room", f"Standard cells by the worst setup slack through them over every mode, margin {margin:g} ps",
                  [("cells", "s"), ("threshold", "s"), ("count", "d"), ("TT uW", ".2f"), ("TT %", ".1f"),
                   ("SS uW", ".2f"), ("SS %", ".1f")])
    for group in classes:
        for threshold in THRESHOLDS:
            if (group, threshold) in sums:
                count, tt, ss = sums[(group, threshold)]
                table.add(group, threshold, count, tt, share(tt, total[0]), ss, share(ss, total[1]))
    return table


# Before and after

def compare_tables(before, after, masters_before, masters_after, summary_before, summary_after):
    table = Table("compare_threshold", "Standard cells before and after",
                  [("threshold", "s"), ("cells before", "d"), ("cells after", "d"), ("TT before uW", ".2f"),
                   ("TT after uW", ".2f"), ("TT change %", "+.1f"), ("SS before uW", ".2f"), ("SS after uW", ".2f"),
                   ("SS change %", "+.1f")])
    empty = {"cells": 0, "tt": 0.0, "ss": 0.0}
    for threshold in THRESHOLDS:
        old = summary_before["threshold"].get(threshold, empty)
        new = summary_after["threshold"].get(threshold, empty)
        table.add(threshold, old["cells"], new["cells"], old["tt"], new["tt"], share(new["tt"] - old["tt"], old["tt"]),
                  old["ss"], new["ss"], share(new["ss"] - old["ss"], old["ss"]))
    old, new = summary_before["total"], summary_after["total"]
    table.add("total", old[0], new[0], old[1], new[1], share(new[1] - old[1], old[1]),
              old[2], new[2], share(new[2] - old[2], old[2]))

    # Match instances by name and count master changes by threshold pair
    previous = {name: master for name, master in before if masters_before[master]["kind"] == "logic"}
    changes = {}
    added = [0, 0.0, 0.0]
    for name, master in after:
        cell = masters_after[master]
        if cell["kind"] != "logic":
            continue
        old_master = previous.pop(name, None)
        if old_master is None:
            added[0] += 1
            added[1] += cell["tt"]
            added[2] += cell["ss"]
            continue
        if old_master == master:
            continue
        old_cell = masters_before[old_master]
        key = (old_cell["threshold"], cell["threshold"])
        entry = changes.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += cell["tt"] - old_cell["tt"]
        entry[2] += cell["ss"] - old_cell["ss"]
    removed = [len(previous), -sum(masters_before[master]["tt"] for master in previous.values()),
               -sum(masters_before[master]["ss"] for master in previous.values())]

    swaps = Table("compare_swaps", "Standard cell instances whose master changed",
                  [("from", "s"), ("to", "s"), ("instances", "d"), ("TT change uW", "+.3f"), ("SS change uW", "+.2f")])
    for source in THRESHOLDS:
        for target in THRESHOLDS:
            if (source, target) in changes:
                entry = changes[(source, target)]
                swaps.add(source, target, entry[0], entry[1], entry[2])
    swaps.add("added", None, added[0], added[1], added[2])
    swaps.add("removed", None, removed[0], removed[1], removed[2])
    return [table, swaps]


def load(path, libraries):
    started = time.time()
    print(f"Reading {path}")
    components = read_components(path)
    masters = classify_masters(sorted({master for _, master in components}), libraries)
    print(f"  {len(components)} components, {len(masters)} masters ({time.time() - started:.1f} s)")
    return components, masters, summarize(components, masters)


def main():
    parser = argparse.ArgumentParser(description="Standard cell leakage of a DEF from the ASAP7 Liberty at TT and SS")
    parser.add_argument("def_file", metavar="DEF", help="final DEF")
    parser.add_argument("--compare", metavar="OTHER", help="DEF after a change, for a before-and-after table")
    parser.add_argument("--out", metavar="DIR", help="directory for the tables as TSV")
    parser.add_argument("--instances", metavar="FILE", help="per-instance leakage table")
    parser.add_argument("--power", metavar="TSV", help="sign-off per-instance power table at TT to compare against")
    parser.add_argument("--lib-dir", help="ASAP7 NLDM Liberty folder (default from FLOW_HOME)")
    parser.add_argument("--sram-lib", action="append", metavar="LIB", help="SRAM Liberty, repeatable")
    parser.add_argument("--jobs", type=int, default=2, help="processes for reading the Liberty")
    parser.add_argument("--slack", metavar="TSV", help="worst setup slack of each swap candidate (instance, slack_ps)")
    parser.add_argument("--margin", type=float, default=30.0, help="setup margin of a swap in ps, with --slack")
    parser.add_argument("--reduction", type=float, metavar="PERCENT",
                        help="with --compare, fail unless the standard cells leak this much less at TT and at SS")
    parser.add_argument("--increase", type=float, metavar="PERCENT",
                        help="with --compare, fail if the standard cells leak more than this much more at TT")
    args = parser.parse_args()
    started = time.time()

    # Check the DEFs before the slower Liberty read
    for path in (args.def_file, args.compare):
        if path and not os.path.isfile(path):
            raise ReportError(f"cannot read DEF {path}: no such file")

    library_dir = args.lib_dir
    if library_dir is None:
        if not os.environ.get("FLOW_HOME"):
            raise ReportError("set FLOW_HOME or give --lib-dir")
        library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    sram_paths = args.sram_lib or [os.path.join(library_dir, name) for name in SRAM_LIBRARIES]

    print(f"Reading the Liberty in {library_dir}")
    libraries = read_libraries(library_dir, sram_paths, max(1, args.jobs))
    libraries_table = library_table(libraries)
    print(f"  {sum(len(entry['libraries']) for entry in libraries.values())} libraries "
          f"({time.time() - started:.1f} s)")

    components, masters, summary = load(args.def_file, libraries)
    print()
    print(libraries_table.text())
    print()

    if args.compare:
        after = load(args.compare, libraries)
        print()
        print(f"Before: {args.def_file}")
        print(f"After:  {args.compare}")
        tables = compare_tables(components, after[0], masters, after[1], summary, after[2])
        for table in tables:
            print(table.text())
            print()
        if args.out:
            write_tables(args.out, [libraries_table] + tables)
        if args.reduction is not None:
            missed = []
            for index, corner in ((1, "TT"), (2, "SS")):
                saved = 100.0 * (1.0 - after[2]["total"][index] / summary["total"][index])
                print(f"Standard cell leakage at {corner}: {saved:.1f}% less, goal {args.reduction:.1f}%")
                if saved < args.reduction:
                    missed.append(corner)
            if missed:
                raise ReportError(f"leakage reduction under {args.reduction:.1f}% at {' and '.join(missed)}")
        if args.increase is not None:
            rise = 100.0 * (after[2]["total"][1] / summary["total"][1] - 1.0)
            print(f"Standard cell leakage at TT: {rise:+.2f}%, at most {args.increase:+.2f}%")
            if rise > args.increase:
                raise ReportError(f"leakage at TT rose by {rise:.2f}%, over {args.increase:.2f}%")
        print(f"Done in {time.time() - started:.1f} s")
        return 0

    tables = report_tables(summary)
    for table in tables:
        print(table.text())
        print()
    if args.slack:
        room = room_table(components, masters, args.slack, args.margin)
        print(room.text())
        print()
        tables.append(room)
    if args.power:
        check = power_table(args.power, summary, masters)
        print(check.text())
        print()
        tables.append(check)
    if args.out:
        write_tables(args.out, [libraries_table] + tables)
    if args.instances:
        write_instances(args.instances, components, masters)
    print(f"Done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        sys.stdout.flush()
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
