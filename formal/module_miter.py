#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
SHELLS = os.path.join(HERE, "kit_shells.sv")
REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
    "$dffsre", "$sdff", "$sdffe", "$sdffce", "$ff",
}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
SIDES = ("released", "changed")


class Failure(Exception):
    pass


def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")


# CHANGED MODULES

def source_files(rtl_dir):
    if not os.path.isdir(rtl_dir):
        raise Failure(f"no folder {rtl_dir}")
    found = set()
    for root, _, names in os.walk(rtl_dir):
        for name in names:
            if name.endswith((".sv", ".v", ".svh", ".vh", ".f")):
                found.add(os.path.relpath(os.path.join(root, name), rtl_dir))
    if not any(name.endswith((".sv", ".v")) for name in found):
        raise Failure(f"no source in {rtl_dir}")
    return found


def module_texts(path):
    with open(path) as handle:
        text = handle.read()
    return {match.group(1): match.group(0) for match in
            re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.M | re.S)}


def changed_modules(released_dir, changed_dir):
    """Every file of either folder, and the modules defined differently (or on
    one side only) in the files that differ."""
    released_files = source_files(released_dir)
    changed_files = source_files(changed_dir)
    files = sorted(released_files | changed_files)
    differing = []
    modules = {}
    for name in files:
        paths = [os.path.join(folder, name) for folder in (released_dir, changed_dir)]
        if all(os.path.exists(path) for path in paths) and filecmp.cmp(*paths, shallow=False):
            continue
        differing.append(name)
        if name.endswith(".f"):
            continue
        texts = [module_texts(path) if os.path.exists(path) else {} for path in paths]
        for module in sorted(set(texts[0]) | set(texts[1])):
            if texts[0].get(module) != texts[1].get(module):
                modules[module] = name
    return files, differing, modules


# READING ONE FORM

def file_list(rtl_dir, module):
    """The kit's file list that defines MODULE, with its paths in RTL_DIR."""
    for kit in ("sky130", "ihp"):
        list_path = os.path.join(rtl_dir, f"files_{kit}.f")
        if not os.path.exists(list_path):
            continue
        files = []
        with open(list_path) as handle:
            for line in handle:
                line = line.split("//")[0].strip()
                if line:
                    files.append(os.path.join(rtl_dir, os.path.relpath(line, "rtl")))
        if any(module in module_texts(path) for path in files if os.path.exists(path)):
            return files
    return None


def read_form(rtl_dir, module, side, cut, work):
    files = file_list(rtl_dir, module)
    if files is None:
        return None
    cut_script = ""
    if cut:
        inputs = " ".join(f"w:{name}" for name in cut[0])
        outputs = " ".join(f"w:{name}" for name in cut[1])
        cut_script = f"expose -cut {inputs}; delete -port o:*; expose {outputs}; opt_clean; "
    script = (
        f"read_slang --ignore-assertions --empty-blackboxes {SHELLS} {' '.join(files)} --top {module}; "
        f"hierarchy -top {module}; "
        f"proc; flatten; memory -nomap; memory_map; opt_clean; "
        f"async2sync; setundef -undriven -zero; setundef -zero -init; "
        f"{cut_script}"
        f"opt -fast; rename {module} {side}; "
        f"write_rtlil {work}/{side}.il; write_json {work}/{side}.json"
    )
    if run(["yosys", "-q", "-p", script], f"{work}/{side}.log") != 0:
        raise Failure(f"yosys could not read {module} from {rtl_dir} (see {work}/{side}.log)")
    with open(f"{work}/{side}.json") as handle:
        form = json.load(handle)["modules"][side]
    kit = sorted({cell["type"] for cell in form["cells"].values() if not cell["type"].startswith("$")})
    if kit:
        raise Failure(f"{module} holds kit cells ({', '.join(kit)}), which this proof does not model")
    if cut:
        missing = [name for name in [f"{wire}.i" for wire in cut[0]] + list(cut[1]) if name not in form["ports"]]
        if missing:
            raise Failure(f"the {side} form of {module} has no wire for the cut at " + ", ".join(missing))
    return form


# REGISTERS AND PIPELINE DEPTH

