#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from power_classes import ClassError, Design  # noqa: E402

CLOCK = "clk_core"
CORNERS = ("ss", "tt", "ff")
CELL_SIZE = re.compile(r"^sky130_fd_sc_hd__(\w+?)_(\d+)$")


# TABLES
def read_table(path, column):
    """{pin: (value, slew or None)} from a table that clock_arrivals.tcl wrote."""
    values = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not reader.fieldnames or reader.fieldnames[0] != "pin" or column not in reader.fieldnames:
            raise ClassError(f"{path} has no columns pin and {column}")
        for row in reader:
            try:
                value = float(row[column])
                slew = float(row["slew_ns"]) if "slew_ns" in row else None
            except (TypeError, ValueError):
                raise ClassError(f"unparsed row in {path}: {row}")
            if not math.isfinite(value):
                raise ClassError(f"{path}: {row['pin']} has {column} {row[column]}")
            values[row["pin"]] = (value, slew)
    if not values:
        raise ClassError(f"{path} holds no pins")
    return values


def read_chains(path, instances):
    chains = collections.defaultdict(list)
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if not reader.fieldnames or not {"chain", "position", "instance"} <= set(reader.fieldnames):
            raise ClassError(f"{path} lacks the columns chain, position and instance")
        for row in reader:
            try:
                chains[row["chain"]].append((int(row["position"]), row["instance"]))
            except (TypeError, ValueError):
                raise ClassError(f"unparsed row in {path}: {row}")
    if not chains:
        raise ClassError(f"no chains in {path}")
    for chain in chains.values():
        chain.sort()
    unknown = sorted(name for chain in chains.values() for position, name in chain if name not in instances)
    if unknown:
        raise ClassError(f"{len(unknown)} chain flip-flops are not in the netlist, such as {unknown[0]}")
    return chains


def scan_source(design, target):
    """The flip-flop that drives a flip-flop's scan input, through buffers, or None."""
    nets = design.instances[target][1].get("SCD", [])
    net = nets[0] if nets else None
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or design.kind[driver] != "buffer":
            return driver
        master, pins = design.instances[driver]
        inputs = [pin for pin in pins if design.library[master]["pins"].get(pin, {}).get("direction") == "input"]
        net = pins[inputs[0]][0] if len(inputs) == 1 and pins[inputs[0]] else None
    return None


def read_checks(path):
    """{(check, object): (slack, endpoint)} from a table that clock_checks.tcl wrote."""
    checks = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["check", "object", "slack_ns", "endpoint"]:
            raise ClassError(f"{path} lacks the columns check, object, slack_ns and endpoint")
        for row in reader:
            try:
                slack = float(row["slack_ns"])
            except (TypeError, ValueError):
                raise ClassError(f"unparsed row in {path}: {row}")
            if not math.isfinite(slack) or not row["object"]:
                raise ClassError(f"unparsed row in {path}: {row}")
            checks[(row["check"], row["object"])] = (slack, row["endpoint"])
    if not checks:
        raise ClassError(f"{path} holds no checks")
    return checks


# FIGURES
def spread(values):
    return (sum(values) / len(values), min(values), max(values)) if values else None


