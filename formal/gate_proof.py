#!/usr/bin/env python3
import argparse
import copy
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import deque

TOP = "hap"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_1"
FREE_GATE = "formal_free_gate"
MACRO_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
WRAPPERS = {"hap_clock_gate", "hap_spare_or"}
HERE = os.path.dirname(os.path.abspath(__file__))
SHELLS = os.path.join(HERE, "kit_shells.sv")
MODELS = os.path.join(HERE, "gate_models.v")

REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
    "$dffsre", "$sdff", "$sdffe", "$sdffce",
}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
SOURCE_TYPES = {"$anyseq", "$anyconst", "$allseq", "$allconst", "$ff", "$scopeinfo"}
ASYNC_PINS = {"ARST": "ARST_POLARITY", "ALOAD": "ALOAD_POLARITY",
              "SET": "SET_POLARITY", "CLR": "CLR_POLARITY"}


def fail(message):
    sys.exit(f"gate_proof: error: {message}")


def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    return result.returncode


# READING THE RTL

def file_list(rtl_dir):
    files = []
    with open(os.path.join(rtl_dir, "files_sky130.f")) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                files.append(os.path.join(rtl_dir, os.path.relpath(line, "rtl")))
    return files


def module_names(files):
    names = set()
    for path in files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def flatten_design(rtl_dir, keep, json_path, log_path):
    """Read the sources with every unit outside KEEP as a box, take the boxes out
    and leave their outputs as free inputs of the top level."""
    files = file_list(rtl_dir)
    boxes = sorted(module_names(files) - set(keep) - WRAPPERS - {TOP})
    box_options = " ".join(f"--blackboxed-module {name}" for name in boxes)
    box_cells = " ".join(f"{TOP}/t:{name}" for name in boxes)
    script = (
        f"read_slang --ignore-assertions --empty-blackboxes {box_options} "
        f"{SHELLS} {' '.join(files)} --top {TOP}; "
        f"hierarchy -top {TOP}; "
        f"tee -q -o {json_path}.boxes select -list {box_cells}; "
        f"delete {box_cells}; "
        f"setundef -undriven -expose {TOP}; "
        f"memory_map; "
        f"write_json {json_path}"
    )
    if run(["yosys", "-q", "-p", script], log_path) != 0:
        fail(f"yosys could not read {rtl_dir} (see {log_path})")

    # A box inside a kept unit would hide its registers.
    with open(f"{json_path}.boxes") as handle:
        nested = [line.strip() for line in handle if "." in line.split("/", 1)[-1]]
    if nested:
        fail("units inside kept units are boxes, keep them too: " + ", ".join(nested))
    with open(json_path) as handle:
        return json.load(handle)


# NETLIST

