#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIMIT_PCT = 15.0
WINDOWS = ["busy", "idle"]
WINDOW_FIGURES = ["busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"]
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
ACTIVITY = re.compile(r"^ACTIVITY (\w+) nets (\d+) pins (\d+) missing (\d+)$")
STANDARD_GROUPS = ["Sequential", "Combinational", "Clock"]
LAYOUT_KEYS = {"name", "netlist", "def", "spef", "chains", "bench", "busy_activity", "idle_activity", "module_gates",
               "period_ns", "sdc", "frame_cycles"}
LAYOUT_FILES = ["netlist", "def", "spef", "chains", "bench", "sdc", "busy_activity", "idle_activity"]
TOOL_FILES = ["TECH_LEF", "SC_LEF", "SDC_FILE"]
PS_PER_NS = 1000


class LayoutFailure(Exception):
    pass


def fail(message):
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def read_layouts(args):
    layouts = []
    for words in args.layout:
        layout = {}
        for word in words:
            key, equals, value = word.partition("=")
            if not equals or key not in LAYOUT_KEYS or key in layout or not value:
                fail(f"--layout takes KEY=VALUE with KEY one of {', '.join(sorted(LAYOUT_KEYS))}, once each: {word}")
            layout[key] = value
        absent = [key for key in ("name", "netlist", "def", "chains") if key not in layout]
        if absent:
            fail(f"--layout {' '.join(words)} names no {', '.join(absent)}")
        if ("busy_activity" in layout) != ("idle_activity" in layout):
            fail(f"layout {layout['name']} gives one activity table of two")
        if args.estimate_placement and "spef" in layout:
            fail(f"layout {layout['name']} names a SPEF, but --estimate-placement estimates the wires")
        if not args.estimate_placement and "spef" not in layout:
            fail(f"no extraction for layout {layout['name']}: name its SPEF (spef=), or ask for an estimate "
                 f"with --estimate-placement, which is never a release figure")
        layout.setdefault("bench", args.bench)
        for key, kind in (("period_ns", float), ("frame_cycles", int)):
            if key in layout:
                try:
                    layout[key] = kind(layout[key])
                except ValueError:
                    fail(f"layout {layout['name']}: {key} takes a number, not {layout[key]}")
                if layout[key] <= 0:
                    fail(f"layout {layout['name']}: {key} must be above 0")
        if "frame_cycles" in layout and "busy_activity" in layout:
            fail(f"layout {layout['name']}: the frame average needs the windows of its own workload run, "
                 f"not given activity tables")
        layout["out"] = os.path.join(args.out, layout["name"])
        layouts.append(layout)
    names = [layout["name"] for layout in layouts]
    if len(set(names)) != len(names) or any("/" in name or name.startswith(".") for name in names):
        fail(f"layout names must differ and be plain folder names: {', '.join(names)}")
    limited = args.idle_limit_mw is not None or args.busy_limit_mw is not None
    if limited and args.limit_layout not in names:
        fail(f"--idle-limit-mw and --busy-limit-mw apply to the layout that --limit-layout names, one of {', '.join(names)}")
    if args.limit_layout and not limited:
        fail("--limit-layout without --idle-limit-mw or --busy-limit-mw")
    return layouts


def list_inputs(args, layouts):
    groups = [
        ("scripts", [args.script, args.classes]),
        ("power libraries", args.power_library),
        ("LEF", [os.environ.get("TECH_LEF", "TECH_LEF unset"), os.environ.get("SC_LEF", "SC_LEF unset")]
         + os.environ.get("ADDITIONAL_LEFS", "").split()),
        ("constraints", [os.environ.get("SDC_FILE", "SDC_FILE unset")]),
        ("simulation", [args.probe] + args.library),
    ]
    if args.estimate_placement:
        groups.append(("wire estimate", [os.path.join(os.environ.get("PLATFORM_DIR", "PLATFORM_DIR unset"), "setRC.tcl")]))
    for layout in layouts:
        for key in LAYOUT_FILES:
            if key in layout:
                groups.append((f"{layout['name']} {key.replace('_', ' ')}", [layout[key]]))
    return groups


def simulate(args, layout, name, window=None):
    log = os.path.join(layout["out"], f"{name}.log")
    command = shlex.split(args.simulate) + ["--top", "hap_probe", "--log", log, "--netlist",
                                           "--wall-limit", str(args.wall_limit)]
    for library in args.library:
        command += ["--library", library]
    for define in args.define:
        command += ["--define", define]
    # The stitched netlist drives scan_out from its chains, which the bench
    # judges as an output; the run is let go on so that the activity covers
    # the whole workload.
    command += ["--plusarg", "+test=workload", "--plusarg", f"+period_ns={layout.get('period_ns', args.period_ns)}",
                "--plusarg", "+max_errors=100000000"]
    vcd = None
    if window:
        vcd = os.path.join(layout["out"], f"{name}.vcd")
        command += ["--plusarg", f"+probe_vcd={vcd}", "--plusarg", f"+probe_vcd_from_ns={window[0]}",
                    "--plusarg", f"+probe_stop_ns={window[1]}"]
    command += [layout["netlist"], layout["bench"], args.probe]
    try:
        status = subprocess.call(command)
    except OSError as error:
        return None, log, vcd, f"cannot start the simulation: {error}"
    return status, log, vcd, None


