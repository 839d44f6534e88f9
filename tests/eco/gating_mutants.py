#!/usr/bin/env python3
"""Mutants of the two scan_mode gates of release 1.1, each run through the top testbench."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

TOP = "conchos_pcd.sv"
OUTPUTS = {
    "rpt_valid": re.compile(r"^[ \t]*assign[ \t]+rpt_valid[ \t]*=[ \t]*rpt_valid_int[ \t]*&[ \t]*~scan_mode[ \t]*;[ \t]*$", re.M),
    "reg_ack": re.compile(r"^[ \t]*assign[ \t]+reg_ack[ \t]*=[ \t]*reg_ack_int[ \t]*&[ \t]*~scan_mode[ \t]*;[ \t]*$", re.M),
}

# Name: the new right-hand side of each changed assign
MUTANTS = {
    "rpt_valid_ungated": {"rpt_valid": "rpt_valid_int"},
    "reg_ack_ungated": {"reg_ack": "reg_ack_int"},
    "rpt_valid_polarity": {"rpt_valid": "rpt_valid_int & scan_mode"},
    "reg_ack_polarity": {"reg_ack": "reg_ack_int & scan_mode"},
    "rpt_valid_or": {"rpt_valid": "rpt_valid_int | ~scan_mode"},
    "reg_ack_or": {"reg_ack": "reg_ack_int | ~scan_mode"},
    "rpt_valid_scan_en": {"rpt_valid": "rpt_valid_int & ~scan_en"},
    "reg_ack_scan_en": {"reg_ack": "reg_ack_int & ~scan_en"},
    "rpt_valid_stuck_0": {"rpt_valid": "1'b0"},
    "reg_ack_stuck_0": {"reg_ack": "1'b0"},
    "rpt_valid_stuck_1": {"rpt_valid": "1'b1"},
    "reg_ack_stuck_1": {"reg_ack": "1'b1"},
    "gates_swapped": {"rpt_valid": "reg_ack_int & ~scan_mode", "reg_ack": "rpt_valid_int & ~scan_mode"},
}

# Equivalent to the real gate, so it must survive and fail this script
SELFTEST = {"rpt_valid_equivalent": {"rpt_valid": "~(~rpt_valid_int | scan_mode)"}}


def fail(message):
    print(f"gating_mutants: {message}", file=sys.stderr)
    sys.exit(1)


def mutate(text, changes):
    for output, expression in changes.items():
        matches = OUTPUTS[output].findall(text)
        if len(matches) != 1:
            fail(f"{len(matches)} gated assigns of {output} in {TOP}, expected one")
        text = OUTPUTS[output].sub(f"  assign {output} = {expression};", text)
    return text


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# The command owns its folder and may empty it, so its output goes beside the folder.
def run_one(command, rtl, plusargs, folder, seconds):
    line = command.format(rtl=rtl, dir=folder, plusargs=plusargs)
    log = folder.with_name(folder.name + ".log")
    try:
        with open(log, "w") as output:
            result = subprocess.run(line, shell=True, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "time-out", log
    return ("pass" if result.returncode == 0 else "FAIL"), log


def first_error(log):
    for line in log.read_text(errors="replace").splitlines():
        if re.search(r"ERROR|%Error|BENCH FAIL|FAIL", line):
            return line.strip()[:160]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the patched RTL")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--run", required=True,
                        help="shell command that builds and runs the bench, with {rtl}, {dir} and {plusargs}")
    parser.add_argument("--design", help="design file whose bench plusargs give the runs")
    parser.add_argument("--plusargs", action="append", default=[], help="one run's plusargs, instead of --design")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--seconds", type=int, default=900, help="wall time of one run")
    parser.add_argument("--selftest", action="store_true", help="add an equivalent mutant, which must make this fail")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    top = source / TOP
    if not top.is_file():
        fail(f"missing {top}")
    original = top.read_text()
    for token in ("{rtl}", "{dir}", "{plusargs}"):
        if token not in args.run:
            fail(f"the command lacks {token}")

    # Runs
    runs = list(args.plusargs)
    if args.design:
        try:
            runs += json.loads(pathlib.Path(args.design).read_text())["bench"]["plusargs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"no bench plusargs in {args.design}: {error}")
    if not runs:
        fail("no run given")

    # Mutated copies
    mutants = dict(MUTANTS)
    if args.selftest:
        mutants.update(SELFTEST)
    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    copies = {}
    for name, changes in [("control", {})] + list(mutants.items()):
        copy = work / name / "rtl"
        shutil.copytree(source, copy)
        text = mutate(original, changes)
        if changes and text == original:
            fail(f"mutant {name} leaves {TOP} unchanged")
        (copy / TOP).write_text(text)
        copies[name] = copy.resolve()

    # Every run of every copy
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {}
        for name, copy in copies.items():
            for plusargs in runs:
                folder = (work / name / run_name(plusargs)).resolve()
                futures[pool.submit(run_one, args.run, copy, plusargs, folder, args.seconds)] = (name, plusargs)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    # Verdicts
    status = 0
    print(f"{len(runs)} runs: {' '.join(run_name(p) for p in runs)}")
    for name in copies:
        outcomes = {plusargs: results[(name, plusargs)] for plusargs in runs}
        killers = [run_name(p) for p, (verdict, _) in outcomes.items() if verdict == "FAIL"]
        timeouts = [run_name(p) for p, (verdict, _) in outcomes.items() if verdict == "time-out"]
        if timeouts:
            status = 1
            print(f"{name}: undecided, time-out in {', '.join(timeouts)}")
        elif name == "control":
            if killers:
                status = 1
                for plusargs, (verdict, log) in outcomes.items():
                    if verdict == "FAIL":
                        print(f"control: FAIL in {run_name(plusargs)} ({log}): {first_error(log)}")
            else:
                print("control: passes every run")
        elif killers:
            first = next(p for p in runs if outcomes[p][0] == "FAIL")
            print(f"{name}: killed by {', '.join(killers)}")
            print(f"  {run_name(first)}: {first_error(outcomes[first][1])}")
        else:
            status = 1
            print(f"{name}: SURVIVED every run")
    killed = sum(1 for name in mutants if any(results[(name, p)][0] == "FAIL" for p in runs)
                 and not any(results[(name, p)][0] == "time-out" for p in runs))
    print(f"gating mutants: {killed} of {len(mutants)} killed, control "
          f"{'passed' if all(results[('control', p)][0] == 'pass' for p in runs) else 'FAILED'}: "
          f"{'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
