#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict, deque

import numpy as np

CELL_LIBERTY = ("/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/"
                "sky130_fd_sc_hd__tt_025C_1v80.lib")
MACRO_LIBERTY = ("/opt/pdk/sky130A/libs.ref/sky130_sram_macros/lib/"
                 "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
CONST0 = 0
CONST1 = 1


def fail(message):
    sys.exit(f"find_nets: error: {message}")


# LIBERTY

class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.sequential = False
        self.directions = {}      # pin or bus name -> input/output/internal
        self.functions = {}       # output pin -> function text
        self.power_pins = set()
        self.compiled = {}


def read_liberty(path, macro, cells):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    group_re = re.compile(r"^\s*([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{")
    attribute_re = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    pin = None
    for line in text.splitlines():
        group = group_re.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name, macro)
                cells[name] = cell
            elif cell and len(stack) == 3 and kind in ("pin", "bus"):
                pin = name
            elif cell and len(stack) == 3 and kind == "pg_pin":
                cell.power_pins.add(name)
            elif cell and len(stack) == 3 and kind in SEQUENTIAL_GROUPS:
                cell.sequential = True
        else:
            attribute = attribute_re.match(line)
            if attribute and cell and len(stack) == 3 and stack[2] in ("pin", "bus"):
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
            elif attribute and cell and len(stack) == 2:
                if attribute.group(1) == "clock_gating_integrated_cell":
                    cell.sequential = True
        for _ in range(line.count("}")):
            stack.pop()
            if len(stack) < 3:
                pin = None
            if len(stack) < 2:
                cell = None
    if stack:
        fail(f"{path}: unbalanced braces")


# LIBERTY FUNCTIONS
# Precedence follows the Liberty format: ! and ' bind tightest, then ^, then
# & * and a plain space, then | +.

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(~{parse_unary()})"
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = f"(~{operand})"
        return operand

    def parse_primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError("missing )")
            return inner
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONE"
        if token and re.fullmatch(r"[A-Za-z_]\w*", token):
            return "p_" + token
        raise ValueError(f"unexpected token {token!r}")

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing token {tokens[position]!r}")
    return expression


def compile_function(cell, pin):
    if pin in cell.compiled:
        return cell.compiled[pin]
    text = cell.functions[pin]
    try:
        expression = parse_function(text)
    except (ValueError, IndexError) as error:
        fail(f"cannot parse function {text!r} of {cell.name}.{pin}: {error}")
    names = sorted(set(re.findall(r"\bp_\w+", expression)))
    for name in names:
        if cell.directions.get(name[2:]) != "input":
            fail(f"function {text!r} of {cell.name}.{pin} uses {name[2:]}, not an input")
    source = f"lambda ZERO, ONE, {', '.join(names)}: {expression}" if names else \
        f"lambda ZERO, ONE: {expression}"
    function = eval(source, {})
    cell.compiled[pin] = ([name[2:] for name in names], function)
    return cell.compiled[pin]


# NETLIST

TOKEN_RE = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                      r"|(\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)


class Netlist:
    def __init__(self):
        self.names = ["1'b0", "1'b1"]
        self.ids = {"1'b0": CONST0, "1'b1": CONST1}
        self.buses = {}           # declared name -> (msb, lsb)
        self.inputs = set()
        self.instances = []       # (name, cell type, {pin: [net ids]})
        self.assigns = []         # (lhs id, rhs id)

    def net(self, name):
        if name not in self.ids:
            self.ids[name] = len(self.names)
            self.names.append(name)
        return self.ids[name]


def constant_bits(token):
    size, value = token.lower().split("'")
    value = value.lstrip("s")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
    digits = value[1:].replace("_", "")
    if re.search(r"[xz]", digits):
        fail(f"unknown bits in constant {token}")
    width = int(size) if size else 32
    number = int(digits, base)
    return [CONST1 if (number >> bit) & 1 else CONST0 for bit in reversed(range(width))]