def registers(module):
    names = {}
    for net, entry in module["netnames"].items():
        if not entry.get("hide_name"):
            names.setdefault(tuple(entry["bits"]), net)
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] in LATCH_TYPES:
            raise Failure(f"latch {name}: this proof takes one clock and no latches")
        if cell["type"] in REGISTER_TYPES:
            bits = tuple(cell["connections"]["Q"])
            found[names.get(bits, name)] = len(bits)
    return found


def pipeline_depth(module):
    """Register stages on the longest path from an input to an output, a
    feedback loop counting as one stage."""
    driver = {}
    for name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = name
    cells = module["cells"]

    def sources(bits):
        """Registers and inputs that reach BITS through logic alone."""
        found, seen, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            name = driver.get(bit)
            if name is None:
                found.add("input")
            elif cells[name]["type"] in REGISTER_TYPES:
                found.add(name)
            else:
                for port, direction in cells[name]["port_directions"].items():
                    if direction == "input":
                        stack.extend(cells[name]["connections"][port])
        return found

    nodes = [name for name, cell in cells.items() if cell["type"] in REGISTER_TYPES]
    feeds = defaultdict(set)
    for name in nodes:
        connections = cells[name]["connections"]
        data = [bit for port in ("D", "EN", "SRST", "CE") for bit in connections.get(port, [])]
        for source in sources(data):
            feeds[source].add(name)
    outputs = [bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]]
    for source in sources(outputs):
        feeds[source].add("output")

    # Tarjan's strongly connected components, iteratively
    index, low, on_stack, stack, component = {}, {}, set(), [], {}
    counter = [0]
    graph = ["input"] + nodes + ["output"]
    for root in graph:
        if root in index:
            continue
        work = [(root, iter(sorted(feeds[root])))]
        index[root] = low[root] = counter[0]
        counter[0] += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, successors = work[-1]
            advanced = False
            for successor in successors:
                if successor not in index:
                    index[successor] = low[successor] = counter[0]
                    counter[0] += 1
                    stack.append(successor)
                    on_stack.add(successor)
                    work.append((successor, iter(sorted(feeds[successor]))))
                    advanced = True
                    break
                if successor in on_stack:
                    low[node] = min(low[node], index[successor])
            if advanced:
                continue
            work.pop()
            if work:
                low[work[-1][0]] = min(low[work[-1][0]], low[node])
            if low[node] == index[node]:
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component[member] = node
                    if member == node:
                        break

    # longest path over the components
    edges = defaultdict(set)
    for source, targets in feeds.items():
        for target in targets:
            if component[source] != component[target]:
                edges[component[source]].add(component[target])
    depth = {}

    def longest(node):
        if node in depth:
            return depth[node]
        weight = 0 if node in ("input", "output") else 1
        best = None
        for target in edges[node]:
            value = longest(target)
            if value is not None:
                best = value if best is None else max(best, value)
        if node == component["output"]:
            best = 0
        depth[node] = None if best is None else best + weight
        return depth[node]

    sys.setrecursionlimit(100000)
    longest(component["input"])
    return depth.get(component["input"]) or 0


# PROOFS