def measure(name, netlist, libraries, chain_table, arrival_tables, shift_table, hop_count, named_gates=()):
    design = Design(netlist, libraries)
    tree = design.walk(CLOCK)
    registers = sorted(cell for cell, (root, gates, kind) in tree.items() if kind == "register")
    if not registers:
        raise ClassError(f"no register on {CLOCK} in {netlist}")
    gated = {cell: bool(tree[cell][1]) for cell in registers}
    chains = read_chains(chain_table, design.instances)
    wrong = [(source, target) for members in chains.values() for (_, source), (_, target) in zip(members, members[1:])
             if scan_source(design, target) != source]
    if wrong:
        raise ClassError(f"{chain_table} does not follow {netlist}: {len(wrong)} hops, such as {wrong[0][0]} "
                         f"to {wrong[0][1]}, which is driven by {scan_source(design, wrong[0][1])}")
    ends = {chain[index][1] for chain in chains.values() for index in (0, -1)} & set(registers)
    ports = design.port_registers() & set(registers)
    figures = {"registers": len(registers), "free registers": sum(not value for value in gated.values()),
               "port registers": len(ports), "chain ends": len(ends)}

    # ARRIVALS
    arrivals = {}
    for corner, path in arrival_tables.items():
        table = read_table(path, "arrival_ns")
        missing = [cell for cell in registers if f"{cell}/CLK" not in table]
        if missing:
            raise ClassError(f"{path}: {len(missing)} {CLOCK} registers have no arrival, such as {missing[0]}")
        arrival = {cell: table[f"{cell}/CLK"][0] for cell in registers}
        arrivals[corner] = arrival
        figures[f"all {corner}"] = spread(list(arrival.values()))
        figures[f"port {corner}"] = spread([arrival[cell] for cell in ports])
        figures[f"ends {corner}"] = spread([arrival[cell] for cell in ends])
        figures[f"free {corner}"] = spread([arrival[cell] for cell in registers if not gated[cell]])
        figures[f"gated {corner}"] = spread([arrival[cell] for cell in registers if gated[cell]])
        low, high = figures[f"all {corner}"][1:]
        figures[f"skew {corner}"] = high - low
        mean = figures[f"all {corner}"][0]
        for group, cells in (("port", ports), ("ends", ends)):
            offsets = [arrival[cell] - mean for cell in cells]
            figures[f"{group} offset {corner}"] = (min(offsets), max(offsets)) if offsets else None

    # GATE LEVELS
    # The gates between the root and each register, and the registers below
    # each named gate, however deep.
    figures["levels"] = collections.Counter(len(tree[cell][1]) for cell in registers)
    figures["gated ports"] = sum(gated[cell] for cell in ports)
    for gate in named_gates:
        if gate not in design.instances:
            continue
        if tree.get(gate, (None, None, None))[2] != "gate":
            raise ClassError(f"{gate} is not a gate on the {CLOCK} tree of {netlist}")
        below = [cell for cell in registers if gate in tree[cell][1]]
        figures[f"below {gate}"] = len(below)
        figures[f"below {gate} ss"] = spread([arrivals["ss"][cell] for cell in below]) if "ss" in arrivals else None

    # TREE CELLS
    buffers = {"free": collections.Counter(), "gated": collections.Counter()}
    gates = collections.Counter()
    for cell, (root, above, kind) in tree.items():
        if kind == "buffer":
            buffers["gated" if above else "free"][design.instances[cell][0]] += 1
        elif kind == "gate":
            gates["below a gate" if above else "on the free branch"] += 1
    figures["buffers"] = buffers
    figures["gates"] = gates

    # SHIFT HOLD
    # A hop joins two flip-flops that follow each other in a chain. It
    # crosses when one of them is on the free branch and the other below a
    # gate.
    slacks = read_table(shift_table, "hold_slack_ns")
    hops = []
    branches = []
    for chain, members in sorted(chains.items(), key=lambda item: int(item[0])):
        for (position, source), (_, target) in zip(members, members[1:]):
            if source not in gated or target not in gated:
                continue
            pin = f"{target}/SCD"
            if pin not in slacks:
                raise ClassError(f"{shift_table}: no hold slack at {pin}")
            kind = "crossing" if gated[source] != gated[target] else ("gated" if gated[source] else "free")
            hops.append((slacks[pin][0], kind, chain, position, source, target))
            if tree[source][1] != tree[target][1]:
                branches.append((slacks[pin][0], tree[source][1][:1] != tree[target][1][:1], chain, position,
                                 source, target))
    if not hops:
        raise ClassError(f"no {CLOCK} hop in {chain_table}")
    figures["hops"] = collections.Counter(kind for slack, kind, *rest in hops)
    figures["worst hop"] = min(hops)[0]
    crossing = sorted(hop for hop in hops if hop[1] == "crossing")
    figures["worst crossing"] = crossing[0][0] if crossing else None
    figures["crossing list"] = crossing[:hop_count]

    # A hop between differently gated branches has different gates above
    # its two flip-flops, and a hop between top branches a different first
    # gate (or none on one side).
    top = [hop for hop in branches if hop[1]]
    figures["branch hops"] = len(branches)
    figures["top hops"] = len(top)
    figures["worst branch hop"] = min(branches)[0] if branches else None
    figures["worst top hop"] = min(top)[0] if top else None
    figures["branch list"] = sorted(branches)[:hop_count]
    figures["branch gates"] = {cell: tree[cell][1] for hop in figures["branch list"] for cell in hop[4:]}

    figures["macros"] = sorted(cell for cell, (root, above, kind) in tree.items() if kind == "macro")
    figures["instances"] = set(design.instances)
    return figures


