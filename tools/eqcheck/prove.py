#!/usr/bin/env python3
# Equivalence proofs against the RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

TOP = "kaersutite_ha"
CLOCKS = ["clk", "hclk", "tck"]
SCAN_OUTPUTS = ["scan_out"]
LAYOUT_STAGES = ["3_place", "4_cts", "5_route", "6_final"]

EXIT_MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "undecided",
    3: "candidate refused",
    4: "job, library or golden refused",
    5: "checker could not run",
}


def say(message):
    print(f"eqcheck: {message}", flush=True)


def libraries():
    """Slow-corner libraries of the three thresholds, SRAMs last, as in synthesis."""
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    names = []
    for vt in ("RVT", "LVT", "SLVT"):
        names += [
            f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
            f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
        ]
    names += ["fakeram7_256x32.lib", "fakeram_256x64.lib"]
    paths = [os.path.join(lib_dir, name) for name in names]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"eqcheck: FAIL, missing library {missing[0]}")
    return paths


def real_folder(path):
    # The checker refuses paths through a symbolic link, and build/ is one.
    path = os.path.realpath(path)
    os.makedirs(path, exist_ok=True)
    return path


def drop_outputs(source, target, ports):
    """Copy a flat netlist with the given outputs of the top turned into internal nets."""
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"eqcheck: FAIL, no module {TOP} in {source}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck: FAIL, {source} has no port {port}")
        names.remove(port)

        # Turn the output declaration into a wire and drop a second wire declaration
        declaration = re.compile(r"\boutput(?:\s+wire)?(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
        match = declaration.search(body)
        if match is None:
            sys.exit(f"eqcheck: FAIL, no output declaration of {port} in {source}")
        wire = f"wire{match.group(1) or ''} {port};"
        rest = re.sub(r"\n\s*wire(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", "", body[match.end():])
        body = body[:match.start()] + wire + rest

    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):header.end()] + body + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    say(f"{os.path.basename(target)}: {', '.join(ports)} taken off the ports")


