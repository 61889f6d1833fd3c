#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

MODULE_GATES = ["u_cg_seq", "u_cg_in_buf", "u_cg_out_buf", "u_cg_mem", "u_regs.u_cg_regs"]
UNIT_GATES = ["u_cg_fbank", "u_cg_chain"]
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
RUN = re.compile(r"^PROBE RUN (\S+) (open|unknown|differs) (\d+) (\d+)$")
GATE = re.compile(r"^PROBE GATE (\S+) open (\d+) unknown (\d+) differs (\d+) rises (\d+)$")
CLOCK = re.compile(r"^PROBE CLOCK edges (\d+) first_ns (\S+) last_ns (\S+) period_min_ns (\S+) period_max_ns (\S+)$")
PERIOD_TOLERANCE_NS = 0.0015


def fail(message):
    print(f"FAIL gate duty: {message}")
    sys.exit(1)


def simulate(args, log):
    command = shlex.split(args.simulate) + ["--top", "hap_duty_probe", "--log", log, "--seed", args.seed,
                                           "--wall-limit", str(args.wall_limit)]
    for file_list in args.list:
        command += ["--list", file_list]
    for library in args.library:
        command += ["--library", library]
    for name in args.define:
        command += ["--define", name]
    command += ["--plusarg", "+test=workload", "--plusarg", f"+period_ns={args.period_ns}"]
    for plusarg in args.plusarg:
        command += ["--plusarg", plusarg]
    command += [args.bench, args.probe]
    started = time.monotonic()
    try:
        status = subprocess.call(command)
    except OSError as error:
        fail(f"cannot start the simulation: {error}")
    return status, time.monotonic() - started


