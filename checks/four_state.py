#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r"PROBE SUMMARY core_samples (\d+) ring_samples (\d+) unknown_samples (\d+) "
                     r"first_unknown_ns (\S+) rcv_samples (\d+)")
MIN_SAMPLES = 1000


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def run_one(args, test, log):
    command = shlex.split(args.simulate) + ["--top", "hap_probe", "--log", log, "--seed", args.seed,
                                           "--wall-limit", str(args.wall_limit)]
    for file_list in args.list:
        command += ["--list", file_list]
    for library in args.library:
        command += ["--library", library]
    for name in args.define:
        command += ["--define", name]
    if args.netlist:
        command.append("--netlist")
    # The bench also stops on an unknown output after a few errors, and is let
    # run on so that the count covers the whole run.
    command += ["--plusarg", f"+test={test}", "--plusarg", f"+period_ns={args.period_ns}",
                "--plusarg", "+max_errors=100000000"]
    command += args.files + [args.bench, args.probe]
    try:
        return subprocess.call(command)
    except OSError as error:
        fail(f"cannot start the simulation: {error}")


def main():
    parser = argparse.ArgumentParser(description="Four-state runs in which no control output may be unknown after reset.")
    parser.add_argument("files", nargs="*", help="design sources or netlist")
    parser.add_argument("--name", required=True, help="what is simulated, for the verdict line")
    parser.add_argument("--list", action="append", default=[])
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("--bench", default="tb/hap_tb.sv")
    parser.add_argument("--probe", default="checks/hap_probe.sv")
    parser.add_argument("--test", action="append", default=[], help="testbench run; repeat for several")
    parser.add_argument("--period-ns", default="12.82")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that compiles and runs one simulation")
    parser.add_argument("--wall-limit", type=int, default=900)
    args = parser.parse_args()

    # INPUTS
    missing = [path for path in args.files + args.list + args.library + [args.bench, args.probe]
               if not os.path.exists(path)]
    if missing:
        fail(f"{args.name}: missing {', '.join(missing)}")
    tests = args.test or ["burst"]
    os.makedirs(args.out, exist_ok=True)

    # RUNS
    problems = []
    totals = [0, 0, 0]
    for test in tests:
        log = os.path.join(args.out, f"{test}.log")
        status = run_one(args, test, log)
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        found = SUMMARY.findall(text)
        if not found:
            problems.append(f"{test}: no probe summary (simulator status {status}, {log})")
            continue
        core, ring, unknown, first, _ = found[-1]
        core, ring, unknown = int(core), int(ring), int(unknown)
        totals[0] += core
        totals[1] += ring
        totals[2] += unknown
        bench_passed = "BENCH PASS" in text and "BENCH FAIL" not in text
        print(f"  {test}: {core} core and {ring} ring samples after reset, {unknown} with an unknown control output"
              f"{'' if unknown == 0 else f' (first at {first} ns)'}, bench {'passed' if bench_passed else 'FAILED'}")
        for line in text.splitlines():
            if line.startswith("PROBE UNKNOWN"):
                print("    " + line[len("PROBE "):])
                break
        if unknown:
            problems.append(f"{test}: {unknown} samples with an unknown control output")
        if core < MIN_SAMPLES or ring < MIN_SAMPLES:
            problems.append(f"{test}: too few samples after reset ({core} core, {ring} ring)")
        if not bench_passed:
            problems.append(f"{test}: the testbench failed ({log})")
        if status != 0 and not problems:
            problems.append(f"{test}: simulator exited with {status} ({log})")

    # VERDICT
    figure = f"{totals[2]} unknown of {totals[0] + totals[1]} control output samples after reset in {len(tests)} runs"
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{args.name}: {figure}")
    print(f"PASS four-state: {args.name}: {figure}")


if __name__ == "__main__":
    main()