def prove_equivalence(work, depth, timeout):
    """Registers unchanged: every register and output of the changed form
    matched by name to the released form and proved equal by induction. A
    proof at two cycles holds at every greater depth, so the full depth runs
    only to confirm a failure."""
    unproven = []
    for cycles in sorted({2, depth}):
        script = (
            f"read_rtlil {work}/released.il; read_rtlil {work}/changed.il; "
            f"equiv_make released changed equiv; hierarchy -top equiv; "
            f"equiv_simple; equiv_induct -seq {cycles}; equiv_status -assert"
        )
        log = f"{work}/equiv_{cycles}.log"
        status = run(["yosys", "-q", "-l", log, "-p", script], f"{log}.out", timeout)
        if status is None:
            return "TIMEOUT", unproven + [f"equiv_induct -seq {cycles} ran past {timeout} s"]
        with open(log) as handle:
            text = handle.read()
        if status == 0 and "Equivalence successfully proven!" in text:
            return "PASS", [f"inductive at {cycles} cycles"]
        names = sorted(set(re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold ", text)))
        if not names:
            return "ERROR", [f"see {log}"]
        unproven = [f"not proved equal at {cycles} cycles: " + ", ".join(names)]
    return "FAIL", unproven


TOP_WRAPPER = """module formal_top (
{ports}
);
  reg first = 1'b1;
  always @(posedge {clock}) first <= 1'b0;
{reset}
  miter m (
{connections}
  );
endmodule
"""

SBY = """[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
smtbmc {solver}

[script]
read_json miter.json
read_verilog -formal top.v
hierarchy -top formal_top
proc
flatten
opt -fast

[files]
{work}/miter.json
{work}/top.v
"""


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def binary(value, width=32):
    return format(value, f"0{width}b")


def plain_registers(work, side):
    """The form with every register a plain $dff, so that its next state is
    its D input."""
    script = f"read_rtlil {work}/{side}.il; dffunmap; opt_clean; write_json {work}/{side}_plain.json"
    if run(["yosys", "-q", "-p", script], f"{work}/{side}_plain.log") != 0:
        raise Failure(f"yosys could not map the registers of {work}/{side}.il")
    with open(f"{work}/{side}_plain.json") as handle:
        module = json.load(handle)["modules"][side]
    place = {}
    for net, entry in sorted(module["netnames"].items()):
        if not entry.get("hide_name") and not net.startswith("$"):
            for index, bit in enumerate(entry["bits"]):
                place.setdefault(bit, (net, index))
    # a register with an asynchronous reset drives its net through the
    # reset multiplexer that async2sync put after it
    for name, cell in module["cells"].items():
        if cell["type"] == "$mux" and "async2sync" in name:
            for port in ("A", "B"):
                for before, after in zip(cell["connections"][port], cell["connections"]["Y"]):
                    if isinstance(before, int) and before not in place and after in place:
                        place[before] = place[after]
    found = {}
    for name, cell in module["cells"].items():
        if cell["type"] in REGISTER_TYPES:
            if cell["type"] != "$dff":
                raise Failure(f"register {name} of type {cell['type']} after dffunmap")
            bits = [place.get(bit) for bit in cell["connections"]["Q"]]
            nets = {entry[0] for entry in bits if entry}
            if None in bits or len(nets) != 1:
                continue
            indices = [entry[1] for entry in bits]
            if indices == list(range(indices[0], indices[0] + len(indices))):
                where = f"{indices[-1]}:{indices[0]}" if len(indices) > 1 else f"{indices[0]}"
            else:
                where = ",".join(str(index) for index in indices)
            found[f"{nets.pop()}[{where}]"] = name
    return module, found


def build_miter(released, changed, released_registers, changed_registers, merged, path):
    """Both forms on the same inputs. Each register in MERGED is taken from
    the released form in both, and its two next states are asserted equal,
    so that logic fed by merged registers is shared and the induction step
    starts from matched states. Every output is asserted equal in every
    cycle. A merge is only a candidate: its assertion is checked with the
    outputs, and one that fails is dropped and the proof run again."""
    top = max([bit for form in (released, changed) for entry in form["netnames"].values()
               for bit in entry["bits"] if isinstance(bit, int)] + [1])
    table = {}
    for name, port in changed["ports"].items():
        if port["direction"] == "input":
            table.update(zip(port["bits"], released["ports"][name]["bits"]))
    dropped = set()
    for name in merged:
        cell = changed["cells"][changed_registers[name]]
        table.update(zip(cell["connections"]["Q"], released["cells"][released_registers[name]]["connections"]["Q"]))
        dropped.add(changed_registers[name])

    def mapped(bits):
        return [table.get(bit, bit + top) if isinstance(bit, int) else bit for bit in bits]

    cells, netnames = {}, {}
    for name, cell in released["cells"].items():
        cells[f"released.{name}"] = cell
    for name, cell in changed["cells"].items():
        if name not in dropped:
            cells[f"changed.{name}"] = dict(cell, connections={port: mapped(bits) for port, bits in
                                                               cell["connections"].items()})
    for net, entry in released["netnames"].items():
        netnames[f"released_{net}"] = entry
    for net, entry in changed["netnames"].items():
        netnames[f"changed_{net}"] = dict(entry, bits=mapped(entry["bits"]))

    checks = []
    next_bit = [2 * top + 2]

    def check(kind, name, left, right):
        same = [next_bit[0]]
        next_bit[0] += 1
        number = len(checks)
        checks.append((kind, name))
        cells[f"check_{kind}_{number}_eq"] = {
            "type": "$eq",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(left)),
                           "B_WIDTH": binary(len(right)), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": left, "B": right, "Y": same},
        }
        cells[f"check_{kind}_{number}"] = {
            "type": "$assert", "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": same, "EN": ["1"]},
        }

    for name, port in released["ports"].items():
        if port["direction"] == "output":
            check("output", name, port["bits"], mapped(changed["ports"][name]["bits"]))
    for name in sorted(merged):
        check("same", name, released["cells"][released_registers[name]]["connections"]["D"],
              mapped(changed["cells"][changed_registers[name]]["connections"]["D"]))

    ports = {name: port for name, port in released["ports"].items() if port["direction"] == "input"}
    with open(path + ".checks", "w") as handle:
        handle.writelines(f"check_{kind}_{number} {name}\n" for number, (kind, name) in enumerate(checks))
    with open(path, "w") as handle:
        json.dump({"modules": {"miter": {"attributes": {}, "ports": ports, "cells": cells,
                                         "netnames": netnames}}}, handle)
    return checks