# GATE AND READ CHECKS
# Enable setup at ss (and at ff with --setup-ff) and hold at ss and ff of
# every named gate that the layout holds, and the half-cycle read path of
# every macro at ss.
GATE_CHECKS = (("gate_setup", "ss", "enable setup at ss"), ("gate_hold", "ss", "enable hold at ss"),
               ("gate_hold", "ff", "enable hold at ff"))


def measure_checks(figures, gates, tables):
    checks = {corner: read_checks(path) for corner, path in tables.items()}
    for gate in gates:
        if gate not in figures["instances"]:
            continue
        for check, corner, label in GATE_CHECKS:
            if (check, gate) not in checks[corner]:
                raise ClassError(f"{tables[corner]} has no {check} of {gate}")
            figures[f"{check} {corner} {gate}"] = checks[corner][(check, gate)]
    wrappers = sorted(macro.rsplit(".", 1)[0] for macro in figures["macros"])
    if not wrappers:
        raise ClassError(f"no macro on the {CLOCK} tree")
    for wrapper in wrappers:
        if ("read_setup", wrapper) not in checks["ss"]:
            raise ClassError(f"{tables['ss']} has no read path of {wrapper}")
        figures[f"read {wrapper}"] = checks["ss"][("read_setup", wrapper)]
    figures["wrappers"] = wrappers


# OUTPUT
def triple(value):
    return "-" if value is None else f"{value[0]:.3f} {value[1]:.3f} {value[2]:.3f}"


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def pair(value):
    return "-" if value is None else f"{value[0]:+.3f} {value[1]:+.3f}"


def gate_label(gate):
    return gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate


def slack_of(figures, key):
    return figures[key][0] if key in figures else None


def worst(figures, keys):
    """The lowest slack of the figures present, with its key, or None."""
    present = [(figures[key][0], key) for key in keys if key in figures]
    return min(present) if present else None


def size_key(master):
    match = CELL_SIZE.match(master)
    return (match.group(1), int(match.group(2))) if match else (master, 0)


