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
    vcd = None
    if window:
        vcd = os.path.join(args.out, f"{name}.vcd")
        command += ["--plusarg", f"+probe_vcd={vcd}", "--plusarg", f"+probe_vcd_from_ns={window[0]}",
                    "--plusarg", f"+probe_stop_ns={window[1]}"]
    command += [args.netlist, args.bench, args.probe]
    try:
        status = subprocess.call(command)
    except OSError as error:
        fail(f"cannot start the simulation: {error}")
    return status, log, vcd


def read_figures(log):
    figures = {}
    for line in open(log, errors="replace"):
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def vcd_table(vcd, window, table):
    if not vcd or not os.path.exists(vcd):
        fail(f"no activity file {vcd}")
    names = {}
    depth = 0
    timescale_ps = None
    with open(vcd, errors="replace") as source:
        header = []
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break
        text = " ".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(ps|ns)\s+\$end", text)
        if match:
            timescale_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
        for words in (line.split() for line in header):
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 3:
                width = int(words[2])
                code = words[3]
                name = words[4].lstrip("\\")
                select = words[5] if len(words) > 6 and words[5].startswith("[") else ""
                if width == 1:
                    names.setdefault(code, []).append(name + select)
                elif ":" in select:
                    high, low = (int(value) for value in select.strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    names.setdefault(code, []).extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                else:
                    fail(f"unparsed variable in {vcd}: {' '.join(words)}")
        if timescale_ps is None or not names:
            fail(f"{vcd} has no timescale or no nets in its header")

        # VALUE CHANGES
        value = {code: ["x"] * len(nets) for code, nets in names.items()}
        toggles = {code: [0] * len(nets) for code, nets in names.items()}
        high_time = {code: [0] * len(nets) for code, nets in names.items()}
        unknown_time = {code: [0] * len(nets) for code, nets in names.items()}
        since = {code: [0] * len(nets) for code, nets in names.items()}
        start = None
        now = 0

        def change(code, bits, now):
            old = value[code]
            width = len(old)
            bits = bits.rjust(width, "0" if bits[0] in "01" else bits[0])[-width:]
            for position in range(width):
                new_bit = bits[position]
                if new_bit == old[position]:
                    continue
                held = now - since[code][position]
                if old[position] == "1":
                    high_time[code][position] += held
                elif old[position] != "0":
                    unknown_time[code][position] += held
                if old[position] in "01" and new_bit in "01":
                    toggles[code][position] += 1
                old[position] = new_bit
                since[code][position] = now

        for line in source:
            if not line or line[0] == "$":
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                    for code in since:
                        since[code] = [now] * len(since[code])
            elif first in "01xXzZ":
                code = line[1:].strip()
                if code in value:
                    change(code, first.lower(), now)
            elif first in "bB":
                bits, code = line[1:].split()
                if code in value:
                    change(code, bits.lower(), now)
    if start is None:
        fail(f"{vcd} holds no value changes")
    first = round(window[0] * PS_PER_NS / timescale_ps)
    end = round(window[1] * PS_PER_NS / timescale_ps)
    if abs(start - first) * timescale_ps > PS_PER_NS or now > end:
        fail(f"{vcd} runs from {start} to {now}, the window from {first} to {end} ({timescale_ps} ps steps)")
    for code in value:
        for position, bit in enumerate(value[code]):
            held = end - since[code][position]
            if bit == "1":
                high_time[code][position] += held
            elif bit != "0":
                unknown_time[code][position] += held
    duration = (end - start) * timescale_ps

    # TABLE
    rows = 0
    unknown_nets = 0
    with open(table, "w") as out:
        for code, nets in names.items():
            for position, name in enumerate(nets):
                if any(c in name for c in "{}\t"):
                    fail(f"net name that the power script cannot take: {name}")
                known = (end - start) - unknown_time[code][position]
                duty = high_time[code][position] / known if known > 0 else 0.0
                density = toggles[code][position] * PS_PER_NS / duration
                out.write(f"{name}\t{density:.6e}\t{duty:.6f}\n")
                rows += 1
                if unknown_time[code][position]:
                    unknown_nets += 1
    return rows, unknown_nets, duration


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
    for name, (status, log, vcd) in runs.items():
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        if "PROBE STOP" not in text:
            fail(f"the {name} run ended before its window did (simulator status {status}, {log})")
        tables[name] = os.path.join(args.out, f"{name}.activity")
        nets, unknown_nets, duration = vcd_table(vcd, windows[name], tables[name])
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
