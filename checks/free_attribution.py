#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import (ClassError, Design, classify, read_chain_ends, read_instance_power,  # noqa: E402
                           read_masters)

FREE_CLASSES = ["trunk", "sram_feed", "free_buffers", "gates", "request", "port_registers", "free_registers"]
FREE = "free branch"
MODULE_GATES = ["u_cg_seq", "u_cg_in_buf", "u_cg_out_buf", "u_regs.u_cg_regs", "u_cg_mem"]
SUM_TOLERANCE = 1e-6

# The 2.1 gate that will cover each sink of the 2.0 free branch. The first
# pattern that matches decides, so the register block's synchronizer comes
# before the register block.
OWNERS = [
    (re.compile(r"^u_regs\.u_sync_req\."), FREE),
    (re.compile(r"^u_rst_core\."), FREE),
    (re.compile(r"^u_cg_(fbank|chain)\.u_cell$"), FREE),
    (re.compile(r"^u_seq\."), "u_cg_seq"),
    (re.compile(r"^u_in_buf\."), "u_cg_in_buf"),
    (re.compile(r"^u_out_buf\."), "u_cg_out_buf"),
    (re.compile(r"^u_regs\."), "u_regs.u_cg_regs"),
    (re.compile(r"^u_mem_\w+\.(req_d1|req_d2|u_cg\.u_cell)\b"), "u_cg_mem"),
]


def owner_of(name):
    for pattern, owner in OWNERS:
        if pattern.match(name):
            return owner
    return None


