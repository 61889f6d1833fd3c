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


# FIGURES
def spread(values):
    return (sum(values) / len(values), min(values), max(values)) if values else None


def measure(name, netlist, libraries, chain_table, arrival_tables, shift_table, hop_count):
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
    for corner, path in arrival_tables.items():
        table = read_table(path, "arrival_ns")
        missing = [cell for cell in registers if f"{cell}/CLK" not in table]
        if missing:
            raise ClassError(f"{path}: {len(missing)} {CLOCK} registers have no arrival, such as {missing[0]}")
        arrival = {cell: table[f"{cell}/CLK"][0] for cell in registers}
        figures[f"all {corner}"] = spread(list(arrival.values()))
        figures[f"port {corner}"] = spread([arrival[cell] for cell in ports])
        figures[f"ends {corner}"] = spread([arrival[cell] for cell in ends])
        figures[f"free {corner}"] = spread([arrival[cell] for cell in registers if not gated[cell]])
        figures[f"gated {corner}"] = spread([arrival[cell] for cell in registers if gated[cell]])
        low, high = figures[f"all {corner}"][1:]
        figures[f"skew {corner}"] = high - low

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
    for chain, members in sorted(chains.items(), key=lambda item: int(item[0])):
        for (position, source), (_, target) in zip(members, members[1:]):
            if source not in gated or target not in gated:
                continue
            pin = f"{target}/SCD"
            if pin not in slacks:
                raise ClassError(f"{shift_table}: no hold slack at {pin}")
            kind = "crossing" if gated[source] != gated[target] else ("gated" if gated[source] else "free")
            hops.append((slacks[pin][0], kind, chain, position, source, target))
    if not hops:
        raise ClassError(f"no {CLOCK} hop in {chain_table}")
    figures["hops"] = collections.Counter(kind for slack, kind, *rest in hops)
    figures["worst hop"] = min(hops)[0]
    crossing = sorted(hop for hop in hops if hop[1] == "crossing")
    figures["worst crossing"] = crossing[0][0] if crossing else None
    figures["crossing list"] = crossing[:hop_count]
    return figures


# OUTPUT
def triple(value):
    return "-" if value is None else f"{value[0]:.3f} {value[1]:.3f} {value[2]:.3f}"


def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def size_key(master):
    match = CELL_SIZE.match(master)
    return (match.group(1), int(match.group(2))) if match else (master, 0)


def write(names, results, out):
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
    parser.add_argument("--hops", type=int, default=5)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    results = {}
    try:
        for name, netlist, chains, *tables in args.layout:
            missing = [path for path in [netlist, chains] + tables + args.liberty if not os.path.exists(path)]
            if missing:
                raise ClassError(f"missing {', '.join(missing)}")
            results[name] = measure(name, netlist, args.liberty, chains, dict(zip(CORNERS, tables[:3])),
                                    tables[3], args.hops)
    except (ClassError, OSError) as error:
        sys.exit(f"clock_figures: {error}")
    write([layout[0] for layout in args.layout], results, args.report)


if __name__ == "__main__":
    main()