def failed_checks(log, checks, stage):
    found = set()
    for match in re.finditer(r"^.*?engine_0\.(\w+): .*Assert failed in \S+: \S*check_(output|same)_(\d+)", log, re.M):
        if match.group(1) == stage:
            found.add(checks[int(match.group(3))])
    return found


def prove_miter(work, released_form, depth, timeout, solver, clock, reset):
    """Both forms side by side on the same inputs from the same reset state,
    every output compared in every cycle, proved by k-induction."""
    inputs = [(name, len(port["bits"])) for name, port in released_form["ports"].items()
              if port["direction"] == "input"]
    if clock not in dict(inputs):
        return "ERROR", [f"no clock input {clock}"]
    ports = ",\n".join(f"  input [{width - 1}:0] {escaped(name)}" for name, width in inputs)
    connections = ",\n".join(f"    .{escaped(name)}({escaped(name)})" for name, _ in inputs)
    held = ""
    if reset in dict(inputs):
        level = "!" if reset.endswith("_n") else ""
        held = f"  always @* if (first) assume ({level}{escaped(reset)});"
    with open(f"{work}/top.v", "w") as handle:
        handle.write(TOP_WRAPPER.format(ports=ports, clock=escaped(clock), reset=held,
                                        connections=connections))

    released, released_registers = plain_registers(work, "released")
    changed, changed_registers = plain_registers(work, "changed")
    merged = {name for name in set(released_registers) & set(changed_registers)
              if len(released["cells"][released_registers[name]]["connections"]["Q"])
              == len(changed["cells"][changed_registers[name]]["connections"]["Q"])}
    notes = [f"{len(merged)} registers matched by name"]
    deadline = time.time() + timeout
    first_difference = []
    if os.path.exists(f"{work}/dropped.txt"):
        os.remove(f"{work}/dropped.txt")
    for round_number in range(1, 100):
        checks = build_miter(released, changed, released_registers, changed_registers, merged,
                             f"{work}/miter.json")
        with open(f"{work}/miter.sby", "w") as handle:
            handle.write(SBY.format(depth=depth, timeout=max(1, int(deadline - time.time())),
                                    solver=solver, work=os.path.abspath(work)))
        log_path = f"{work}/sby_{round_number}.log"
        if run(["sby", "-f", "-d", f"{work}/miter", f"{work}/miter.sby"], log_path,
               max(1, deadline - time.time()) + 60) is None:
            return "TIMEOUT", notes + first_difference
        try:
            with open(f"{work}/miter/status") as handle:
                result = handle.read().split()[0]
        except (OSError, IndexError):
            return "ERROR", notes + [f"see {log_path}"]
        with open(log_path) as handle:
            log = handle.read()
        if result in ("PASS", "TIMEOUT", "ERROR"):
            notes.append(f"{round_number} rounds, {len(merged)} matches kept")
            return result, notes + (first_difference if result != "PASS" else [])

        # a failing output with every merge holding so far is a real difference
        stage = "basecase" if result == "FAIL" else "induction"
        failed = failed_checks(log, checks, stage)
        outputs = {name for kind, name in failed if kind == "output"}
        refuted = {name for kind, name in failed if kind == "same"}
        trace = f"{work}/miter/engine_0/trace"
        if result == "FAIL" and outputs:
            notes.append(f"{round_number} rounds, {len(merged)} matches kept")
            if os.path.exists(trace + ".yw"):
                return "FAIL", notes + counterexample(trace, released_form, clock)
            return "FAIL", notes + ["outputs differ: " + ", ".join(sorted(outputs))]
        if not refuted:
            return "UNKNOWN", notes + [f"the induction step did not close at depth {depth} "
                                       f"({', '.join(sorted(outputs)) or 'no check named'})"] + first_difference
        if stage == "basecase" and not first_difference and os.path.exists(trace + ".yw"):
            lines = counterexample(trace, released_form, clock)
            first_difference = [lines[0].replace("outputs differ", "next states of matched registers first differ") + ": "
                                + ", ".join(sorted(refuted))] + lines[1:]
        with open(f"{work}/dropped.txt", "a") as handle:
            handle.writelines(f"round {round_number} {stage}: {name}\n" for name in sorted(refuted))
        merged -= refuted
    return "UNKNOWN", notes + ["matches still failing after 99 rounds"] + first_difference


