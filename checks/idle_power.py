#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIMIT_PCT = 15.0
WINDOW_FIGURES = ["busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"]
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)(?: \(IG \d+\))?\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
STANDARD_GROUPS = ["Sequential", "Combinational", "Clock"]
PS_PER_NS = 1000


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def simulate(args, name, plusargs, window=None):
    log = os.path.join(args.out, f"{name}.log")
    command = shlex.split(args.simulate) + ["--top", "hap_probe", "--log", log, "--netlist",
                                           "--wall-limit", str(args.wall_limit)]
    for library in args.library:
        command += ["--library", library]
    for define in args.define:
        command += ["--define", define]
    # The stitched netlist drives scan_out from its chains, which the bench
    # judges as an output; the run is let go on so that the activity covers
    # the whole workload.
    command += ["--plusarg", "+test=workload", "--plusarg", f"+period_ns={args.period_ns}",
                "--plusarg", "+max_errors=100000000"]
    for plusarg in plusargs:
        command += ["--plusarg", plusarg]
    saif = None
    if window:
        saif = os.path.join(args.out, f"{name}.saif")
        command += ["--activity", saif, "--activity-scope", args.scope.replace("/", "."),
                    "--activity-from-ns", str(window[0]), "--plusarg", f"+probe_stop_ns={window[1]}"]
    command += [args.netlist, args.bench, args.probe]
    try:
        status = subprocess.call(command)
    except OSError as error:
        fail(f"cannot start the simulation: {error}")
    return status, log, saif


def read_figures(log):
    figures = {}
    for line in open(log, errors="replace"):
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def saif_table(saif, window, table):
    if not saif or not os.path.exists(saif):
        fail(f"no activity file {saif}")
    duration = None
    rows = []
    for line in open(saif, errors="replace"):
        text = line.strip()
        match = DURATION.match(text)
        if match:
            duration = int(match.group(1))
            continue
        if not text.startswith("(") or "(T0 " not in text:
            continue
        match = SAIF_NET.match(text)
        if not match:
            fail(f"unparsed activity line in {saif}: {text[:100]}")
        name, low, high, unknown, toggles = match.groups()
        name = re.sub(r"\\(.)", r"\1", name)
        if any(c in name for c in "{}\t"):
            fail(f"net name that the power script cannot take: {name}")
        known = int(low) + int(high)
        duty = int(high) / known if known else 0.0
        rows.append((name, int(toggles), duty, int(unknown)))
    expected = round((window[1] - window[0]) * PS_PER_NS)
    if duration is None or abs(duration - expected) > 20 * PS_PER_NS:
        fail(f"{saif} covers {duration} ps, the window is {expected} ps")
    if not rows:
        fail(f"{saif} holds no nets")
    with open(table, "w") as out:
        for name, toggles, duty, _ in rows:
            out.write(f"{name}\t{toggles * PS_PER_NS / duration:.6e}\t{duty:.6f}\n")
    unknown_nets = sum(1 for row in rows if row[3] > 0)
    return len(rows), unknown_nets, duration


def read_power(log):
    windows = {}
    current = None
    for line in open(log, errors="replace"):
        text = line.strip()
        if text.startswith("WINDOW "):
            current = text.split()[1]
            windows.setdefault(current, {})
        elif text.startswith("ACTIVITY "):
            words = text.split()
            windows.setdefault(words[1], {})["activity"] = text
        elif current:
            match = POWER_ROW.match(text)
            if match:
                windows[current][match.group(1)] = float(match.group(5))
    return windows


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power between frames against full load.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; without them wires are estimated from placement")
    parser.add_argument("--library", action="append", default=[], help="simulation model")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--bench", default="tb/hap_tb.sv")
    parser.add_argument("--probe", default="checks/hap_probe.sv")
    parser.add_argument("--scope", default="hap_probe/bench/dut")
    parser.add_argument("--period-ns", default="12.82")
    parser.add_argument("--simulate", required=True, help="command that compiles and runs one simulation")
    parser.add_argument("--power", required=True, help="command that runs the power script")
    parser.add_argument("--script", default="checks/idle_power.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall-limit", type=int, default=1800)
    args = parser.parse_args()

    inputs = [args.netlist, args.def_file, args.bench, args.probe, args.script] + args.library
    if args.spef:
        inputs.append(args.spef)
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)

    # WINDOWS
    status, log, _ = simulate(args, "workload", [])
    figures = read_figures(log)
    absent = [name for name in WINDOW_FIGURES if name not in figures]
    if absent:
        fail(f"the workload run printed no {', '.join(absent)} (simulator status {status}, {log})")
    busy = (figures["busy_start_ns"], figures["busy_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not (busy[0] < busy[1] <= idle[0] < idle[1]):
        fail(f"windows out of order: busy {busy}, idle {idle}")
    print(f"  busy window {busy[0]:.0f} to {busy[1]:.0f} ns, idle window {idle[0]:.0f} to {idle[1]:.0f} ns")

    # ACTIVITY
    windows = {"busy": busy, "idle": idle}
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(simulate, args, name, [], window) for name, window in windows.items()}
        runs = {name: future.result() for name, future in futures.items()}
    tables = {}
    for name, (status, log, saif) in runs.items():
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        if "PROBE STOP" not in text:
            fail(f"the {name} run ended before its window did (simulator status {status}, {log})")
        tables[name] = os.path.join(args.out, f"{name}.activity")
        nets, unknown_nets, duration = saif_table(saif, windows[name], tables[name])
        print(f"  {name}: activity of {nets} nets over {duration / PS_PER_NS:.0f} ns, {unknown_nets} of them unknown for a while")

    # POWER
    environment = dict(os.environ, POWER_DEF=args.def_file, POWER_SPEF=args.spef,
                       POWER_ACTIVITY_BUSY=tables["busy"], POWER_ACTIVITY_IDLE=tables["idle"])
    power_log = os.path.join(args.out, "power.log")
    with open(power_log, "w") as out:
        status = subprocess.call(shlex.split(args.power) + [args.script], stdout=out, stderr=subprocess.STDOUT,
                                 env=environment)
    results = read_power(power_log)
    if status != 0 or any(group not in results.get(name, {}) for name in windows for group in STANDARD_GROUPS):
        fail(f"no power report for both windows (status {status}, {power_log})")
    power = {}
    for name in windows:
        print(f"  {results[name].get('activity', name)}")
        power[name] = sum(results[name][group] for group in STANDARD_GROUPS)
        parts = ", ".join(f"{group.lower()} {results[name][group] * 1e3:.3f}" for group in STANDARD_GROUPS)
        print(f"  {name}: standard cells {power[name] * 1e3:.3f} mW ({parts}), macros {results[name].get('Macro', 0) * 1e3:.3f} mW left out")
    if power["busy"] <= 0.0:
        fail(f"no busy power in {power_log}")

    # VERDICT
    ratio = 100.0 * power["idle"] / power["busy"]
    wires = "extracted parasitics" if args.spef else "wires estimated from placement"
    figure = (f"idle {power['idle'] * 1e3:.3f} mW against busy {power['busy'] * 1e3:.3f} mW, {ratio:.1f}% "
              f"against {LIMIT_PCT:.0f}% ({os.path.basename(args.def_file)}, {wires}, typical corner)")
    if ratio > LIMIT_PCT:
        fail(figure)
    print(f"PASS idle power: {figure}")


if __name__ == "__main__":
    main()