def fail(message):
    print(f"FAIL free attribution: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Idle power of the free side of clk_core by the 2.1 gate that takes each sink.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cells", required=True, help="cells.tsv of the idle power run")
    parser.add_argument("--instances", required=True, help="per-instance power of the idle window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        missing = [path for path in [args.netlist, args.chains, args.cells, args.instances] + args.liberty
                   if not os.path.exists(path)]
        if missing:
            raise ClassError(f"missing {', '.join(missing)}")
        design = Design(args.netlist, args.liberty)
        masters = read_masters(args.cells)
        wrong = [name for name, (master, pins) in design.instances.items() if masters.get(name) != master]
        if wrong:
            raise ClassError(f"{len(wrong)} netlist instances differ from the power run's or are not in it "
                             f"({', '.join(wrong[:3])})")
        chain_ends, _ = read_chain_ends(args.chains, design.instances)
        classes, unit_gates, sram_gates, _ = classify(design, masters, chain_ends)
        power = read_instance_power(args.instances)
        absent = [name for name in masters if name not in power]
        if absent:
            raise ClassError(f"{args.instances} lacks {len(absent)} instances of the layout ({', '.join(absent[:3])})")
    except (ClassError, OSError, ValueError) as error:
        fail(str(error))

    def dynamic(name):
        return power[name][0] + power[name][1]

    tree = design.walk("clk_core")
    free_sinks = [name for name, (clock, gates, kind) in tree.items() if not gates and kind in ("register", "gate")]
    free_buffers = [name for name, (clock, gates, kind) in tree.items() if not gates and kind == "buffer"]

    # SINK OWNERS
    # An inferred gate takes the owner of the registers below it.
    below = collections.defaultdict(set)
    for name, (clock, gates, kind) in tree.items():
        if gates and kind == "register":
            below[gates[0]].add(name)
    owner = {}
    problems = []
    for name in free_sinks:
        found = owner_of(name)
        if found is None and tree[name][2] == "gate":
            owners = {owner_of(register) for register in below[name]}
            found = owners.pop() if len(owners) == 1 else None
            if found is None:
                problems.append(f"{name} gates registers of {len(below[name])} owners")
                continue
        if found is None:
            problems.append(f"no 2.1 gate for {name}")
            continue
        owner[name] = found
    if problems:
        fail("; ".join(problems[:10]))

    # BUFFER SHARES
    # A buffer's power is shared among the owners by the count of free sinks
    # (register and gate clock pins) below it.
    sinks_below = {}

    def reach(buffer):
        if buffer not in sinks_below:
            found = []
            for net in design.outputs[buffer]:
                for load, pin in design.loads.get(net, []):
                    if load in owner:
                        found.append(load)
                    elif load in tree and tree[load][2] == "buffer" and not tree[load][1]:
                        found += reach(load)
            sinks_below[buffer] = found
        return sinks_below[buffer]

    rows = {name: collections.Counter() for name in MODULE_GATES + [FREE]}
    counts = {name: collections.Counter() for name in MODULE_GATES + [FREE]}
    for name in free_sinks:
        kind = tree[name][2]
        row = rows[owner[name]]
        if kind == "register":
            row["registers"] += dynamic(name)
            counts[owner[name]]["registers"] += 1
        else:
            row["gates"] += dynamic(name)
            label = "unit gates" if name in unit_gates else "SRAM gates" if name in sram_gates else "inferred gates"
            counts[owner[name]][label] += 1
            if label == "inferred gates":
                row["below gates"] += sum(dynamic(register) for register in below[name])
                counts[owner[name]]["registers below gates"] += len(below[name])
    for buffer in free_buffers:
        sinks = reach(buffer)
        if not sinks:
            fail(f"free buffer {buffer} reaches no free sink")
        shares = collections.Counter(owner[sink] for sink in sinks)
        kind = "sole buffers" if len(shares) == 1 else "shared buffers"
        for name, count in shares.items():
            rows[name][kind] += dynamic(buffer) * count / len(sinks)
            counts[name][kind] += count / len(sinks)

    # CHECK AGAINST THE CLASSES
    free_total = sum(dynamic(name) for name, group in classes.items() if group in FREE_CLASSES)
    attributed = sum(sum(row.values()) for row in rows.values())
    if abs(free_total - attributed) > SUM_TOLERANCE:
        fail(f"attributed {attributed * 1e3:.4f} mW, the free classes hold {free_total * 1e3:.4f} mW")

    # TABLE
    parts = ["registers", "gates", "below gates", "sole buffers", "shared buffers"]
    os.makedirs(args.out, exist_ok=True)
    lines = [f"{'owner':18} {'registers':>9} {'gates':>17} {'regs below':>10}"
             + "".join(f" {part + ' mW':>17}" for part in parts) + f" {'total mW':>9} {'buffers':>8}"]
    with open(os.path.join(args.out, "free_attribution.tsv"), "w") as table:
        table.write("\t".join(["owner", "free_registers", "gates", "registers_below_gates"]
                              + [part.replace(" ", "_") + "_mw" for part in parts] + ["total_mw", "buffer_equivalents"]) + "\n")
        for name in MODULE_GATES + [FREE]:
            count = counts[name]
            gates = ", ".join(f"{count[label]} {label}" for label in ("inferred gates", "SRAM gates", "unit gates")
                              if count[label]) or "none"
            total = sum(rows[name].values())
            buffers = count["sole buffers"] + count["shared buffers"]
            table.write("\t".join([name, str(count["registers"]), gates, str(count["registers below gates"])]
                                  + [f"{rows[name][part] * 1e3:.4f}" for part in parts]
                                  + [f"{total * 1e3:.4f}", f"{buffers:.2f}"]) + "\n")
            lines.append(f"{name:18} {count['registers']:9d} {gates:>17} {count['registers below gates']:10d}"
                         + "".join(f" {rows[name][part] * 1e3:17.4f}" for part in parts)
                         + f" {total * 1e3:9.4f} {buffers:8.2f}")
    lines.append(f"free side of clk_core in the idle window: {free_total * 1e3:.4f} mW "
                 f"({len(free_sinks)} sinks, {len(free_buffers)} buffers)")
    with open(os.path.join(args.out, "free_attribution.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