def read_netlist(path):
    tokens = []
    for match in TOKEN_RE.finditer(open(path).read()):
        escaped, word, sized, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif sized is not None:
            tokens.append(("const", sized))
        elif number is not None:
            tokens.append(("num", number))
        elif symbol is not None:
            tokens.append(("sym", symbol))
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        kind, value = tokens[position]
        if expected is not None and value != expected:
            fail(f"{path}: expected {expected!r}, found {value!r} near token {position}")
        position += 1
        return kind, value

    def bits_of(name):
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            step = -1 if msb >= lsb else 1
            return [netlist.net(f"{name}[{index}]") for index in range(msb, lsb + step, step)]
        return [netlist.net(name)]

    def expression():
        kind, value = take()
        if value == "{":
            bits = []
            while True:
                bits += expression()
                if take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind != "id":
            fail(f"{path}: cannot read connection starting with {value!r}")
        if peek() == "[":
            take()
            high = int(take()[1])
            low = high
            if peek() == ":":
                take()
                low = int(take()[1])
            take("]")
            step = -1 if high >= low else 1
            return [netlist.net(f"{value}[{index}]") for index in range(high, low + step, step)]
        return bits_of(value)

    def declaration(direction):
        msb = lsb = None
        if peek() == "[":
            take()
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
        while True:
            name = take()[1]
            if msb is not None:
                netlist.buses[name] = (msb, lsb)
            if direction == "input":
                netlist.inputs.update(bits_of(name))
            if take()[1] == ";":
                return

    take("module")
    take()
    while take()[1] != ";":
        pass
    while True:
        keyword = take()[1]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            declaration(keyword)
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths to {netlist.names[left[0]]}")
            netlist.assigns += list(zip(left, right))
        else:
            if peek() == "#":
                fail(f"{path}: parameters on instance of {keyword} are not supported")
            name = take()[1]
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            netlist.instances.append((name, keyword, pins))
    if position != len(tokens):
        fail(f"{path}: only one flat module is supported")
    return netlist


