#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

FREE_CLOCK = "clk_core"
RING_CLOCK = "ring_clk"
CONTROL_PORTS = {"clk_core", "ring_clk", "rst_core_n", "rst_ring_n", "scan_en", "test_mode", "scan_in", "scan_out"}
UNIT_GATES = 2
SRAM_GATES = 8
SUM_TOLERANCE = 0.001
REQUEST_PIPELINE = re.compile(r"^u_mem_\w+\.req_d")

CLASSES = [
    ("trunk", "clock trunk to the unit gates"),
    ("sram_feed", "free buffers feeding the SRAM gates"),
    ("free_buffers", "other buffers of the free branch"),
    ("gates", "clock gates"),
    ("request", "SRAM request pipeline on the free clock"),
    ("port_registers", "port registers and scan chain ends"),
    ("free_registers", "other free registers"),
    ("gated_registers", "registers below the unit and SRAM gates"),
    ("gated_buffers", "buffers below clock gates"),
    ("ring", "ring_clk tree and registers"),
    ("data", "data logic"),
    ("physical", "taps, decap, diodes, ties and fill"),
    ("leakage", "leakage of all standard cells"),
]
BUFFER_CLASSES = ["trunk", "sram_feed", "free_buffers", "gated_buffers", "ring"]


class ClassError(Exception):
    pass


