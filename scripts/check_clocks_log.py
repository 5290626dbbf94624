#!/usr/bin/env python3
"""Clock check log judge"""

import argparse
import re
import sys


def read_figures(path):
    figures = {"arrival": [], "unclocked": [], "extreme": []}
    problems = []
    section = None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BEGIN CLOCK_FIGURES":
                section = "figures"
                continue
            if line == "END CLOCK_FIGURES":
                figures["finished"] = section == "figures"
                section = None
                continue
            if re.match(r"\s*\[?(ERROR)\b|^Error:", line):
                problems.append(f"session: {line}")
                continue
            if section != "figures":
                continue
            fields = line.split("\t")
            try:
                if fields[0] in ("mode", "corner") and len(fields) == 2:
                    figures[fields[0]] = fields[1]
                elif fields[0] in ("early", "late") and len(fields) == 4:
                    figures["extreme"].append((fields[0], fields[1], float(fields[2]), fields[3]))
                elif fields[0] == "slew" and len(fields) == 4:
                    figures["slew"] = (float(fields[1]), fields[2], int(fields[3]))
                elif fields[0] == "port_registers" and len(fields) == 3:
                    figures["port_registers"] = (int(fields[1]), int(fields[2]))
                elif fields[0] == "unclocked" and len(fields) == 2:
                    figures["unclocked"].append(fields[1])
                elif fields[0] == "arrival" and len(fields) == 9:
                    clock, period, count, mean, earliest, latest = fields[1:7]
                    figures["arrival"].append((clock, float(period), int(count), float(mean), float(earliest),
                                               float(latest), fields[7], fields[8]))
                else:
                    problems.append(f"unparsed: {line}")
            except ValueError:
                problems.append(f"unparsed: {line}")
    return figures, problems


def read_allowed(path):
    allowed = {}
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"CLOCK CHECK FAIL: unparsed line in {path}: {line.strip()}")
            mode, corner, clock, pin, bound, reason = fields
            pattern = re.compile("^" + ".*".join(re.escape(part) for part in pin.split("*")) + "$")
            allowed[(mode, corner, clock, pattern)] = (float(bound), reason)
            print(f"  accepted out of the window up to {float(bound):.2f} ps: {mode} {corner} {clock} {pin}, {reason}")
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--slew-corner", required=True)
    parser.add_argument("--slew-limit-ps", type=float, required=True)
    parser.add_argument("--window-share", type=float, required=True)
    parser.add_argument("--window-floor-ps", type=float, required=True)
    parser.add_argument("--allow", help="TSV of accepted arrivals: mode, corner, clock, pin, bound in ps, reason")
    options = parser.parse_args()
    allowed = read_allowed(options.allow) if options.allow else {}

    figures, failures = read_figures(options.log)
    if not figures.get("finished"):
        failures.append("figures: the session did not print them all")
    for name in ("mode", "corner", "slew", "port_registers"):
        if name not in figures:
            failures.append(f"figures: no {name} line")
    if not figures["arrival"]:
        failures.append("figures: no arrival line")

    # Worst clock pin slew, judged at one corner
    if "slew" in figures and "corner" in figures:
        slew, pin, count = figures["slew"]
        judged = figures["corner"] == options.slew_corner
        print(f"  worst clock pin slew {slew:.2f} ps at {pin}, of {count} clock pins"
              + (f", limit {options.slew_limit_ps:.0f} ps" if judged else ", not judged at this corner"))
        if count == 0:
            failures.append("slew: no clock pins")
        elif judged and slew > options.slew_limit_ps:
            failures.append(f"slew: {slew:.2f} ps at {pin} is over {options.slew_limit_ps:.0f} ps")

    # Port registers without a propagated clock
    if "port_registers" in figures:
        count, unclocked = figures["port_registers"]
        print(f"  {count} port registers, {unclocked} without a propagated clock")
        if count == 0:
            failures.append("arrival: no port registers")
        if unclocked:
            failures.append(f"arrival: {unclocked} port registers have no propagated clock, "
                            f"such as {', '.join(figures['unclocked'][:3])}")

    # Arrival window of the port registers by clock
    #
    # The 50 earliest and 50 latest registers of each clock are judged, so that
    # accepted registers leave the next ones to the window. If all 50 of a side
    # are out of it, the rest are unseen and the check fails.
    print(f"  {'clock':8} {'period':>9} {'count':>6} {'mean':>8} {'min':>8} {'max':>8} {'window':>8}")
    for clock, period, count, mean, earliest, latest, earliest_pin, latest_pin in figures["arrival"]:
        window = max(options.window_share * period, options.window_floor_ps)
        print(f"  {clock:8} {period:9.1f} {count:6d} {mean:8.2f} {earliest:8.2f} {latest:8.2f} {window:8.2f}")
        extremes = [entry for entry in figures["extreme"] if entry[1] == clock]
        if not extremes:
            failures.append(f"figures: no early or late registers of {clock}")
        for side in ("early", "late"):
            listed = [entry for entry in extremes if entry[0] == side]
            offsets = [entry[2] - mean if side == "late" else mean - entry[2] for entry in listed]
            if len(listed) >= min(50, count) and len(listed) < count and min(offsets) > window:
                failures.append(f"arrival: every one of the {len(listed)} {side} registers of {clock} printed is "
                                f"out of the window, so the rest are unseen")
        for side, _, time, pin in extremes:
            offset = time - mean if side == "late" else mean - time
            if offset <= window:
                continue
            words = "after" if side == "late" else "before"
            accepted = [entry for key, entry in allowed.items()
                        if key[:3] == (figures.get("mode"), figures.get("corner"), clock) and key[3].match(pin)]
            if accepted and offset <= accepted[0][0]:
                print(f"  ACCEPTED {clock} at {pin} is {offset:.2f} ps {words} the mean, out of the "
                      f"{window:.2f} ps window and within the accepted {accepted[0][0]:.2f} ps")
                continue
            failures.append(f"arrival: {clock} at {pin} is {offset:.2f} ps {words} the mean, "
                            f"out of the {window:.2f} ps window")

    for failure in failures[:40]:
        print(f"  FAIL {failure}")
    if failures:
        print(f"CLOCK CHECK FAIL: {options.log}: {len(failures)} findings")
        sys.exit(1)
    print(f"CLOCK CHECK PASS: {options.log}")


if __name__ == "__main__":
    main()