# COUNTEREXAMPLE

def read_vcd(path):
    """Values of every signal by scope path, as (time, value) changes."""
    names, scope, changes, now = defaultdict(list), [], defaultdict(list), 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names[words[3]].append(".".join(scope + [words[4]]))
            elif words[0].startswith("#"):
                now = int(words[0][1:])
            elif words[0].startswith("b") and len(words) == 2:
                for name in names[words[1]]:
                    changes[name].append((now, words[0][1:]))
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names[words[0][1:]]:
                    changes[name].append((now, words[0][0]))
    return changes


def value_at(changes, time_point):
    value = None
    for moment, bits in changes:
        if moment > time_point:
            break
        value = bits
    return value


def signed(bits):
    number = int(bits.replace("x", "0").replace("z", "0"), 2)
    return number - (1 << len(bits)) if bits[0] == "1" else number


def show(bits):
    if len(bits) == 1:
        return bits
    text = f"0x{int(bits.replace('x', '0'), 2):0{(len(bits) + 3) // 4}x} ({signed(bits)})"
    if len(bits) == 32:
        text += f", low half {signed(bits[16:])}, high half {signed(bits[:16])}"
    return text


def counterexample(trace, released, clock):
    """Inputs of each step and the outputs that differ at the failing step,
    the last of the trace."""
    with open(trace + ".yw") as handle:
        witness = json.load(handle)
    step = len(witness["steps"]) - 1
    lines = [f"counterexample from reset, outputs differ at step {step}"]
    for number, entry in enumerate(witness["steps"]):
        bits, offset, values = entry["bits"], 0, []
        for signal in witness["signals"]:
            width = signal["width"]
            value = bits[len(bits) - offset - width:len(bits) - offset]
            offset += width
            name = signal["path"][-1].lstrip("\\")
            if len(signal["path"]) == 1 and name != clock and value.strip("0"):
                values.append(f"{name} = {show(value)}")
        lines.append(f"step {number}: " + ("; ".join(values) if values else "every input 0"))
    changes = read_vcd(trace + ".vcd")
    time_point = max(moment for series in changes.values() for moment, _ in series if moment <= 10 * step + 1) \
        if changes else 0
    outputs = [name for name, port in released["ports"].items() if port["direction"] == "output"]
    for name in outputs:
        values = {}
        for side in SIDES:
            series = [entries for key, entries in changes.items() if key.endswith(f"{side}_{name}")]
            values[side] = value_at(series[0], time_point) if series else None
        if values["released"] is not None and values["released"] != values["changed"]:
            lines.append(f"output {name}: released {show(values['released'])}, changed {show(values['changed'] or '')}")
    return lines


# MAIN