# LIBERTY
# Only what the classes need is kept: pin directions, functions and clock
# flags, register groups, the clock-gate attribute and the memory group.
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.!]*(?:\[[^\]]*\])?|[{}();:,]|[^\s{}();:,"]+')
REGISTER_GROUPS = {"ff", "ff_bank", "latch", "latch_bank"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", open(path, errors="replace").read(), flags=re.S)
        tokens = LIBERTY_TOKEN.findall(text.replace("\\\n", " "))
        stack = []
        position = 0
        while position < len(tokens):
            word = tokens[position]
            following = tokens[position + 1] if position + 1 < len(tokens) else ""
            if word == "}":
                if not stack:
                    raise ClassError(f"unbalanced groups in {path}")
                stack.pop()
                position += 1
            elif following == "(":
                close = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    record = None
                    names = [group for group, _ in stack]
                    if word == "cell" and names == ["library"]:
                        record = {"pins": {}, "power_pins": set(), "register": False, "clock_gate": False,
                                  "memory": False}
                        cells[arguments[0]] = record
                    elif names[-1:] == ["cell"]:
                        cell = stack[-1][1]
                        if word in ("pin", "bus"):
                            record = {"direction": "", "function": "", "clock": False}
                            cell["pins"][arguments[0]] = record
                        elif word == "pg_pin":
                            cell["power_pins"].add(arguments[0])
                        elif word in REGISTER_GROUPS:
                            cell["register"] = True
                        elif word == "memory":
                            cell["memory"] = True
                    stack.append((word, record))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif following == ":":
                value = tokens[position + 2].strip('"') if position + 2 < len(tokens) else ""
                group, record = stack[-1] if stack else ("", None)
                if group == "cell" and word == "clock_gating_integrated_cell":
                    record["clock_gate"] = True
                elif group in ("pin", "bus") and record is not None and word in ("direction", "function"):
                    record[word] = value
                elif group in ("pin", "bus") and record is not None and word == "clock":
                    record["clock"] = value == "true"
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                position += 1
        if stack:
            raise ClassError(f"unbalanced groups in {path}")
    if not cells:
        raise ClassError("no cells in the libraries")
    return cells


def cell_kind(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
    functional = [pin for pin in outputs if pin["function"] not in ("", "0", "1")]
    if cell["memory"]:
        return "macro"
    if cell["clock_gate"]:
        return "gate"
    if cell["register"]:
        return "register"
    if not functional:
        return "physical"
    function = outputs[0]["function"].replace(" ", "") if len(outputs) == 1 else ""
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}"):
        return "buffer"
    return "logic"


# NETLIST
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)|(\S)")


def read_netlist(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    tokens = []
    for escaped, name, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))

    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or expected is not None and token[1] != expected:
            raise ClassError(f"unparsed netlist {path} near token {position}: expected {expected}, found {token[1]!r}")
        position += 1
        return token[1]

    def bits(name):
        if peek()[1] != "[":
            return [name]
        take("[")
        high = int(take())
        if peek()[1] == ":":
            take(":")
            low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        take("]")
        return [f"{name}[{high}]"]

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            nets = []
            while True:
                nets += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return nets
        if token[0] == "number":
            take()
            return [None]
        if token[0] == "name":
            return bits(take())
        return []

    ports = {}
    instances = {}
    aliases = {}
    take("module")
    take()
    take("(")
    while peek()[1] != ")":
        take()
    take(")")
    take(";")
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if width:
                    step = -1 if width[0] >= width[1] else 1
                    names = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                else:
                    names = [name]
                if keyword != "wire":
                    for net in names:
                        ports[net] = keyword
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise ClassError(f"assign of unequal widths in {path}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    aliases[target] = source
            continue
        name = take()
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = take()
            take("(")
            nets = expression() if peek()[1] != ")" else []
            take(")")
            pins[pin] = [net for net in nets if net is not None]
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise ClassError(f"instance {name} twice in {path}")
        instances[name] = (keyword, pins)
    if not instances:
        raise ClassError(f"no instances in {path}")

    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if aliases:
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                pins[pin] = [canonical(net) for net in nets]
        ports = {canonical(net): direction for net, direction in ports.items()}
    return ports, instances


# STRUCTURE
class Design:
    def __init__(self, netlist, libraries):
        self.ports, self.instances = read_netlist(netlist)
        self.library = read_liberty(libraries)
        self.kind = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                raise ClassError(f"{name} is a {master}, which no library holds")
            self.kind[name] = cell_kind(cell)
            for pin, nets in pins.items():
                if pin in cell["power_pins"]:
                    continue
                library_pin = cell["pins"].get(pin)
                if library_pin is None:
                    raise ClassError(f"{master} has no pin {pin} ({name})")
                for net in nets:
                    if library_pin["direction"] == "output":
                        self.drivers[net] = name
                        self.outputs[name].append(net)
                    elif library_pin["direction"] == "input":
                        self.loads[net].append((name, pin))
                    else:
                        raise ClassError(f"{master} pin {pin} has direction {library_pin['direction']!r} ({name})")

    def pin_is_clock(self, name, pin):
        return self.library[self.instances[name][0]]["pins"][pin]["clock"]

    # Each cell of a tree gets its clock and the gates above it.
    def walk(self, root):
        found = {}
        stack = [(root, ())]
        while stack:
            net, gates = stack.pop()
            for name, pin in self.loads.get(net, []):
                kind = self.kind[name]
                if kind == "physical":
                    continue
                if kind == "macro" and self.pin_is_clock(name, pin):
                    found[name] = (root, gates, "macro")
                    continue
                if kind == "register" and self.pin_is_clock(name, pin):
                    found[name] = (root, gates, "register")
                    continue
                if kind == "gate" and self.pin_is_clock(name, pin):
                    found[name] = (root, gates, "gate")
                    stack += [(output, gates + (name,)) for output in self.outputs[name]]
                    continue
                if kind == "buffer":
                    found[name] = (root, gates, "buffer")
                    stack += [(output, gates) for output in self.outputs[name]]
                    continue
                raise ClassError(f"the {root} tree reaches {name} ({self.instances[name][0]}) at pin {pin}")
        return found

    def port_registers(self):
        data_inputs = [net for net, direction in self.ports.items()
                       if direction == "input" and net.split("[")[0] not in CONTROL_PORTS]
        data_outputs = [net for net, direction in self.ports.items()
                        if direction == "output" and net.split("[")[0] not in CONTROL_PORTS]
        if not data_inputs or not data_outputs:
            raise ClassError("the netlist has no data ports")
        found = set()

        # FROM DATA INPUTS
        seen = set()
        stack = list(data_inputs)
        while stack:
            net = stack.pop()
            for name, pin in self.loads.get(net, []):
                kind = self.kind[name]
                if kind == "register" and not self.pin_is_clock(name, pin):
                    found.add(name)
                elif kind in ("logic", "buffer") and name not in seen:
                    seen.add(name)
                    stack += self.outputs[name]

        # TO DATA OUTPUTS
        seen = set()
        stack = list(data_outputs)
        while stack:
            name = self.drivers.get(stack.pop())
            if name is None or name in seen:
                continue
            seen.add(name)
            kind = self.kind[name]
            if kind == "register":
                found.add(name)
            elif kind in ("logic", "buffer"):
                for pin, nets in self.instances[name][1].items():
                    if self.library[self.instances[name][0]]["pins"][pin]["direction"] == "input":
                        stack += nets
        return found


def read_chain_ends(path, instances):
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
    ends = set()
    for chain in chains.values():
        chain.sort()
        ends.update((chain[0][1], chain[-1][1]))
    unknown = sorted(name for name in ends if name not in instances)
    if unknown:
        raise ClassError(f"chain ends not in the netlist: {', '.join(unknown[:5])}")
    return ends, len(chains)


def read_masters(path):
    masters = {}
    for line in open(path, errors="replace"):
        words = line.rstrip("\n").split("\t")
        if len(words) != 2:
            raise ClassError(f"unparsed line in {path}: {line.strip()}")
        masters[words[0]] = words[1]
    return masters


# Instance names come with the brackets and other specials escaped.
REPORT_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
REPORT_HEADER = re.compile(r"^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power.*|-+)\s*$")


def read_instance_power(path):
    power = {}
    for line in open(path, errors="replace"):
        if not line.strip() or REPORT_HEADER.match(line):
            continue
        match = REPORT_ROW.match(line)
        try:
            internal, switching, leakage, total = (float(match.group(group)) for group in range(1, 5))
        except (AttributeError, ValueError):
            raise ClassError(f"unparsed line in {path}: {line.strip()}")
        name = re.sub(r"\\(.)", r"\1", match.group(5))
        if name in power:
            raise ClassError(f"{name} twice in {path}")
        power[name] = (internal, switching, leakage)
    if not power:
        raise ClassError(f"no instances in {path}")
    return power


def cell_size(master):
    return master.split("__")[-1]


def classify(design, masters, chains, module_gates=()):
    free_tree = design.walk(FREE_CLOCK)
    ring_tree = design.walk(RING_CLOCK)
    both = set(free_tree) & set(ring_tree)
    if both:
        raise ClassError(f"on both clock trees: {', '.join(sorted(both)[:5])}")

    # UNIT AND SRAM GATES
    # Of the gates on the free clock, an SRAM gate has a macro below it, and
    # a unit gate has further gates below it and no macro.
    children = collections.defaultdict(list)
    for name, (clock, gates, kind) in free_tree.items():
        if gates:
            children[gates[-1]].append(name)
    below = {}

    def below_gate(gate):
        if gate not in below:
            kinds = set()
            for child in children[gate]:
                kinds.add(free_tree[child][2])
                if free_tree[child][2] == "gate":
                    kinds |= below_gate(child)
            below[gate] = kinds
        return below[gate]

    top_gates = [name for name, (clock, gates, kind) in free_tree.items() if kind == "gate" and not gates]
    sram_gates = sorted(name for name in top_gates if "macro" in below_gate(name))
    unit_gates = sorted(name for name in top_gates if "gate" in below_gate(name) and name not in sram_gates)

    # MODULE GATES
    # Where module gates stand ahead of the free modules (2.1), the SRAM
    # gates sit below one of them, and the module gates count with the unit
    # gates: the trunk feeds them, and what is below them is gated.
    if module_gates:
        absent = [name for name in module_gates if name not in top_gates]
        if absent:
            raise ClassError(f"module gates {', '.join(absent)} are not on the free clock")
        sram_gates = sorted(name for name, (clock, gates, kind) in free_tree.items()
                            if kind == "gate" and gates and gates[-1] in module_gates and "macro" in below_gate(name))
        unit_gates = sorted(name for name in top_gates if name not in module_gates and "gate" in below_gate(name))
    if len(unit_gates) != UNIT_GATES or len(sram_gates) != SRAM_GATES:
        raise ClassError(f"found {len(unit_gates)} unit gates ({', '.join(unit_gates)}) and {len(sram_gates)} "
                         f"SRAM gates ({', '.join(sram_gates)}), expected {UNIT_GATES} and {SRAM_GATES}")

    # FREE BUFFERS
    # A buffer's class follows the gates that its subtree reaches.
    reaches = collections.defaultdict(set)
    parent = {}
    for name, (clock, gates, kind) in free_tree.items():
        if kind == "buffer" and not gates:
            for output in design.outputs[name]:
                for load, pin in design.loads.get(output, []):
                    parent[load] = name
    for gate in unit_gates + list(module_gates) + sram_gates:
        label = "sram" if gate in sram_gates else "unit"
        node = parent.get(gate)
        while node is not None:
            reaches[node].add(label)
            node = parent.get(node)

    port_registers = design.port_registers() | chains
    macros = 0
    classes = {}
    for name, master in masters.items():
        if name not in design.instances:
            classes[name] = "physical"
            continue
        kind = design.kind[name]
        if kind == "macro":
            macros += 1
            continue
        if kind == "physical":
            classes[name] = "physical"
        elif kind == "gate":
            classes[name] = "gates"
        elif name in ring_tree:
            classes[name] = "ring"
        elif name in free_tree and kind == "buffer":
            if free_tree[name][1]:
                classes[name] = "gated_buffers"
            elif "unit" in reaches[name]:
                classes[name] = "trunk"
            elif "sram" in reaches[name]:
                classes[name] = "sram_feed"
            else:
                classes[name] = "free_buffers"
        elif name in free_tree and kind == "register":
            if set(free_tree[name][1]) & set(unit_gates + list(module_gates) + sram_gates):
                classes[name] = "gated_registers"
            elif REQUEST_PIPELINE.match(name):
                classes[name] = "request"
            elif name in port_registers:
                classes[name] = "port_registers"
            else:
                classes[name] = "free_registers"
        else:
            classes[name] = "data"
    return classes, unit_gates + list(module_gates), sram_gates, macros


# TABLE
def breakdown(masters, classes, windows, totals):
    counts = collections.Counter(classes.values())
    counts["leakage"] = len(classes)
    sums = {}
    for window, report in windows.items():
        power = read_instance_power(report)
        absent = [name for name in masters if name not in power]
        extra = [name for name in power if name not in masters]
        if absent or extra:
            raise ClassError(f"{report} has {len(extra)} instances that the design has not "
                             f"({', '.join(extra[:3])}) and lacks {len(absent)} ({', '.join(absent[:3])})")
        row = collections.defaultdict(float)
        for name, group in classes.items():
            internal, switching, leakage = power[name]
            row[group] += internal + switching
            row["leakage"] += leakage
        total = sum(row.values())
        difference = abs(total - totals[window]) / totals[window] if totals[window] > 0 else float("inf")
        if difference > SUM_TOLERANCE:
            raise ClassError(f"the {window} classes sum to {total * 1e3:.4f} mW, the report's standard cells to "
                             f"{totals[window] * 1e3:.4f} mW ({100 * difference:.3f}%, at most {100 * SUM_TOLERANCE:.1f}%)")
        sums[window] = (row, total, difference)
    return counts, sums


def buffer_sizes(design, masters, classes):
    sizes = collections.defaultdict(collections.Counter)
    for name, group in classes.items():
        if group in BUFFER_CLASSES and design.kind.get(name) == "buffer":
            sizes[group][cell_size(masters[name])] += 1
    return sizes


def write_tables(out, name, counts, sums, sizes, unit_gates, sram_gates, design, classes):
    windows = list(sums)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "classes.tsv"), "w") as table:
        table.write("\t".join(["class", "instances"] + [f"{window}_mw" for window in windows]) + "\n")
        for key, label in CLASSES:
            figures = [f"{sums[window][0][key] * 1e3:.4f}" for window in windows]
            table.write("\t".join([label, str(counts[key])] + figures) + "\n")
        table.write("\t".join(["standard cells", str(counts["leakage"])]
                               + [f"{sums[window][1] * 1e3:.4f}" for window in windows]) + "\n")
    with open(os.path.join(out, "buffer_sizes.tsv"), "w") as table:
        table.write("class\tcell\tinstances\n")
        for key, label in CLASSES:
            for cell, count in sorted(sizes[key].items()):
                table.write(f"{label}\t{cell}\t{count}\n")

    lines = [f"Standard-cell power of {name} by class (internal and switching, leakage in its own row)", ""]
    header = f"{'class':44} {'instances':>9}" + "".join(f" {window + ' mW':>10}" for window in windows)
    lines += [header, "-" * len(header)]
    for key, label in CLASSES:
        lines.append(f"{label:44} {counts[key]:9d}" + "".join(f" {sums[window][0][key] * 1e3:10.4f}" for window in windows))
    lines.append("-" * len(header))
    lines.append(f"{'sum of the classes':44} {counts['leakage']:9d}"
                 + "".join(f" {sums[window][1] * 1e3:10.4f}" for window in windows))
    lines.append(f"{'difference to the report':44} {'':9}" + "".join(f" {100 * sums[window][2]:9.4f}%" for window in windows))
    lines += ["", "Buffers by cell", ""]
    for key, label in CLASSES:
        if key in BUFFER_CLASSES:
            cells = ", ".join(f"{cell} {count}" for cell, count in sorted(sizes[key].items(), key=lambda item: (-item[1], item[0])))
            lines.append(f"{label} ({sum(sizes[key].values())}): {cells or 'none'}")
    unclocked = sum(1 for name, group in classes.items() if group == "data" and design.kind[name] == "register")
    lines += ["", f"Unit gates: {', '.join(unit_gates)}", f"SRAM gates: {', '.join(sram_gates)}",
              f"Data logic holds {unclocked} registers that neither clock tree reaches."]
    with open(os.path.join(out, "classes.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a layout by class, from per-instance reports.")
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the layout's scan chain table")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cells", required=True, help="instance and cell of every instance of the power run")
    parser.add_argument("--window", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "TOTAL_W"),
                        help="a per-instance report and the standard-cell total of its window")
    parser.add_argument("--out", required=True)
    parser.add_argument("--module-gates", default="", help="comma-separated module gates ahead of the free modules")
    args = parser.parse_args()
    module_gates = [name for name in args.module_gates.split(",") if name]

    try:
        missing = [path for path in [args.netlist, args.chains, args.cells] + args.liberty
                   + [window[1] for window in args.window] if not os.path.exists(path)]
        if missing:
            raise ClassError(f"missing {', '.join(missing)}")
        design = Design(args.netlist, args.liberty)
        masters = read_masters(args.cells)
        wrong = [name for name, (master, pins) in design.instances.items() if masters.get(name) != master]
        if wrong:
            raise ClassError(f"{len(wrong)} netlist instances differ from the layout's or are not in it ({', '.join(wrong[:3])})")
        functional = [name for name, master in masters.items()
                      if name not in design.instances and master in design.library
                      and cell_kind(design.library[master]) != "physical"]
        if functional:
            raise ClassError(f"{len(functional)} layout instances with logic are not in the netlist ({', '.join(functional[:3])})")
        chain_ends, chains = read_chain_ends(args.chains, design.instances)
        classes, unit_gates, sram_gates, macros = classify(design, masters, chain_ends, module_gates)
        totals = {window: float(total) for window, report, total in args.window}
        counts, sums = breakdown(masters, classes, {window: report for window, report, total in args.window}, totals)
    except (ClassError, OSError, ValueError) as error:
        print(f"FAIL power classes {args.name}: {error}")
        sys.exit(1)

    sizes = buffer_sizes(design, masters, classes)
    write_tables(args.out, args.name, counts, sums, sizes, unit_gates, sram_gates, design, classes)

    # SUMMARY
    windows = list(sums)
    print(f"  classes {args.name}: unit gates {', '.join(unit_gates)}, {len(sram_gates)} SRAM gates, "
          f"{len(chain_ends)} ends of {chains} chains, {macros} macros left out")
    for window in windows:
        row, total, difference = sums[window]
        largest = sorted((key for key, label in CLASSES), key=lambda key: -row[key])[:3]
        parts = ", ".join(f"{dict(CLASSES)[key]} {row[key] * 1e3:.3f}" for key in largest)
        print(f"  classes {args.name} {window}: {total * 1e3:.3f} mW in all, {100 * difference:.3f}% off the report; "
              f"largest {parts} mW")
    print(f"  classes {args.name}: {os.path.join(args.out, 'classes.txt')}, classes.tsv, buffer_sizes.tsv")


if __name__ == "__main__":
    main()