def inject_fault(path):
    """Turn the first two-input AND of the netlist into an OR."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bAND2x2_ASAP7_75t_(R|L|SL)\s+(\S+)", text)
    if match is None:
        sys.exit(f"eqcheck: FAIL, no AND2x2 cell to alter in {path}")
    text = text[:match.start()] + f"OR2x2_ASAP7_75t_{match.group(1)} {match.group(2)}" + text[match.end():]
    with open(path, "w") as handle:
        handle.write(text)
    say(f"deliberate fault: {match.group(2)} changed from AND2x2 to OR2x2")


def reference(args):
    folder = real_folder(args.out)
    output = os.path.join(folder, "ref.v")
    command = [args.synth_exe, "ref", "--top", TOP, "--threads", str(args.threads), "-o", output,
               "--findings", os.path.join(folder, "findings.txt")]
    for library in libraries():
        command += ["--lib", library]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    command += args.rtl

    say(f"writing the reference of {len(args.rtl)} RTL files")
    with open(os.path.join(folder, "ref.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(output):
        say(f"FAIL, the reference was not written (exit {result.returncode}, see {folder}/ref.log)")
        return 1

    # Report what the reference holds as x, because the job proves under golden_x: free
    kinds = {}
    with open(os.path.join(folder, "findings.txt")) as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            kinds[kind] = kinds.get(kind, 0) + 1
    notable = {kind: count for kind, count in kinds.items()
               if kind in ("x", "z", "undriven", "latch", "full_case", "parallel_case", "stop")}
    say(f"reference written, findings of note: {notable or 'none'}")
    return 0


def pick_layout(args):
    """Most advanced layout stage that is not older than the stages and netlist before it."""
    if not os.path.isfile(args.netlist):
        print(f"eqcheck: FAIL, the flow has no input netlist {args.netlist}", file=sys.stderr)
        return 1
    newest = os.path.getmtime(args.netlist)
    chosen = None
    for stage in LAYOUT_STAGES:
        path = os.path.join(args.results, f"{stage}.odb")
        if not os.path.isfile(path):
            break
        if os.path.getmtime(path) < newest:
            print(f"eqcheck: {stage}.odb is older than the netlist or stage before it, so it is left out", file=sys.stderr)
            break
        newest = os.path.getmtime(path)
        chosen = path
    if chosen is None:
        print(f"eqcheck: FAIL, no current layout database in {args.results}", file=sys.stderr)
        return 1
    print(chosen)
    return 0


def write_job(folder, golden, candidate, coarse, threads, budget, paired=False, settled=False):
    quoted = ", ".join(f"'{path}'" for path in libraries())
    lines = [
        "input_paths:",
        f"  - {golden}",
        f"  - {candidate}",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: [{quoted}]",
        "mode: settled" if settled else "mode: replace",
        "golden_x: free",
    ]
    if paired:
        lines += ["registers: paired", "max_reported_differences: 1024"]
    elif settled:
        lines += ["max_reported_differences: 1024"]
    if coarse:
        lines.append("coarse_cells: true")
    lines += [
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(args):
    folder = real_folder(args.work)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for stale in ("report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))

    # Prepare the golden: the reference as written, or a netlist without its scan outputs
    if args.reference:
        for suffix in ("", ".boxes"):
            shutil.copy(os.path.join(args.reference, "ref.v" + suffix), inputs)
        golden = "['in/ref.v', 'in/ref.v.boxes']"
        candidate = "['in/candidate.v', 'in/ref.v.boxes']"
    else:
        drop_outputs(args.golden, os.path.join(inputs, "golden.v"), SCAN_OUTPUTS)
        golden = "'in/golden.v'"
        candidate = "'in/candidate.v'"

    drop_outputs(args.candidate, os.path.join(inputs, "candidate.v"), SCAN_OUTPUTS)
    if args.fault:
        inject_fault(os.path.join(inputs, "candidate.v"))

    write_job(folder, golden, candidate, args.reference is not None, args.threads, args.budget,
              paired=args.paired, settled=args.settled)

    # Run the checker with a hard stop beyond its own budget
    say(f"{args.label}: proving in {folder}, {args.threads} threads, budget {args.budget} s")
    start = time.time()
    try:
        with subprocess.Popen([args.eqcheck_exe, "--config", "job.yaml"], cwd=folder,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
            watchdog = threading.Timer(args.budget + 600, process.kill)
            watchdog.start()
            with open(os.path.join(folder, "run.log"), "w") as log:
                for line in process.stdout:
                    log.write(line)
                    if "search is at work" in line or "Verdict" in line or "diagnosis" in line:
                        print("  " + line.rstrip()[:300], flush=True)
            code = process.wait()
            watchdog.cancel()
    except OSError as error:
        say(f"{args.label}: FAIL, the checker did not start ({error})")
        return 1
    seconds = time.time() - start

    meaning = EXIT_MEANING.get(code, "unknown exit")
    if args.changed:
        return judge_difference(args, folder, code, meaning, seconds)
    # A faulty copy passes its test if the proof fails: a difference (1) or no answer (2),
    # which the real check counts as a failure as well. Refusals mean a broken setup.
    if args.fault:
        passed = code in (1, 2)
        verdict = "PASS, the faulty copy was rejected" if passed else "FAIL, the faulty copy was NOT rejected"
    else:
        passed = code == 0
        verdict = "PASS" if passed else "FAIL"
    say(f"VERDICT {args.label}: {verdict} (exit {code}, {meaning}, {seconds:.0f} s)")
    return 0 if passed else 1


def changed_endpoints(path):
    """Registers and ports that the cone search found changed."""
    found = set()
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "endpoint":
                found.add(fields[1].rsplit("/", 1)[0])
    if not found:
        sys.exit(f"eqcheck: FAIL, {path} lists no changed endpoint")
    return found


def judge_difference(args, folder, code, meaning, seconds):
    """A proof against the old design must fail, and name changed endpoints."""
    expected = changed_endpoints(args.changed)
    if code not in (1, 2):
        say(f"VERDICT {args.label}: FAIL, the proof against the old design ended with exit {code} ({meaning})")
        return 1
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    named = set()
    for point in failing:
        named.add(point["candidate"].rsplit(":", 1)[0])
    for point in sorted(named):
        say(f"  differs: {point}")
    outside = sorted(named - expected)
    say(f"{len(named)} points named as different, {len(named & expected)} of the {len(expected)} changed endpoints; "
        f"{diagnosis.get('undecided', 'unknown')} points left undecided ({seconds:.0f} s)")
    if not named & expected:
        say(f"VERDICT {args.label}: FAIL, the proof named none of the changed endpoints (exit {code}, {meaning})")
        return 1
    if outside:
        say(f"  named outside the change, under the checker's unsettled pairing: {', '.join(outside[:10])}")
    missing = sorted(expected - named)
    if missing:
        say(f"  left undecided: {', '.join(missing[:10])}")
    say(f"VERDICT {args.label}: PASS, the proof fails on changed endpoints (exit {code}, {meaning})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-exe", default=os.environ.get("SYNTH_EXE", "gatesyn"))
    parser.add_argument("--eqcheck-exe", default=os.environ.get("EQCHECK_EXE", "eqcheck"))
    parser.add_argument("--threads", type=int, default=4)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("reference")
    command.add_argument("--out", required=True)
    command.add_argument("rtl", nargs="+")
    command.set_defaults(run=reference)

    command = commands.add_parser("pick-layout")
    command.add_argument("--results", required=True)
    command.add_argument("--netlist", required=True)
    command.set_defaults(run=pick_layout)

    command = commands.add_parser("check")
    command.add_argument("--work", required=True)
    command.add_argument("--label", required=True)
    golden = command.add_mutually_exclusive_group(required=True)
    golden.add_argument("--reference")
    golden.add_argument("--golden")
    command.add_argument("--candidate", required=True)
    command.add_argument("--budget", type=int, default=1800)
    command.add_argument("--fault", action="store_true")
    command.add_argument("--changed", help="cone report whose endpoints alone may differ; the proof must fail")
    pairing = command.add_mutually_exclusive_group()
    pairing.add_argument("--paired", action="store_true", help="pair registers one to one")
    pairing.add_argument("--settled", action="store_true",
                         help="let the checker pair registers by behaviour, where new registers have no partner")
    command.set_defaults(run=check)


    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
