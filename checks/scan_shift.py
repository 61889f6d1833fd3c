#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys

CHAINS = 8
CORE_CHAINS = range(0, 7)
RING_CHAIN = 7
RESULT = re.compile(r"^SCAN CHAIN (\d+) length (\d+) checked (\d+) wrong (\d+) unknown (\d+) "
                    r"first_wrong (-?\d+) known_early (\d+)$")
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)
FLIP_FLOP = re.compile(r"^\s*(\w+__\w*df\w*_\d+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
SPARE_TIE = re.compile(r"\.D\(\s*spare_c\d+_lo\s*\)")


def fail(message):
    print(f"FAIL scan: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        needed = {"chain", "position", "instance", "clock"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            try:
                chain = int(row["chain"])
                position = int(row["position"])
            except (TypeError, ValueError):
                fail(f"unparsed row in {path}: {row}")
            chains.setdefault(chain, []).append((position, row["instance"], row["clock"]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched netlist.")
    parser.add_argument("--chains", required=True, help="chain table: chain, position, instance, clock")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--bench", default="checks/scan_shift_tb.sv")
    parser.add_argument("--extra", type=int, default=256, help="shifts beyond the longest chain")
    parser.add_argument("--simulate", required=True, help="command that compiles and runs one simulation")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wall-limit", type=int, default=900)
    args = parser.parse_args()

    missing = [path for path in [args.chains, args.netlist, args.bench] + args.library if not os.path.exists(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")
    os.makedirs(args.out, exist_ok=True)

    # CHAIN TABLE
    chains = read_chains(args.chains)
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{args.chains} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    netlist_text = open(args.netlist, errors="replace").read()
    netlist_instances = {name.lstrip("\\") for name in INSTANCE.findall(netlist_text)}
    lengths = {}
    for chain, rows in sorted(chains.items()):
        positions = sorted(position for position, _, _ in rows)
        if positions != list(range(len(rows))):
            problems.append(f"chain {chain}: positions are not 0 to {len(rows) - 1}")
        clocks = {clock for _, _, clock in rows}
        expected = "ring_clk" if chain == RING_CHAIN else "clk_core"
        if clocks != {expected}:
            problems.append(f"chain {chain}: clocks {', '.join(sorted(clocks))}, expected {expected} alone")
        absent = [name for _, name, _ in rows if name not in netlist_instances]
        if absent:
            problems.append(f"chain {chain}: {len(absent)} instances not in {args.netlist}, such as {absent[0]}")
        lengths[chain] = len(rows)

    # COVERAGE
    # Every flip-flop of the netlist must be in a chain, except a spare whose
    # data input is still on its cluster's tie.
    chained = {name for rows in chains.values() for _, name, _ in rows}
    flip_flops = 0
    spares = 0
    outside = []
    for cell, name, pins in FLIP_FLOP.findall(netlist_text):
        name = name.lstrip("\\")
        flip_flops += 1
        if name in chained:
            continue
        if name.startswith("spare_") and SPARE_TIE.search(pins):
            spares += 1
            continue
        outside.append(f"{name} ({cell})")
    print(f"  {flip_flops} flip-flops in the netlist, {len(chained)} in chains, {spares} unused spares")
    if flip_flops == 0:
        problems.append(f"no flip-flop found in {args.netlist}")
    if outside:
        problems.append(f"{len(outside)} functional flip-flops in no chain: {', '.join(outside[:5])}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"the chain table does not fit {args.netlist}")
    core_lengths = [lengths[chain] for chain in CORE_CHAINS]
    print(f"  chains 0 to 6: {', '.join(str(length) for length in core_lengths)} flip-flops; chain 7: {lengths[RING_CHAIN]}")

    # SIMULATION
    log = os.path.join(args.out, "scan_shift.log")
    command = shlex.split(args.simulate) + ["--top", "scan_shift_tb", "--log", log, "--netlist",
                                           "--wall-limit", str(args.wall_limit)]
    for library in args.library:
        command += ["--library", library]
    for define in args.define:
        command += ["--define", define]
    for chain, length in lengths.items():
        command += ["--plusarg", f"+length{chain}={length}"]
    command += ["--plusarg", f"+extra={args.extra}", args.netlist, args.bench]
    try:
        status = subprocess.call(command)
    except OSError as error:
        fail(f"cannot start the simulation: {error}")

    # RESULTS
    results = {}
    done = False
    for line in open(log, errors="replace") if os.path.exists(log) else []:
        match = RESULT.match(line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = values[1:]
        elif line.startswith("SCAN DONE"):
            done = True
    if not done or sorted(results) != list(range(CHAINS)):
        fail(f"the shift simulation gave no result for every chain (simulator status {status}, {log})")
    failed = []
    for chain in range(CHAINS):
        length, checked, wrong, unknown, first_wrong, early = results[chain]
        ok = length == lengths[chain] and checked > 0 and wrong == 0 and unknown == 0 and early == 0
        detail = f"{checked} bits after {length} shifts, {wrong} wrong, {unknown} unknown"
        if early:
            detail += f", {early} known before the chain was full"
        if first_wrong >= 0:
            detail += f", first bad at shift {first_wrong}"
        print(f"  chain {chain}: {'ok' if ok else 'BROKEN'}, {detail}")
        if not ok:
            failed.append(chain)

    # VERDICT
    figure = f"{CHAINS - len(failed)} of {CHAINS} chains shift {args.extra} bits through exactly their length " \
             f"({sum(lengths.values())} flip-flops)"
    if failed:
        fail(f"{figure}; broken: {', '.join(str(chain) for chain in failed)}")
    print(f"PASS scan: {figure}")


if __name__ == "__main__":
    main()