def edit_copy(source, target, edits):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    for name, old, new in edits:
        path = os.path.join(target, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise Failure(f"'{old}' occurs {text.count(old)} times in {name}, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))


def prove_module(args, module, changed_dir):
    work = os.path.join(args.work, module)
    os.makedirs(work, exist_ok=True)
    start = time.time()
    cut = (args.cut_input, args.cut_output) if args.cut_input or args.cut_output else None
    forms = {side: read_form(folder, module, side, cut, work)
             for side, folder in (("released", args.released), ("changed", changed_dir))}
    if forms["released"] is None or forms["changed"] is None:
        side = "released" if forms["released"] is None else "changed"
        return "miter", 0, "FAIL", [f"{module} is missing from the {side} form"], time.time() - start

    ports = {side: {name: (port["direction"], len(port["bits"])) for name, port in form["ports"].items()}
             for side, form in forms.items()}
    if ports["released"] != ports["changed"]:
        differ = sorted(set(ports["released"].items()) ^ set(ports["changed"].items()))
        return "miter", 0, "FAIL", ["ports differ: " + ", ".join(name for name, _ in differ)], time.time() - start

    depth = max(pipeline_depth(form) for form in forms.values())
    same_registers = registers(forms["released"]) == registers(forms["changed"])
    method = args.method if args.method != "auto" else ("equivalence" if same_registers else "miter")
    proof_depth = max(depth + 1, args.depth)
    if method == "equivalence":
        result, notes = prove_equivalence(work, proof_depth, args.timeout)
    else:
        result, notes = prove_miter(work, forms["released"], proof_depth, args.timeout, args.solver,
                                    args.clock, args.reset)
    label = method + (" of the part " + ",".join(args.cut_input) + " to " + ",".join(args.cut_output) if cut else "")
    notes.insert(0, f"pipeline depth {depth}, registers {'unchanged' if same_registers else 'moved'}")
    return label, proof_depth, result, notes, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="2.1 RTL folder")
    parser.add_argument("--changed", required=True, help="3.0 RTL folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("FILE", "OLD", "NEW"),
                        help="prove a copy of the changed folder with OLD replaced by NEW in FILE")
    parser.add_argument("--module", action="append", default=[], help="prove these modules only")
    parser.add_argument("--cut-input", action="append", default=[], help="wire made an input of the part proved")
    parser.add_argument("--cut-output", action="append", default=[], help="wire made an output of the part proved")
    parser.add_argument("--method", choices=("auto", "equivalence", "miter"), default="auto")
    parser.add_argument("--depth", type=int, default=0, help="least proof depth in cycles")
    parser.add_argument("--solver", default="yices")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if every proof fails with a counterexample")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    changed_dir = args.changed
    rows = []
    try:
        if args.edit:
            changed_dir = os.path.join(args.work, "rtl")
            edit_copy(args.changed, changed_dir, args.edit)
        files, differing, modules = changed_modules(args.released, changed_dir)
        print(f"compared {len(files)} files of {args.released} and {changed_dir}: " + " ".join(files))
        if args.module:
            missing = sorted(set(args.module) - set(modules))
            if missing:
                raise Failure("not changed, so not proved: " + ", ".join(missing))
            modules = {name: modules[name] for name in args.module}
        if not modules:
            with open(args.table, "w") as handle:
                handle.write(f"no module of 3.0 differs from 2.1 ({changed_dir} against {args.released})\n")
                handle.write("files compared: " + " ".join(files) + "\n")
            print(f"no module of 3.0 differs from 2.1 ({len(differing)} files differ, "
                  f"{time.time() - start:.1f} s)")
            sys.exit(0)
        for module, name in sorted(modules.items()):
            print(f"{module} ({name}) differs")
            try:
                rows.append((module,) + prove_module(args, module, changed_dir))
            except Failure as error:
                rows.append((module, "none", 0, "ERROR", [str(error)], 0.0))
    except Failure as error:
        print(f"module proofs: error: {error}")
        sys.exit(1)

    lines = [f"{'module':<16} {'method':<52} {'depth':>5}  {'result':<8} {'time':>7}"]
    for module, method, depth, result, notes, seconds in rows:
        lines.append(f"{module:<16} {method:<52} {depth:>5}  {result:<8} {seconds:>6.1f}s")
        lines.extend(f"    {note}" for note in notes)
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.expect_fail:
        ok = all(result == "FAIL" and any(note.startswith("counterexample") or note.startswith("not proved")
                                          for note in notes)
                 for _, _, _, result, notes, _ in rows)
    else:
        ok = all(result == "PASS" for _, _, _, result, _, _ in rows)
    print(f"module proofs: {'as expected' if ok else 'NOT as expected'}, {time.time() - start:.1f} s")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
