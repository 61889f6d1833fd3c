#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys


def run_name(plusargs):
    return re.sub(r"[^\w=.,-]", "_", ",".join(word.lstrip("+") for word in plusargs.split())) or "default"


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run of a design description in the simulator.")
    parser.add_argument("design")
    parser.add_argument("out_dir")
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--only", help="run only the runs whose name contains this text")
    parser.add_argument("--library", action="append", default=[], help="a file of cell or macro models")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE for every source")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        sys.exit(f"{args.design} is missing, so there is no testbench run list")
    design = json.load(open(args.design))
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        sys.exit(f"{args.design} names no testbench runs")

    # SOURCES
    words = []
    for name in args.define:
        words.append(f"+define+{name}")
    for library in args.library:
        words += ["-v", library]
    for folder in design.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for folder in bench.get("inc") or []:
        words.append(f"+incdir+{folder}")
    for name, value in (design.get("defines") or {}).items():
        words.append(f"+define+{name}={value}")
    for name, value in (bench.get("defines") or {}).items():
        words.append(f"+define+{name}={value}")
    if bench.get("timescale"):
        words += ["--timescale", bench["timescale"]]
    words += design["files"] + bench["files"]
    period = design["clocks"][0]["period_ns"]

    # RUNS
    os.makedirs(args.out_dir, exist_ok=True)
    failed = []
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        if args.only and args.only not in name:
            continue
        log = os.path.join(args.out_dir, name + ".log")
        messages = os.path.join(args.out_dir, name + ".messages")
        command = [args.simulator, "sim", *words, "--top", bench["top"], "--seed", args.seed,
                   "--threads", args.threads, "--build-threads", args.threads,
                   *plusargs.split(), f"+period_ns={period}"]
        # The simulator's own messages go to a file of their own, so that the
        # bench's verdict stays the last line of the log.
        with open(log, "w") as out, open(messages, "w") as err:
            err.write(" ".join(command) + "\n")
            err.flush()
            status = subprocess.call(command, stdout=out, stderr=err)
        lines = [line.strip() for line in open(log) if line.strip()]
        passed = status == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
        print(f"{'PASS' if passed else 'FAIL'}  {name}  ({log})")
        if not passed:
            failed.append(name)

    if failed:
        sys.exit(f"{len(failed)} of {len(bench['plusargs'])} runs failed: {', '.join(failed)}")


if __name__ == "__main__":
    main()