def branch_rows(names, results, gates):
    rows = []
    depth = max(max(results[name]["levels"]) for name in names)
    for level in range(depth + 1):
        rows.append((f"registers behind {level} gate{'' if level == 1 else 's'}",
                     [str(results[name]["levels"][level]) for name in names]))
    rows.append(("port registers below a gate", [str(results[name]["gated ports"]) for name in names]))
    for group, label in (("port", "port registers"), ("ends", "scan chain ends")):
        for corner in CORNERS:
            rows.append((f"{label} at {corner}, off the mean, min max ns",
                         [pair(results[name].get(f"{group} offset {corner}")) for name in names]))
    for gate in gates:
        rows.append((f"registers below {gate_label(gate)}",
                     [str(results[name].get(f"below {gate}", "-")) for name in names]))
        rows.append((f"registers below {gate_label(gate)} at ss, mean min max ns",
                     [triple(results[name].get(f"below {gate} ss")) for name in names]))
    rows.append(("scan hops between differently gated branches", [str(results[name]["branch hops"]) for name in names]))
    rows.append(("  of which between top branches", [str(results[name]["top hops"]) for name in names]))
    rows.append(("shift hold at ff, worst differently gated hop ns",
                 [number(results[name]["worst branch hop"]) for name in names]))
    rows.append(("shift hold at ff, worst hop between top branches ns",
                 [number(results[name]["worst top hop"]) for name in names]))
    for check, corner, label in GATE_CHECKS:
        keys = [f"{check} {corner} {gate}" for gate in gates]
        for gate, key in zip(gates, keys):
            rows.append((f"{label}, {gate_label(gate)} ns", [number(slack_of(results[name], key)) for name in names]))
        rows.append((f"{label}, worst of the gates ns",
                     [number((worst(results[name], keys) or (None,))[0]) for name in names]))
    wrappers = sorted({wrapper for name in names for wrapper in results[name]["wrappers"]})
    for wrapper in wrappers:
        rows.append((f"SRAM read path setup at ss, {wrapper} ns",
                     [number(slack_of(results[name], f"read {wrapper}")) for name in names]))
    rows.append(("SRAM read path setup at ss, worst ns",
                 [number((worst(results[name], [f"read {wrapper}" for wrapper in wrappers]) or (None,))[0])
                  for name in names]))
    return rows


def branch_notes(names, results, gates):
    lines = []
    for name in names:
        figures = results[name]
        lines.append("")
        lines.append(f"{name}: worst shift hold at ff on hops between differently gated branches")
        lines.append("  slack ns  chain  position  from (gates)  to (gates)")
        for slack, top, chain, position, source, target in figures["branch list"]:
            above = [" > ".join(gate_label(gate) for gate in figures["branch gates"][cell]) or "free"
                     for cell in (source, target)]
            lines.append(f"  {slack:8.3f}  {chain:>5}  {position:8d}  {source} ({above[0]})  {target} ({above[1]})")
        for check, corner, label in GATE_CHECKS:
            found = worst(figures, [f"{check} {corner} {gate}" for gate in gates])
            if found:
                lines.append(f"{name}: worst {label} {found[0]:.3f} ns at {figures[found[1]][1]}")
        found = worst(figures, [f"read {wrapper}" for wrapper in figures["wrappers"]])
        lines.append(f"{name}: worst SRAM read path setup at ss {found[0]:.3f} ns, to {figures[found[1]][1]}")
    return lines