# DESIGN GRAPH

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.names = netlist.names
        self.driver = {}              # net -> (instance, cell type, pin)
        self.gates = []               # (instance, cell type, pin, function, inputs, output)
        self.gate_of = {}             # net -> gate index
        self.states = {}              # sequential instance -> state index
        self.state_nets = []          # state index -> [(net, inverted)]
        self.flop_of_net = {}         # net -> (state index, inverted)
        self.free = []                # nets that are free apart from register state
        self.loads = defaultdict(list)

        def drive(net, owner):
            if net in (CONST0, CONST1):
                return
            if net in self.driver:
                fail(f"net {self.names[net]} has two drivers: "
                     f"{self.driver[net][0]} and {owner[0]}")
            self.driver[net] = owner

        for net in netlist.inputs:
            drive(net, ("<input port>", "port", ""))
        for instance, cell_type, pins in netlist.instances:
            cell = cells.get(cell_type)
            if cell is None:
                fail(f"cell type {cell_type} of {instance} is in no Liberty file")
            outputs = []
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None and pin in cell.power_pins:
                    continue
                if direction is None:
                    fail(f"pin {pin} of {instance} is not a pin of {cell_type}")
                if direction == "output":
                    outputs.append((pin, nets))
                else:
                    for net in nets:
                        self.loads[net].append((instance, pin))
            missing = [pin for pin, _ in outputs if pin not in cell.functions]
            if cell.macro or missing and not cell.sequential:
                if not cell.macro:
                    fail(f"combinational cell {cell_type} has no function on {missing}")
                for pin, nets in outputs:
                    for net in nets:
                        drive(net, (instance, cell_type, pin))
                        self.free.append(net)
            elif cell.sequential:
                state = len(self.state_nets)
                self.states[instance] = state
                self.state_nets.append([])
                for pin, nets in outputs:
                    function = cell.functions.get(pin, "")
                    for net in nets:
                        drive(net, (instance, cell_type, pin))
                        if function in ("IQ", "IQ_N"):
                            self.state_nets[state].append((net, function == "IQ_N"))
                            self.flop_of_net[net] = (state, function == "IQ_N")
                        else:
                            self.free.append(net)
            else:
                for pin, nets in outputs:
                    input_pins, function = compile_function(cell, pin)
                    for pin_name in input_pins:
                        if pin_name not in pins or len(pins[pin_name]) != 1:
                            fail(f"input {pin_name} of {instance} ({cell_type}) is not connected")
                    inputs = [pins[name][0] for name in input_pins]
                    for net in nets:
                        drive(net, (instance, cell_type, pin))
                        self.gate_of[net] = len(self.gates)
                        self.gates.append((instance, cell_type, pin, function, inputs, net))
        for left, right in netlist.assigns:
            drive(left, ("<assign>", "assign", ""))
            self.gate_of[left] = len(self.gates)
            self.gates.append(("<assign>", "assign", "", lambda ZERO, ONE, a: a, [right], left))
        self.free += list(netlist.inputs)

        used = {net for gate in self.gates for net in gate[4]}
        self.undriven = sorted(net for net in used
                               if net not in self.driver and net not in (CONST0, CONST1))
        self.free += self.undriven
        self.order = self.topological_order()

    def topological_order(self):
        waiting = [0] * len(self.gates)
        fanout = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for net in gate[4]:
                if net in self.gate_of:
                    waiting[index] += 1
                    fanout[net].append(index)
        ready = deque(index for index, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for successor in fanout[self.gates[index][5]]:
                waiting[successor] -= 1
                if waiting[successor] == 0:
                    ready.append(successor)
        if len(order) != len(self.gates):
            stuck = [self.gates[index][0] for index, count in enumerate(waiting) if count][:5]
            fail(f"combinational loop through {len(self.gates) - len(order)} gates, e.g. {stuck}")
        return order

    def word_bits(self, word):
        """Map bit index -> (state, inverted) for the flip-flops of a register word."""
        if word in self.netlist.ids and not re.search(r"\[\d+\]$", word):
            candidates = {0: self.netlist.ids[word]}
        else:
            pattern = re.compile(re.escape(word) + r"\[(\d+)\]$")
            candidates = {}
            for name, net in self.netlist.ids.items():
                match = pattern.match(name)
                if match:
                    candidates[int(match.group(1))] = net
        if not candidates:
            fail(f"no net of register word {word}")
        bits = {}
        for index, net in candidates.items():
            if net not in self.flop_of_net:
                driver = self.driver.get(net, ("nothing",))[0]
                fail(f"net {self.names[net]} of word {word} is driven by {driver}, "
                     "not by a flip-flop")
            bits[index] = self.flop_of_net[net]
        return bits


# SIMULATION

def pack(bits):
    return np.packbits(bits.astype(np.uint8), bitorder="little").view("<u8")


def unpack(row, count):
    return np.unpackbits(row.astype("<u8").view(np.uint8), bitorder="little")[:count].astype(bool)


class Values:
    def __init__(self, design, aliases, state_rows, count):
        self.design = design
        self.aliases = aliases
        self.state_rows = state_rows
        self.count = count
        self.cache = {}

    def bits(self, word):
        word = self.aliases.get(word, word)
        if word not in self.cache:
            self.cache[word] = self.design.word_bits(word)
        return self.cache[word]

    def bit(self, word, index):
        state, inverted = self.bits(word)[index]
        return unpack(self.state_rows[state], self.count) ^ inverted

    def unsigned(self, word):
        bits = self.bits(word)
        value = np.zeros(self.count, dtype=np.int64)
        for index in bits:
            if index > 62:
                fail(f"word {word} is wider than 63 bits")
            value |= self.bit(word, index).astype(np.int64) << index
        return value

    def signed(self, word):
        width = max(self.bits(word)) + 1
        value = self.unsigned(word)
        return np.where(value >> (width - 1) & 1, value - (1 << width), value)


def simulate(design, module, count, seed):
    rng = np.random.default_rng(seed)
    words = count // 64
    rows = np.empty((len(design.names), words), dtype=np.uint64)
    rows[CONST0] = 0
    rows[CONST1] = np.uint64(0xFFFFFFFFFFFFFFFF)
    rows[design.free] = rng.integers(0, 2**64, size=(len(design.free), words), dtype=np.uint64,
                                     endpoint=False)
    state_rows = rng.integers(0, 2**64, size=(len(design.state_nets), words), dtype=np.uint64,
                              endpoint=False)

    aliases = getattr(module, "WORDS", {})
    values = Values(design, aliases, state_rows, count)
    biased = module.patterns(rng, count) if hasattr(module, "patterns") else {}
    for word, value in biased.items():
        value = np.asarray(value, dtype=np.int64)
        if value.shape != (count,):
            fail(f"patterns gave {value.shape} values for {word}, expected ({count},)")
        for index, (state, inverted) in values.bits(word).items():
            state_rows[state] = pack(((value >> index) & 1) ^ inverted)
    for state, nets in enumerate(design.state_nets):
        for net, inverted in nets:
            rows[net] = ~state_rows[state] if inverted else state_rows[state]

    zero, one = rows[CONST0], rows[CONST1]
    for index in design.order:
        _, _, _, function, inputs, output = design.gates[index]
        rows[output] = function(zero, one, *(rows[net] for net in inputs))
    return rows, values


# REPORT

def describe(design, net):
    instance, cell_type, pin = design.driver.get(net, ("<undriven>", "", ""))
    return instance, cell_type, pin


def report_matches(design, rows, values, module, count):
    errors = 0
    for label, function in getattr(module, "COVERAGE", {}).items():
        hits = int(np.count_nonzero(function(values)))
        print(f"coverage  {label:<34} {hits:6d} of {count}")
    print()

    matches = {}
    for target, function in module.TARGETS.items():
        truth = np.asarray(function(values), dtype=bool)
        ones = int(np.count_nonzero(truth))
        print(f"target {target}: 1 in {ones}, 0 in {count - ones} patterns")
        if ones in (0, count):
            print(f"  error: {target} is constant over the patterns")
            errors += 1
            continue
        signature = pack(truth)
        equal = np.flatnonzero(np.all(rows == signature, axis=1))
        inverse = np.flatnonzero(np.all(rows == ~signature, axis=1))
        found = [(net, "") for net in equal] + [(net, "~") for net in inverse]
        matches[target] = found
        if not found:
            print("  no net")
        for net, polarity in found:
            instance, cell_type, pin = describe(design, net)
            print(f"  {polarity:1}{design.names[net]:<40} {instance} {cell_type} {pin}")
    return matches, errors


def report_pins(design, rows, values, module, requests):
    truths = {target: pack(np.asarray(function(values), dtype=bool))
              for target, function in module.TARGETS.items()}
    failures = 0
    for request in requests:
        instance, _, pin = request.rpartition("/")
        found = [net for net, loads in design.loads.items() if (instance, pin) in loads]
        if not found:
            print(f"pin {request}: not found")
            failures += 1
            continue
        net = found[0]
        same = [t for t, s in truths.items() if np.array_equal(rows[net], s)]
        same += ["~" + t for t, s in truths.items() if np.array_equal(rows[net], ~s)]
        instance_driver, cell_type, driver_pin = describe(design, net)
        print(f"pin {request}: net {design.names[net]}, driven by {instance_driver} "
              f"{cell_type} {driver_pin}, equals {', '.join(same) or 'no target'}")
    return failures


# PROOF

def wire_name(net):
    return f"n{net}"


def cone_of(design, net):
    gates, leaves, seen = [], set(), set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.gate_of:
            gate = design.gates[design.gate_of[current]]
            gates.append(gate)
            pending += gate[4]
        elif current not in (CONST0, CONST1):
            leaves.add(current)
    return gates, leaves


def write_miter(design, module, values, net, target, inverted, path):
    aliases = getattr(module, "WORDS", {})
    gates, leaves = cone_of(design, net)
    bit_source = {}
    for alias in aliases:
        for index, (state, flipped) in values.bits(alias).items():
            for state_net, state_inverted in design.state_nets[state]:
                source = f"{alias}[{index}]"
                bit_source[state_net] = f"~{source}" if state_inverted != flipped else source
    ports = []
    for alias in aliases:
        width = max(values.bits(alias)) + 1
        ports.append(f"input [{width - 1}:0] {alias}")
    extra = sorted(leaf for leaf in leaves if leaf not in bit_source)
    ports += [f"input {wire_name(leaf)}" for leaf in extra]
    ports.append("output y")
    header = ",\n  ".join(ports)

    lines = [f"module gate (\n  {header}\n);"]
    for leaf in sorted(leaves):
        if leaf in bit_source:
            lines.append(f"  wire {wire_name(leaf)} = {bit_source[leaf]};")
    for instance, cell_type, pin, _, inputs, output in gates:
        lines.append(f"  wire {wire_name(output)};")
    for number, (instance, cell_type, pin, _, inputs, output) in enumerate(gates):
        if cell_type == "assign":
            lines.append(f"  assign {wire_name(output)} = "
                         f"{wire_name(inputs[0])};")
            continue
        cell = design.cells[cell_type]
        input_pins, _ = cell.compiled[pin]
        connections = [f".{p}({net_text(design, n)})" for p, n in zip(input_pins, inputs)]
        connections.append(f".{pin}({wire_name(output)})")
        lines.append(f"  {cell_type} g{number} ({', '.join(connections)});")
    lines.append(f"  assign y = {'~' if inverted else ''}{net_text(design, net)};")
    lines.append("endmodule\n")

    lines.append(f"module spec (\n  {header}\n);")
    lines.append(getattr(module, "VERILOG_WIRES", ""))
    lines.append(f"  assign y = {module.TARGET_VERILOG[target]};")
    lines.append("endmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(gates), len(leaves)


def net_text(design, net):
    if net == CONST0:
        return "1'b0"
    if net == CONST1:
        return "1'b1"
    return wire_name(net)


def prove(design, module, values, request, liberty, workdir, timeout):
    net_name, _, target = request.partition("=")
    inverted = target.startswith(("~", "!"))
    target = target.lstrip("~!")
    if net_name not in design.netlist.ids:
        print(f"prove {request}: UNDECIDED (no net {net_name})")
        return False
    if target not in getattr(module, "TARGET_VERILOG", {}):
        print(f"prove {request}: UNDECIDED (no Verilog for target {target})")
        return False
    stem = os.path.join(workdir, re.sub(r"\W", "_", request))
    gate_count, leaf_count = write_miter(design, module, values, design.netlist.ids[net_name],
                                         target, inverted, stem + ".v")
    script = "\n".join([
        f"read_liberty -ignore_miss_func -ignore_miss_data_latch {liberty}",
        f"read_verilog -sv {stem}.v",
        "hierarchy -check",
        "miter -equiv -flatten -make_outputs spec gate miter",
        "hierarchy -top miter",
        "opt_clean",
        f"sat -verify -prove trigger 0 -show-ports -timeout {timeout} miter",
        "",
    ])
    with open(stem + ".ys", "w") as handle:
        handle.write(script)
    environment = dict(os.environ, TMPDIR="/tmp")
    started = time.time()
    try:
        run = subprocess.run(["yosys", "-q", "-l", stem + ".log", "-s", stem + ".ys"],
                             capture_output=True, text=True, timeout=timeout + 30,
                             env=environment)
        log = open(stem + ".log").read() if os.path.exists(stem + ".log") else ""
        returncode = run.returncode
    except subprocess.TimeoutExpired:
        log, returncode = "", None
    seconds = time.time() - started
    if returncode == 0 and "no model found: SUCCESS!" in log:
        verdict = "PROVED"
    elif "model found: FAIL!" in log:
        verdict = "FAILED"
    else:
        verdict = "UNDECIDED"
    print(f"prove {net_name} = {'~' if inverted else ''}{target}: {verdict} "
          f"({gate_count} gates, {leaf_count} inputs, {seconds:.1f} s, log {stem}.log)")
    if verdict == "FAILED":
        model = re.findall(r"^\s+\\(in_\w+|gate_y|gold_y)\s+(\S+)\s+(\S+)\s+\S+\s*$", log,
                           flags=re.M)
        for name, decimal, hexadecimal in model:
            print(f"    {name} = {decimal} (0x{hexadecimal})")
    return verdict == "PROVED"


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Find nets of a flat gate-level netlist that equal given functions "
                    "of its registers, by random simulation, and prove chosen ones.")
    parser.add_argument("netlist")
    parser.add_argument("--targets", required=True, help="Python file with patterns and TARGETS")
    parser.add_argument("--liberty", default=CELL_LIBERTY)
    parser.add_argument("--macro-liberty", action="append", default=[MACRO_LIBERTY])
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pin", action="append", default=[],
                        help="INSTANCE/PIN: report the net on a pin and the targets it equals")
    parser.add_argument("--prove", action="append", default=[], help="NET=TARGET or NET=~TARGET")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per proof")
    parser.add_argument("--workdir", default="build/find_nets")
    arguments = parser.parse_args()

    started = time.time()
    spec = importlib.util.spec_from_file_location("targets", arguments.targets)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)

    cells = {}
    read_liberty(arguments.liberty, False, cells)
    for path in arguments.macro_liberty:
        read_liberty(path, True, cells)
    netlist = read_netlist(arguments.netlist)
    design = Design(netlist, cells)
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, "
          f"{len(design.gates)} combinational outputs, {len(design.state_nets)} sequential "
          f"cells, {len(design.free)} other free nets ({len(design.undriven)} undriven)")

    count = -(-arguments.patterns // 64) * 64
    rows, values = simulate(design, module, count, arguments.seed)
    print(f"simulated {count} patterns in {time.time() - started:.1f} s\n")

    matches, errors = report_matches(design, rows, values, module, count)
    errors += report_pins(design, rows, values, module, arguments.pin)

    if arguments.prove:
        if not shutil.which("yosys"):
            fail("yosys is not on PATH, so no proof can run")
        os.makedirs(arguments.workdir, exist_ok=True)
        print()
        proved = [prove(design, module, values, request, arguments.liberty,
                        arguments.workdir, arguments.timeout) for request in arguments.prove]
        errors += proved.count(False)
    print(f"\nfinished in {time.time() - started:.1f} s, {errors} error(s)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