class Netlist:
    def __init__(self, design):
        self.module = design["modules"][TOP]
        self.cells = self.module["cells"]
        self.next_bit = 2 + max(
            [bit for net in self.module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
            + [bit for cell in self.cells.values() for bits in cell["connections"].values()
               for bit in bits if isinstance(bit, int)])
        self.driver = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("input", name)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = ("cell", name)

    def name_of(self, bit):
        names = sorted(name for name, net in self.module["netnames"].items()
                       if net["bits"] == [bit] and not net.get("hide_name"))
        return names[0] if names else str(bit)

    def net(self, name):
        if name not in self.module["netnames"]:
            fail(f"no net {name} in the flattened top level")
        return self.module["netnames"][name]["bits"]

    def clock_path(self, bit, gate):
        """Walk back from a clock pin to a top-level input. Returns the gates
        passed on the way, innermost first, and whether GATE was one of them."""
        gates = []
        seen = set()
        queue = deque([bit])
        behind = False
        while queue:
            bit = queue.popleft()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            kind, name = self.driver.get(bit, ("none", None))
            if kind != "cell":
                continue
            cell = self.cells[name]
            if cell["type"] == GATE_CELL:
                gates.append(name)
                behind = behind or name == gate
                queue.extend(cell["connections"]["CLK"])
            elif cell["type"] in REGISTER_TYPES | LATCH_TYPES | SOURCE_TYPES:
                continue
            elif cell["type"].startswith("$"):
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        queue.extend(cell["connections"][port])
        return gates, behind

    # new logic for the properties
    def wire(self, name, width=1, init=None):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        net = {"hide_name": 0, "bits": bits, "attributes": {}}
        if init is not None:
            net["attributes"]["init"] = format(init, f"0{width}b")
        self.module["netnames"][name] = net
        return bits

    def cell(self, name, kind, connections, parameters, directions):
        self.cells[name] = {
            "hide_name": 0, "type": kind, "attributes": {"src": name},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": directions, "connections": connections,
        }

    def unary(self, kind, a, name):
        y = self.wire(name)
        self.cell(f"{name}_cell", kind, {"A": a, "Y": y},
                  {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": 1},
                  {"A": "input", "Y": "output"})
        return y

    def binary(self, kind, a, b, name):
        y = self.wire(name)
        self.cell(f"{name}_cell", kind, {"A": a, "B": b, "Y": y},
                  {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1},
                  {"A": "input", "B": "input", "Y": "output"})
        return y

    def flop(self, d, q, name):
        self.cell(f"{name}_cell", "$ff", {"D": d, "Q": q}, {"WIDTH": len(d)},
                  {"D": "input", "Q": "output"})

    def step(self, d, name, init=None):
        q = self.wire(name, len(d), init)
        self.flop(d, q, name)
        return q

    def formal(self, kind, a, enable, name):
        self.cell(name, kind, {"A": a, "EN": enable}, {}, {"A": "input", "EN": "input"})


def register_name(cell_name):
    name = cell_name
    if name.startswith("$driver$"):
        name = name[len("$driver$"):]
    match = re.match(r"\$memory\\?(.*)\$\d+$", name)
    return match.group(1) if match else name.lstrip("\\")


def top_only(design):
    return {"creator": design.get("creator", ""), "modules": {TOP: design["modules"][TOP]}}


# PROPERTIES

def add_properties(netlist, gate, implications, outside, report):
    """Assert, for every register behind GATE, that it keeps its value across
    each clk_core edge before which the gate's enable was low."""
    if gate not in netlist.cells or netlist.cells[gate]["type"] != GATE_CELL:
        fail(f"{gate} is not a {GATE_CELL} in the flattened top level")
    pins = netlist.cells[gate]["connections"]

    root = pins["CLK"][0]
    while netlist.driver.get(root, ("none",))[0] == "cell" and \
            netlist.cells[netlist.driver[root][1]]["type"] in ("$buf", "$pos"):
        root = netlist.cells[netlist.driver[root][1]]["connections"]["A"][0]
    if netlist.driver.get(root, ("none",))[0] != "input":
        fail(f"the clock of {gate} is not a top-level input")
    clock_name = netlist.driver[root][1]

    registers = []
    latches = []
    others = []
    clock_pins = []
    controls = {}
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if kind in REGISTER_TYPES | LATCH_TYPES:
            clock_port = "CLK" if "CLK" in cell["connections"] else "EN"
            gates, behind = netlist.clock_path(cell["connections"][clock_port][0], gate)
            entry = (name, kind, len(cell["connections"]["Q"]), gates)
            if not behind:
                others.append(entry)
            elif kind in LATCH_TYPES:
                latches.append(entry)
            else:
                registers.append(entry)
                for pin, polarity in ASYNC_PINS.items():
                    if pin in cell["connections"]:
                        active = int(cell["parameters"][polarity], 2) & 1
                        for bit in cell["connections"][pin]:
                            controls[bit] = active
        elif kind == MACRO_CELL:
            for port, direction in sorted(cell["port_directions"].items()):
                if direction != "input":
                    continue
                for index, bit in enumerate(cell["connections"][port]):
                    gates, behind = netlist.clock_path(bit, gate)
                    if behind:
                        clock_pins.append((f"{name}.{port}[{index}]", bit, gates))
        elif kind.startswith("$mem"):
            fail(f"memory {name} was not mapped to registers")
    if latches:
        fail("latches behind the gate: " + ", ".join(entry[0] for entry in latches))
    if not registers:
        fail(f"no register found behind {gate}")
    unexpected = [register_name(entry[0]) for entry in others
                  if not any(register_name(entry[0]).startswith(prefix) for prefix in outside)]
    if unexpected:
        fail(f"registers of the kept units not behind {gate}: " + ", ".join(unexpected))

    # clock, start in reset, test enables low
    phase = netlist.wire("formal_phase", 1, 0)
    netlist.flop(netlist.unary("$not", phase, "formal_next_phase"), phase, "formal_phase")
    clock_is_phase = netlist.binary("$eq", [root], phase, "formal_clock_is_phase")
    netlist.formal("$assume", clock_is_phase, ["1"], "formal_assume_clock")

    first = netlist.step(["0"], "formal_first", 1)
    quiet_terms = []
    for index, (bit, active) in enumerate(sorted(controls.items())):
        quiet = netlist.unary("$logic_not" if active else "$reduce_bool", [bit], f"formal_reset_off_{index}")
        asserted = netlist.unary("$logic_not", quiet, f"formal_reset_on_{index}")
        netlist.formal("$assume", asserted, first, f"formal_assume_reset_{index}")
        quiet_terms.append(quiet[0])

    test_enables = sorted({bit for cell in netlist.cells.values() if cell["type"] == GATE_CELL
                           for bit in cell["connections"]["SCE"] if isinstance(bit, int)})
    for index, bit in enumerate(test_enables):
        low = netlist.unary("$logic_not", [bit], f"formal_test_enable_low_{index}")
        netlist.formal("$assume", low, ["1"], f"formal_assume_test_enable_{index}")

    for index, (cause, effect) in enumerate(implications):
        holds = netlist.binary("$logic_or", netlist.unary("$logic_not", netlist.net(cause), f"formal_not_{cause}"),
                               netlist.net(effect), f"formal_implies_{index}")
        netlist.formal("$assume", holds, ["1"], f"formal_assume_{cause}_implies_{effect}")

    # the edge, the enable and the reset before it
    enable = pins["GATE"]
    past_enable = netlist.step(enable, "formal_past_enable")
    quiet = netlist.unary("$reduce_and", quiet_terms, "formal_reset_off") if quiet_terms else ["1"]
    past_quiet = netlist.step(quiet, "formal_past_reset_off")
    closed = netlist.unary("$logic_not", past_enable, "formal_closed")
    check = netlist.binary("$logic_and", phase, closed, "formal_check_edge")
    check = netlist.binary("$logic_and", check, quiet, "formal_check_reset")
    check = netlist.binary("$logic_and", check, past_quiet, "formal_check")

    # one assertion a register, one a macro clock pin
    for index, (name, kind, width, gates) in enumerate(registers):
        q = netlist.cells[name]["connections"]["Q"]
        past = netlist.step(q, f"formal_past_{index}")
        same = netlist.binary("$eq", q, past, f"formal_same_{index}")
        netlist.formal("$assert", same, check, f"hold.{register_name(name)}")
    for index, (name, bit, gates) in enumerate(clock_pins):
        past = netlist.step([bit], f"formal_past_clock_{index}")
        low_before = netlist.unary("$logic_not", past, f"formal_clock_was_low_{index}")
        rise = netlist.binary("$logic_and", [bit], low_before, f"formal_clock_rise_{index}")
        no_rise = netlist.unary("$logic_not", rise, f"formal_no_rise_{index}")
        netlist.formal("$assert", no_rise, check, f"no_clock.{name}")

    netlist.cells[gate]["type"] = FREE_GATE

    bits = sum(entry[2] for entry in registers)
    with open(report, "w") as handle:
        handle.write(f"gate {gate}, clock {clock_name}, enable {netlist.name_of(enable[0])}\n")
        handle.write(f"registers behind the gate: {len(registers)} ({bits} bits)\n")
        for name, kind, width, gates in registers:
            through = [item for item in gates if item != gate]
            suffix = f" behind {', '.join(through)}" if through else ""
            handle.write(f"  {register_name(name)} {kind} {width}{suffix}\n")
        handle.write(f"macro clock pins behind the gate: {len(clock_pins)}\n")
        for name, bit, gates in clock_pins:
            handle.write(f"  {name}\n")
        handle.write(f"assumed: every reset of these registers asserted in the first half cycle "
                     f"({', '.join(netlist.name_of(bit) for bit in controls)}), every gate's test enable low")
        for cause, effect in implications:
            handle.write(f", {cause} implies {effect}")
        handle.write("\n")
        handle.write(f"registers not behind the gate: {len(others)}\n")
        for name, kind, width, gates in others:
            handle.write(f"  {register_name(name)} {kind} {width}\n")
    return len(registers), bits, len(clock_pins), len(others)


# LINK TO 1.2

def prove_link(work, released, changed, models, log_path, timeout):
    """Prove the 2.1 logic, with the gate under proof passing the clock, equal
    to the 1.2 logic: both have the same registers, each register is an
    output of its own, so every register takes the same next value, and
    every other net of the same name carries the same value."""
    registers = {side: {register_name(name) for name, cell in design["modules"][TOP]["cells"].items()
                        if cell["type"] in REGISTER_TYPES | LATCH_TYPES}
                 for side, design in (("released", released), ("changed", changed))}
    if registers["released"] != registers["changed"]:
        only = sorted(registers["released"] ^ registers["changed"])
        return "FAIL, registers in one release only: " + ", ".join(only)

    ports = {side: set(design["modules"][TOP]["ports"]) for side, design in
             (("released", released), ("changed", changed))}
    unmatched = [f"released/w:{name}" for name in sorted(ports["released"] - ports["changed"])]
    unmatched += [f"changed/w:{name}" for name in sorted(ports["changed"] - ports["released"])]
    for side, design in (("released", released), ("changed", changed)):
        module = design["modules"][TOP]
        for name, cell in module["cells"].items():
            if cell["type"] in REGISTER_TYPES:
                bits = cell["connections"]["Q"]
                port = f"register.{register_name(name)}"
                module["ports"][port] = {"direction": "output", "bits": bits}
                module["netnames"][port] = {"hide_name": 0, "bits": bits, "attributes": {}}
        with open(f"{work}/{side}.json", "w") as handle:
            json.dump(top_only(design), handle)
    script = (
        f"read_json {work}/released.json; rename {TOP} released; "
        f"read_json {work}/changed.json; rename {TOP} changed; "
        f"read_verilog {models}; "
        f"proc; flatten released changed; "
        f"async2sync released changed; "
        f"delete released/t:{MACRO_CELL} changed/t:{MACRO_CELL}; "
        f"setundef -undriven -expose released changed; "
        + (f"delete -port {' '.join(unmatched)}; " if unmatched else "") +
        f"opt_clean released changed; "
        f"equiv_make released changed equiv; "
        f"hierarchy -top equiv; "
        f"equiv_simple -seq 2; "
        f"equiv_induct -seq 2; "
        f"equiv_status -assert"
    )
    status = run(["yosys", "-q", "-l", log_path, "-p", script], log_path + ".out", timeout)
    if status is None:
        return "TIMEOUT"
    with open(log_path) as handle:
        text = handle.read()
    if status == 0 and "Equivalence successfully proven!" in text:
        return "PASS, {} nets equal".format(re.findall(r"Found (\d+) \$equiv cells", text)[-1])
    unproven = re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold ", text)
    if unproven:
        names = sorted(set(unproven))
        return f"FAIL, {len(names)} nets differ: " + ", ".join(names[:8]) + (" ..." if len(names) > 8 else "")
    return "ERROR"


# PROOF

SBY = """[options]
mode prove
{depth}multiclock on
timeout {timeout}

[engines]
{engine}

[script]
read_json props.json
read_verilog gate_models.v
hierarchy -top {top}
proc
flatten
cutpoint -blackbox
opt_clean

[files]
{props}
{models}
"""


def prove(work, task, engine, depth, timeout):
    """Run one sby task on props.json. Returns its status and the assertions
    that failed on a trace from the initial state."""
    sby_path = os.path.join(work, f"{task}.sby")
    with open(sby_path, "w") as handle:
        handle.write(SBY.format(depth=f"depth {depth}\n" if depth else "", timeout=timeout,
                                engine=engine, top=TOP, models=MODELS,
                                props=os.path.abspath(os.path.join(work, "props.json"))))
    log_path = os.path.join(work, f"{task}.log")
    if run(["sby", "-f", "-d", os.path.join(work, task), sby_path], log_path, timeout + 60) is None:
        return "TIMEOUT", []
    try:
        with open(os.path.join(work, task, "status")) as handle:
            result = handle.read().split()[0]
    except (OSError, IndexError):
        result = "ERROR"
    with open(log_path) as handle:
        failed = sorted({match.group(2) for match in
                         re.finditer(r"^.*?(\S+): .*Assert failed in \S+: (\S+)", handle.read(), re.M)
                         if not match.group(1).endswith("induction")})
    return result, failed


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
            fail(f"'{old}' occurs {text.count(old)} times in {name}, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--gate", required=True, help="gate cell in the flattened top level")
    parser.add_argument("--keep", action="append", default=[], help="module kept, the others are boxes")
    parser.add_argument("--assume", nargs=2, action="append", default=[], metavar=("CAUSE", "EFFECT"),
                        help="assume CAUSE implies EFFECT in every cycle")
    parser.add_argument("--outside", action="append", default=[],
                        help="registers starting with this name may be kept units' registers outside the gate")
    parser.add_argument("--rtl", required=True, help="2.1 RTL folder")
    parser.add_argument("--released", help="1.2 RTL folder, for the link proof")
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("FILE", "OLD", "NEW"),
                        help="prove a copy of the 2.1 RTL with OLD replaced by NEW in FILE")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if k-induction fails to prove and a counterexample is found")
    parser.add_argument("--expect-link-fail", action="store_true",
                        help="pass only if the link proof to 1.2 fails")
    parser.add_argument("--work", required=True)
    parser.add_argument("--depth", type=int, default=4, help="k-induction depth in half cycles")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each proof")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    rtl = args.rtl
    if args.edit:
        rtl = os.path.join(args.work, "rtl")
        edit_copy(args.rtl, rtl, args.edit)

    design = flatten_design(rtl, args.keep, f"{args.work}/flat.json", f"{args.work}/flat.log")
    plain = copy.deepcopy(design)
    counts = add_properties(Netlist(design), args.gate, args.assume, args.outside,
                            f"{args.work}/registers.txt")
    with open(f"{args.work}/props.json", "w") as handle:
        json.dump(top_only(design), handle)
    print(f"{args.name}: {counts[0]} registers ({counts[1]} bits) and {counts[2]} macro clock pins "
          f"behind {args.gate}, {counts[3]} registers outside (list in {args.work}/registers.txt)")

    ok = True
    if args.released:
        released = flatten_design(args.released, args.keep, f"{args.work}/released_flat.json",
                                  f"{args.work}/released_flat.log")
        plain["modules"][TOP]["cells"][args.gate]["type"] = FREE_GATE
        link = prove_link(args.work, released, plain, MODELS, f"{args.work}/link.log", args.timeout)
        print(f"{args.name}: link to 1.2 {link} ({args.work}/link.log)")
        ok = link.startswith("PASS")
        if args.expect_link_fail:
            ok = link.startswith("FAIL")
            print(f"{args.name}: {'as expected' if ok else 'NOT as expected'}, {time.time() - start:.1f} s")
            sys.exit(0 if ok else 1)

    induction, failed = prove(args.work, "induction", "smtbmc yices", args.depth, args.timeout)
    print(f"{args.name}: k-induction {induction} ({args.work}/induction.log)")
    for name in failed:
        print(f"{args.name}: counterexample: {name}")
    if args.expect_fail:
        search, failed = prove(args.work, "search", "abc pdr", 0, args.timeout)
        print(f"{args.name}: counterexample search {search} ({args.work}/search.log)")
        for name in failed:
            print(f"{args.name}: counterexample: {name}")
        ok = induction != "PASS" and search == "FAIL" and bool(failed)
    else:
        ok = ok and induction == "PASS"

    print(f"{args.name}: {'as expected' if ok else 'NOT as expected'}, {time.time() - start:.1f} s")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