def read_log(log):
    figures = {}
    runs = {}
    gates = {}
    clock = None
    verdicts = []
    for line in open(log, errors="replace"):
        text = line.strip()
        if text in ("BENCH PASS",) or text.startswith("BENCH FAIL"):
            verdicts.append(text)
        elif text.startswith("FIGURE "):
            match = FIGURE.match(text)
            if match:
                figures[match.group(1)] = float(match.group(2))
        elif text.startswith("PROBE RUN "):
            match = RUN.match(text)
            if not match:
                fail(f"unparsed probe line in {log}: {text}")
            runs.setdefault(match.group(1), []).append((match.group(2), int(match.group(3)), int(match.group(4))))
        elif text.startswith("PROBE GATE "):
            match = GATE.match(text)
            if not match:
                fail(f"unparsed probe line in {log}: {text}")
            gates[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif text.startswith("PROBE CLOCK "):
            match = CLOCK.match(text)
            if not match:
                fail(f"unparsed probe line in {log}: {text}")
            clock = (int(match.group(1)),) + tuple(float(value) for value in match.groups()[1:])
    return figures, runs, gates, clock, verdicts


def window_edges(clock, start_ns, end_ns, period_ns):
    edges, first_ns, last_ns, period_min, period_max = clock
    if edges < 2 or period_max - period_min > PERIOD_TOLERANCE_NS or abs(period_min - period_ns) > PERIOD_TOLERANCE_NS:
        fail(f"clk_core is not periodic at {period_ns} ns in the run: {edges} edges, "
             f"periods {period_min:.3f} to {period_max:.3f} ns")
    if abs(first_ns + (edges - 1) * period_ns - last_ns) > PERIOD_TOLERANCE_NS:
        fail(f"clk_core edges drift: {edges} edges from {first_ns:.3f} to {last_ns:.3f} ns")

    # Edges at or after the start and before the end of the window.
    low = math.ceil((start_ns - first_ns) / period_ns - 1e-9)
    high = math.ceil((end_ns - first_ns) / period_ns - 1e-9) - 1
    if low < 0 or high >= edges or high < low:
        fail(f"the idle window {start_ns:.0f} to {end_ns:.0f} ns lies outside the run's clk_core edges "
             f"({first_ns:.3f} to {last_ns:.3f} ns)")
    return low, high


def count_in(runs, state, low, high):
    return sum(max(0, min(upto, high) - max(first, low) + 1) for kind, first, upto in runs if kind == state)


def main():
    parser = argparse.ArgumentParser(description="Open cycles of the 2.1 clock gates in the idle window of the workload.")
    parser.add_argument("--list", action="append", required=True, help="file list of the design sources")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[], help="+NAME=VALUE for the bench")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--probe", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "gate_duty_probe.sv"))
    parser.add_argument("--period-ns", type=float, default=12.82)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--limit-pct", type=float, default=1.0, help="highest duty of a module gate in the idle window")
    parser.add_argument("--simulate", required=True, help="command that compiles and runs one simulation")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall-limit", type=int, default=1200)
    args = parser.parse_args()

    # INPUTS
    sources = []
    for file_list in args.list:
        if os.path.exists(file_list):
            sources += [word for word in open(file_list).read().split() if not word.startswith("+")]
    missing = [path for path in args.list + args.library + sources + [args.bench, args.probe]
               if not os.path.exists(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)
    print(f"gate duty: workload of {args.bench} on {' '.join(args.list)}")

    # RUN
    log = os.path.join(args.out, "workload.log")
    if os.path.exists(log):
        os.remove(log)
    status, seconds = simulate(args, log)
    print(f"  workload run: simulator status {status}, {seconds:.0f} s ({log})")
    if not os.path.exists(log):
        fail(f"the run left no log (simulator status {status})")
    figures, runs, gates, clock, verdicts = read_log(log)
    problems = []
    if status != 0:
        problems.append(f"simulator exited with {status}")
    if verdicts != ["BENCH PASS"]:
        problems.append(f"the testbench did not pass ({', '.join(verdicts) or 'no verdict'})")
    absent = [name for name in ("idle_start_ns", "idle_end_ns") if name not in figures]
    if absent:
        problems.append(f"no {', '.join(absent)} in the run")
    if clock is None:
        problems.append("no clk_core summary from the probe")
    unknown_gates = [name for name in MODULE_GATES + UNIT_GATES if name not in gates]
    if unknown_gates:
        problems.append(f"no probe figures for {', '.join(unknown_gates)}")
    if problems:
        fail("; ".join(problems) + f" ({log})")

    # WINDOW
    start_ns, end_ns = figures["idle_start_ns"], figures["idle_end_ns"]
    low, high = window_edges(clock, start_ns, end_ns, args.period_ns)
    cycles = high - low + 1
    print(f"  idle window {start_ns:.0f} to {end_ns:.0f} ns: clk_core edges {low} to {high}, {cycles} cycles")

    # TABLE
    rows = []
    over = []
    for name in MODULE_GATES + UNIT_GATES:
        gate_runs = runs.get(name, [])
        total_open = count_in(gate_runs, "open", 0, clock[0] - 1)
        if total_open != gates[name][0]:
            problems.append(f"{name}: open runs add up to {total_open} edges, the probe counted {gates[name][0]}")
        open_cycles = count_in(gate_runs, "open", low, high)
        unknown = count_in(gate_runs, "unknown", low, high)
        differs = count_in(gate_runs, "differs", low, high)
        if unknown or differs:
            problems.append(f"{name}: in the window, {unknown} edges with an unknown enable and {differs} where "
                            f"the gated clock disagrees with the latched enable")
        duty = 100.0 * open_cycles / cycles
        kind = "module" if name in MODULE_GATES else "unit"
        rows.append((name, kind, open_cycles, cycles, duty))
        if kind == "module" and duty > args.limit_pct:
            over.append(name)
    table = os.path.join(args.out, "duty.tsv")
    with open(table, "w") as out:
        out.write("gate\tkind\topen_cycles\twindow_cycles\tduty_pct\n")
        for name, kind, open_cycles, window, duty in rows:
            out.write(f"{name}\t{kind}\t{open_cycles}\t{window}\t{duty:.3f}\n")
    print(f"  {'gate':<18} {'kind':<7} {'open':>7} {'window':>7} {'duty %':>8}")
    for name, kind, open_cycles, window, duty in rows:
        print(f"  {name:<18} {kind:<7} {open_cycles:>7} {window:>7} {duty:>8.3f}")

    # VERDICT
    if problems:
        fail("; ".join(problems))
    for name in over:
        duty = next(row[4] for row in rows if row[0] == name)
        print(f"OVER {name} {duty:.3f}% of the idle window, limit {args.limit_pct:g}%")
    worst = max((row for row in rows if row[1] == "module"), key=lambda row: row[4])
    figure = f"worst module gate {worst[0]} open {worst[2]} of {cycles} idle cycles ({worst[4]:.3f}%)"
    if over:
        fail(f"{', '.join(over)} open more than {args.limit_pct:g}% of the idle window; {figure}")
    print(f"PASS gate duty: every module gate open at most {args.limit_pct:g}% of the idle window; {figure}")


if __name__ == "__main__":
    main()