def read_figures(log):
    figures = {}
    if not os.path.exists(log):
        return figures
    for line in open(log, errors="replace"):
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def vcd_table(vcd, window, table):
    if not vcd or not os.path.exists(vcd):
        raise LayoutFailure(f"no activity file {vcd}")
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
                    raise LayoutFailure(f"unparsed variable in {vcd}: {' '.join(words)}")
        if timescale_ps is None or not names:
            raise LayoutFailure(f"{vcd} has no timescale or no nets in its header")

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
        raise LayoutFailure(f"{vcd} holds no value changes")
    first = round(window[0] * PS_PER_NS / timescale_ps)
    end = round(window[1] * PS_PER_NS / timescale_ps)
    if abs(start - first) * timescale_ps > PS_PER_NS or now > end:
        raise LayoutFailure(f"{vcd} runs from {start} to {now}, the window from {first} to {end} ({timescale_ps} ps steps)")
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
                    raise LayoutFailure(f"net name that the power script cannot take: {name}")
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
            match = ACTIVITY.match(text)
            if not match:
                raise LayoutFailure(f"unparsed line in {log}: {text}")
            windows.setdefault(match.group(1), {})["activity"] = text
            windows[match.group(1)]["missing"] = int(match.group(4))
        elif text.startswith("UNMATCHED "):
            words = text.split()
            windows.setdefault(words[1], {}).setdefault("unmatched", []).append(" ".join(words[2:]))
        elif current:
            match = POWER_ROW.match(text)
            if match:
                windows[current][match.group(1)] = float(match.group(5))
    return windows


