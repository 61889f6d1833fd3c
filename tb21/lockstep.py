#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

SUMMARY = re.compile(r"^LOCKSTEP (\d+) clk_core and (\d+) ring_clk cycles compared, (\d+) of them in shift, no mismatch$")


def locked_runs(design_path):
    design = json.load(open(design_path))
    bench = design["bench"]
    if bench.get("inc") or bench.get("defines") or design.get("inc") or design.get("defines"):
        sys.exit(f"{design_path}: include folders and defines of the bench are not supported here")
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in bench["plusargs"]:
        test = re.search(r"\+test=(\w+)", plusargs)
        if not test:
            sys.exit(f"{design_path}: run '{plusargs}' names no test")
        runs.append(("locked/" + test.group(1), bench["files"], bench["top"], plusargs.split() + [f"+period_ns={period}"]))
    return runs


def own_runs(runs_path, bench_file, top):
    runs = []
    for line in open(runs_path):
        words = line.split("#")[0].split()
        if words:
            runs.append((words[0], [bench_file], top, words[1:]))
    return runs


def verdict(log):
    lines = []
    for path in (log, log + ".messages"):
        if os.path.exists(path):
            lines += [line.strip() for line in open(path, errors="replace")]
    if any("LOCKSTEP FAIL" in line for line in lines):
        return "mismatch", None
    bench = [line for line in lines if line.startswith("BENCH")]
    summary = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if not bench or bench[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in bench):
        return "bench fail", None
    if len(summary) != 1 or int(summary[0].group(1)) == 0 or int(summary[0].group(2)) == 0:
        return "no count", None
    return "pass", summary[0].groups()


def run_executable(command, log, wall_limit):
    with open(log, "w") as out, open(log + ".messages", "w") as messages:
        messages.write(" ".join(command) + "\n")
        messages.flush()
        try:
            return subprocess.run(command, stdout=out, stderr=messages, timeout=wall_limit).returncode
        except subprocess.TimeoutExpired:
            messages.write(f"stopped after {wall_limit} s\n")
            return 124


def main():
    parser = argparse.ArgumentParser(description="Run the lockstep bench of 1.2 against 2.1.")
    parser.add_argument("out_dir")
    parser.add_argument("--rtl", action="append", required=True, help="file list of a renamed design")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--locked", help="design description whose bench runs are rerun in lockstep")
    parser.add_argument("--runs", help="runs of the lockstep bench, one per line: name and plusargs")
    parser.add_argument("--bench", help="the lockstep bench's source")
    parser.add_argument("--bench-top", default="lockstep_tb")
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--executable", action="append", default=[],
                        help="TOP=PATH, a model of that top built by another simulator, run instead of the simulator")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--wall-limit", default="900")
    parser.add_argument("--only", help="run only the runs whose name contains this text")
    parser.add_argument("--catch", action="store_true",
                        help="for a mutant: pass when some run shows a lockstep failure")
    parser.add_argument("--first", action="store_true", help="with --catch, stop at the first run that catches")
    args = parser.parse_args()

    runs = []
    if args.locked:
        runs += locked_runs(args.locked)
    if args.runs:
        if not args.bench:
            sys.exit("--runs needs --bench")
        runs += own_runs(args.runs, args.bench, args.bench_top)
    if args.only:
        runs = [run for run in runs if args.only in run[0]]
    if not runs:
        sys.exit("no runs")
    for path in args.rtl + [args.wrapper] + args.library:
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")

    executables = dict(item.split("=", 1) for item in args.executable)
    for path in executables.values():
        if not os.access(path, os.X_OK):
            sys.exit(f"{path} is missing")

    # RUNS
    os.makedirs(args.out_dir, exist_ok=True)
    failed = []
    caught = []
    for name, bench_files, top, plusargs in runs:
        log = os.path.join(args.out_dir, name.replace("/", "_") + ".log")
        start = time.time()
        if top in executables:
            status = run_executable([executables[top]] + plusargs, log, int(args.wall_limit))
        else:
            command = [sys.executable, "tools/simulate.py", "--top", top, "--log", log,
                       "--threads", args.threads, "--wall-limit", args.wall_limit]
            command += [f"--define={value}" for value in args.define]
            command += [f"--library={path}" for path in args.library]
            command += [f"--list={path}" for path in args.rtl]
            command += [f"--plusarg={word}" for word in plusargs]
            command += [args.wrapper] + bench_files
            status = subprocess.call(command)
        result, counts = verdict(log)
        if result == "pass" and status != 0:
            result = f"exit {status}"
        seconds = time.time() - start
        figures = f"{counts[0]} clk_core, {counts[1]} ring_clk, {counts[2]} shift cycles" if counts else ""
        print(f"{result.upper():10}  {name:24}  {seconds:6.1f} s  {figures}  ({log})", flush=True)
        if result == "mismatch":
            caught.append(name)
        if result != "pass":
            failed.append(name)
        if args.catch and args.first and caught:
            break

    # VERDICT
    if args.catch:
        if not caught:
            sys.exit(f"not caught by any of {len(runs)} runs")
        print(f"caught by {len(caught)} run(s): {', '.join(caught)}")
        return
    if failed:
        sys.exit(f"{len(failed)} of {len(runs)} runs failed: {', '.join(failed)}")
    print(f"all {len(runs)} runs passed")


if __name__ == "__main__":
    main()