def write(names, results, out, extra_rows=(), notes=()):
    rows = [("registers on " + CLOCK, [str(results[name]["registers"]) for name in names]),
            ("  on the free branch", [str(results[name]["free registers"]) for name in names]),
            ("  port registers", [str(results[name]["port registers"]) for name in names]),
            ("  scan chain ends", [str(results[name]["chain ends"]) for name in names])]
    for group, label in (("all", "all registers"), ("port", "port registers"), ("ends", "scan chain ends"),
                         ("free", "free registers"), ("gated", "gated registers")):
        for corner in CORNERS:
            rows.append((f"{label} at {corner}, mean min max ns",
                         [triple(results[name].get(f"{group} {corner}")) for name in names]))
    for corner in CORNERS:
        rows.append((f"skew at {corner} (max - min) ns", [number(results[name].get(f"skew {corner}")) for name in names]))
    for side, label in (("free", "free side"), ("gated", "below gates")):
        masters = sorted({master for name in names for master in results[name]["buffers"][side]}, key=size_key)
        for master in masters:
            rows.append((f"clock buffers {label}, {master.replace('sky130_fd_sc_hd__', '')}",
                         [str(results[name]["buffers"][side][master]) for name in names]))
        rows.append((f"clock buffers {label}, all",
                     [str(sum(results[name]["buffers"][side].values())) for name in names]))
    for place in ("on the free branch", "below a gate"):
        rows.append((f"clock gates {place}", [str(results[name]["gates"][place]) for name in names]))
    rows.append(("clock gates, all", [str(sum(results[name]["gates"].values())) for name in names]))
    for kind, label in (("free", "free to free"), ("gated", "gated to gated"), ("crossing", "free and gated")):
        rows.append((f"scan hops {label}", [str(results[name]["hops"][kind]) for name in names]))
    rows.append(("shift hold at ff, worst hop ns", [number(results[name]["worst hop"]) for name in names]))
    rows.append(("shift hold at ff, worst free-gated hop ns",
                 [number(results[name]["worst crossing"]) for name in names]))
    rows += extra_rows

    width = max(len(label) for label, values in rows)
    columns = [max(len(name), *(len(values[index]) for label, values in rows)) for index, name in enumerate(names)]
    lines = ["".ljust(width) + "".join("  " + name.rjust(column) for name, column in zip(names, columns))]
    for label, values in rows:
        lines.append(label.ljust(width) + "".join("  " + value.rjust(column) for value, column in zip(values, columns)))
    for name in names:
        lines.append("")
        lines.append(f"{name}: worst shift hold at ff on hops between the free branch and a gated branch")
        lines.append("  slack ns  chain  position  from  to")
        for slack, kind, chain, position, source, target in results[name]["crossing list"]:
            lines.append(f"  {slack:8.3f}  {chain:>5}  {position:8d}  {source}  {target}")
    lines += notes
    text = "\n".join(lines) + "\n"
    with open(out, "w") as report:
        report.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals, tree cells and scan hold of layouts side by side.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", nargs=7, action="append", required=True,
                        metavar=("NAME", "NETLIST", "CHAINS", "SS", "TT", "FF", "SHIFT_FF"),
                        help="a layout's netlist, scan chain table, arrival tables and shift hold table")
    parser.add_argument("--checks", nargs=3, action="append", metavar=("NAME", "SS", "FF"),
                        help="a layout's gate and read checks at ss and ff, which add the figures by branch")
    parser.add_argument("--gate", action="append", default=[],
                        help="a clock gate whose registers, latency and enable slack are listed, with --checks")
    parser.add_argument("--setup-ff", action="store_true", help="list the enable setup at ff beside the one at ss")
    parser.add_argument("--hops", type=int, default=5)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.setup_ff:
        global GATE_CHECKS
        GATE_CHECKS = GATE_CHECKS[:1] + (("gate_setup", "ff", "enable setup at ff"),) + GATE_CHECKS[1:]
    checks = {name: {"ss": ss, "ff": ff} for name, ss, ff in args.checks or []}
    names = [layout[0] for layout in args.layout]
    if checks and (set(checks) != set(names) or len(args.checks) != len(names)):
        parser.error("--checks must name every layout once")

    results = {}
    try:
        for name, netlist, chains, *tables in args.layout:
            extra = list(checks[name].values()) if checks else []
            missing = [path for path in [netlist, chains] + tables + extra + args.liberty if not os.path.exists(path)]
            if missing:
                raise ClassError(f"missing {', '.join(missing)}")
            results[name] = measure(name, netlist, args.liberty, chains, dict(zip(CORNERS, tables[:3])),
                                    tables[3], args.hops, args.gate)
            if checks:
                measure_checks(results[name], args.gate, checks[name])
        if checks:
            absent = [gate for gate in args.gate if not any(f"below {gate}" in results[name] for name in names)]
            if absent:
                raise ClassError(f"no layout holds the gates {', '.join(absent)}")
    except (ClassError, OSError) as error:
        sys.exit(f"clock_figures: {error}")
    if checks:
        write(names, results, args.report, branch_rows(names, results, args.gate),
              branch_notes(names, results, args.gate))
    else:
        write(names, results, args.report)


if __name__ == "__main__":
    main()