# STAGES
def run_windows(args, layout, pool):
    status, log, _, error = pool.submit(simulate, args, layout, "workload").result()
    if error:
        raise LayoutFailure(error)
    figures = read_figures(log)
    absent = [name for name in WINDOW_FIGURES if name not in figures]
    if absent:
        raise LayoutFailure(f"the workload run printed no {', '.join(absent)} (simulator status {status}, {log})")
    busy = (figures["busy_start_ns"], figures["busy_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not (busy[0] < busy[1] <= idle[0] < idle[1]):
        raise LayoutFailure(f"windows out of order: busy {busy}, idle {idle}")
    print(f"  {layout['name']}: busy window {busy[0]:.0f} to {busy[1]:.0f} ns, idle window {idle[0]:.0f} to {idle[1]:.0f} ns")
    return {"busy": busy, "idle": idle}


def run_activity(args, layout, windows, pool):
    futures = {name: pool.submit(simulate, args, layout, name, window) for name, window in windows.items()}
    tables = {}
    for name, future in futures.items():
        status, log, vcd, error = future.result()
        if error:
            raise LayoutFailure(error)
        text = open(log, errors="replace").read() if os.path.exists(log) else ""
        if "PROBE STOP" not in text:
            raise LayoutFailure(f"the {name} run ended before its window did (simulator status {status}, {log})")
        tables[name] = os.path.join(layout["out"], f"{name}.activity")
        nets, unknown_nets, duration = vcd_table(vcd, windows[name], tables[name])
        print(f"  {layout['name']} {name}: activity of {nets} nets over {duration / PS_PER_NS:.0f} ns, "
              f"{unknown_nets} of them unknown for a while")
    return tables


def run_power(args, layout, tables):
    environment = dict(os.environ, POWER_DEF=layout["def"], POWER_SPEF=layout.get("spef", ""),
                       SDC_FILE=layout.get("sdc", os.environ.get("SDC_FILE", "")),
                       POWER_WIRES="estimate-placement" if args.estimate_placement else "extracted",
                       POWER_LIBS=" ".join(args.power_library), POWER_OUT=layout["out"],
                       POWER_ACTIVITY_BUSY=tables["busy"], POWER_ACTIVITY_IDLE=tables["idle"])
    power_log = os.path.join(layout["out"], "power.log")
    with open(power_log, "w") as out:
        try:
            status = subprocess.call(shlex.split(args.power) + [args.script], stdout=out, stderr=subprocess.STDOUT,
                                     env=environment, timeout=args.wall_limit)
        except subprocess.TimeoutExpired:
            raise LayoutFailure(f"the power run took more than {args.wall_limit} s ({power_log})")
        except OSError as error:
            raise LayoutFailure(f"cannot start the power run: {error}")
    results = read_power(power_log)
    for name in WINDOWS:
        window = results.get(name, {})
        if window.get("missing"):
            unmatched = window.get("unmatched", [])
            raise LayoutFailure(f"the {name} activity table ({tables[name]}) has nets that are not in the design "
                                f"({window['missing']}): {', '.join(unmatched)}"
                                f"{' ..' if window['missing'] > len(unmatched) else ''}")
    if status != 0 or any(group not in results.get(name, {}) for name in WINDOWS for group in STANDARD_GROUPS + ["activity"]):
        raise LayoutFailure(f"no power report for both windows (status {status}, {power_log})")
    power = {}
    for name in WINDOWS:
        print(f"  {layout['name']} {results[name]['activity']}")
        power[name] = sum(results[name][group] for group in STANDARD_GROUPS)
        parts = ", ".join(f"{group.lower()} {results[name][group] * 1e3:.3f}" for group in STANDARD_GROUPS)
        print(f"  {layout['name']} {name}: standard cells {power[name] * 1e3:.3f} mW ({parts}), "
              f"macros {results[name].get('Macro', 0) * 1e3:.3f} mW left out")
    if power["busy"] <= 0.0:
        raise LayoutFailure(f"no busy power in {power_log}")
    return power


def run_classes(args, layout, power):
    command = [sys.executable, args.classes, "--name", layout["name"], "--netlist", layout["netlist"],
               "--chains", layout["chains"], "--cells", os.path.join(layout["out"], "cells.tsv"),
               *(["--module-gates", layout["module_gates"]] if "module_gates" in layout else []),
               "--out", layout["out"]]
    for library in args.power_library:
        command += ["--liberty", library]
    for name in ("idle", "busy"):
        command += ["--window", name, os.path.join(layout["out"], f"{name}.instances"), repr(power[name])]
    try:
        status = subprocess.call(command, timeout=args.wall_limit)
    except subprocess.TimeoutExpired:
        raise LayoutFailure(f"the power breakdown took more than {args.wall_limit} s")
    if status != 0:
        raise LayoutFailure(f"no power breakdown by class (status {status})")


def frame_average(args, layout, power, windows):
    """Standard-cell power over a whole frame: the busy window once, idle for the rest."""
    period = float(layout.get("period_ns", args.period_ns))
    busy_cycles = round((windows["busy"][1] - windows["busy"][0]) / period)
    frame = layout["frame_cycles"]
    if not 0 < busy_cycles < frame:
        raise LayoutFailure(f"{busy_cycles} busy cycles do not fit a frame of {frame} cycles")
    average = (power["busy"] * busy_cycles + power["idle"] * (frame - busy_cycles)) / frame
    return f"frame average {average * 1e3:.3f} mW over {frame:,} cycles of {period:g} ns, {busy_cycles:,} of them busy"


def verdict(args, layout, power, windows=None):
    ratio = 100.0 * power["idle"] / power["busy"]
    if args.estimate_placement:
        wires = "wires estimated from placement"
    else:
        wires = f"extracted parasitics {os.path.basename(layout['spef'])}"
    if "busy_activity" in layout:
        wires += ", activity from given tables"
    figure = (f"idle {power['idle'] * 1e3:.3f} mW against busy {power['busy'] * 1e3:.3f} mW, {ratio:.1f}% "
              f"against {LIMIT_PCT:.0f}%")
    over = [f"ratio {ratio:.1f}% over {LIMIT_PCT:.0f}%"] if ratio > LIMIT_PCT else []
    if layout["name"] == args.limit_layout:
        for window, limit in (("idle", args.idle_limit_mw), ("busy", args.busy_limit_mw)):
            if limit is None:
                continue
            figure += f", {window} at most {limit:.2f} mW"
            if power[window] * 1e3 > limit:
                over.append(f"{window} {power[window] * 1e3:.3f} mW over {limit:.2f} mW")
    if "frame_cycles" in layout:
        figure += f", {frame_average(args, layout, power, windows)}"
    elif "period_ns" in layout:
        figure += f", clock {layout['period_ns']:g} ns"
    figure += f" ({os.path.basename(layout['def'])}, {wires}, typical corner)"
    if over:
        figure = f"{'; '.join(over)}; {figure}"
    return bool(over), figure


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power between frames against full load, by layout.")
    parser.add_argument("--layout", nargs="+", action="append", required=True, metavar="KEY=VALUE",
                        help="one layout: name=, netlist=, def=, spef=, chains= (scan chain table), and optionally "
                             "bench=, or busy_activity= and idle_activity= to take activity tables instead of runs")
    parser.add_argument("--estimate-placement", action="store_true",
                        help="estimate the wires from placement instead of reading a SPEF; never a release figure")
    parser.add_argument("--idle-limit-mw", type=float)
    parser.add_argument("--busy-limit-mw", type=float)
    parser.add_argument("--limit-layout", help="the layout that the limits in mW apply to")
    parser.add_argument("--library", action="append", default=[], help="simulation model")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--bench", default="tb/hap_tb.sv")
    parser.add_argument("--probe", default="checks/hap_probe.sv")
    parser.add_argument("--period-ns", default="12.82")
    parser.add_argument("--simulate", required=True, help="command that compiles and runs one simulation")
    parser.add_argument("--parallel", type=int, default=2, help="simulations at a time")
    parser.add_argument("--power", required=True, help="command that runs the power script")
    parser.add_argument("--power-library", action="append", required=True, help="Liberty of the power run")
    parser.add_argument("--script", default="checks/idle_power.tcl")
    parser.add_argument("--classes", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_classes.py"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall-limit", type=int, default=1800)
    args = parser.parse_args()
    layouts = read_layouts(args)

    # INPUTS
    print("idle power: files read")
    inputs = list_inputs(args, layouts)
    for label, paths in inputs:
        print(f"  {label}: {' '.join(paths)}")
    for layout in layouts:
        if "busy_activity" not in layout:
            tables = " ".join(os.path.join(layout["out"], f"{window}.activity") for window in WINDOWS)
            print(f"  {layout['name']} activity: {tables} (written by its runs below)")
    if args.estimate_placement:
        print("idle power: ESTIMATE, wires from placement; the figures below are not release figures")
    missing = [path for label, paths in inputs for path in paths if not os.path.exists(path)]
    missing += [name for name in TOOL_FILES + ["ADDITIONAL_LEFS"] if not os.environ.get(name)]
    spefs = [layout["spef"] for layout in layouts if "spef" in layout and not os.path.isfile(layout["spef"])]
    if spefs:
        fail(f"no extraction: {', '.join(spefs)} is missing; the figure is never taken from estimated wires "
             f"unless --estimate-placement asks for an estimate")
    if missing:
        fail(f"missing {', '.join(missing)}")
    for layout in layouts:
        os.makedirs(layout["out"], exist_ok=True)

    # SIMULATION
    # Each layout's netlist runs the workload for its own windows and then
    # once for each window's activity.
    failures = {}
    windows = {}
    tables = {}
    simulated = [layout for layout in layouts if "busy_activity" not in layout]
    for layout in layouts:
        if layout not in simulated:
            tables[layout["name"]] = {window: layout[f"{window}_activity"] for window in WINDOWS}
            print(f"  {layout['name']}: activity read from {', '.join(tables[layout['name']].values())}, not simulated")
    with ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool, \
            ThreadPoolExecutor(max_workers=max(1, len(simulated))) as stages:
        futures = {layout["name"]: stages.submit(run_windows, args, layout, pool) for layout in simulated}
        for name, future in futures.items():
            try:
                windows[name] = future.result()
            except LayoutFailure as error:
                failures[name] = str(error)
        futures = {layout["name"]: stages.submit(run_activity, args, layout, windows[layout["name"]], pool)
                   for layout in simulated if layout["name"] in windows}
        for name, future in futures.items():
            try:
                tables[name] = future.result()
            except LayoutFailure as error:
                failures[name] = str(error)

    # POWER AND CLASSES
    results = {}
    for layout in layouts:
        name = layout["name"]
        if name in failures:
            continue
        try:
            power = run_power(args, layout, tables[name])
            run_classes(args, layout, power)
            results[name] = power
        except LayoutFailure as error:
            failures[name] = str(error)

    # VERDICT
    names = [layout["name"] for layout in layouts]
    for layout in layouts:
        name = layout["name"]
        if name in failures:
            print(f"FAIL idle power {name}: {failures[name]}")
            continue
        try:
            failed, figure = verdict(args, layout, results[name], windows.get(name))
        except LayoutFailure as error:
            failed, figure = True, str(error)
        if failed:
            failures[name] = figure
            print(f"FAIL idle power {name}: {figure}")
        elif args.estimate_placement:
            print(f"ESTIMATE idle power {name}: {figure}")
        else:
            print(f"PASS idle power {name}: {figure}")
    within = "within the limits" if args.estimate_placement else "passed"
    outcome = ", ".join(f"{name} {'failed' if name in failures else within}" for name in names)
    if failures:
        fail(outcome)
    if args.estimate_placement:
        print(f"ESTIMATE idle power: {outcome} on wires estimated from placement, which is never a release figure")
        return
    print(f"PASS idle power: {outcome}")


if __name__ == "__main__":
    main()
