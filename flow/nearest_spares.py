#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CLOCK_PORTS = ("clk_core", "ring_clk")
SPARE = re.compile(r"^spare_c(\d\d)_")
TIE = re.compile(r"^spare_c\d\d_tie")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
IGNORED = re.compile(r"^(DECAP|FILLER)_")
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "clk0", "clk1")
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
CLUSTER_REGISTERS = 16
SWAPPED = ("E", "W", "FE", "FW")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")


class Failure(Exception):
    pass


# LEF

def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: bad SIZE line")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1].replace("\\", "")
                macro["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    if macro["size"] is None:
                        raise Failure(f"{path}:{number}: macro {name} has no SIZE")
                    macro = None
    return macros


# DEF

def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def read_def(path, macros):
    design = {
        "units": None,
        "die": None,
        "instances": {},
        "pins": {},
        "nets": {},
        "routes": {},
    }
    instances = design["instances"]
    pins = design["pins"]
    nets = design["nets"]
    routes = design["routes"]
    declared = {}
    parsed = Counter()
    section = None
    statement = []
    net = None
    routing = False
    route = None
    ended = False

    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}")

    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # NETS
            if section == "NETS":
                if text == "END NETS":
                    section = None
                    continue
                if text.startswith("- "):
                    if net is not None:
                        raise Failure(f"{path}:{number}: net {net} is not closed by ';'")
                    words = text.split(None, 2)
                    if len(words) < 2:
                        raise Failure(f"{path}:{number}: net without a name")
                    net = unescape(words[1])
                    if net in nets:
                        raise Failure(f"{path}:{number}: net {net} appears twice")
                    nets[net] = []
                    routing = False
                    route = None
                    parsed["NETS"] += 1
                    text = words[2] if len(words) > 2 else ""
                elif net is None:
                    raise Failure(f"{path}:{number}: unexpected line in NETS")
                closed = text.endswith(";")
                if not routing:
                    text, routing = net_connections(text, nets[net], path, number)
                    if (routing or closed) and is_leaf_candidate(nets[net], instances, macros):
                        route = routes.setdefault(net, [])
                if routing and route is not None:
                    route_segments(text, route)
                if closed:
                    net = None
                continue

            # COMPONENTS
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    if statement:
                        raise Failure(f"{path}:{number}: component not closed by ';'")
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    component(" ".join(statement), instances, path, number)
                    parsed["COMPONENTS"] += 1
                    statement = []
                continue

            # PINS
            if section == "PINS":
                if text == "END PINS":
                    section = None
                elif text.startswith("- "):
                    words = text.split()
                    if len(words) < 5 or words[2] != "+" or words[3] != "NET":
                        raise Failure(f"{path}:{number}: cannot parse pin")
                    pins[unescape(words[1])] = {"net": unescape(words[4]), "direction": None}
                    if "DIRECTION" in words:
                        pins[unescape(words[1])]["direction"] = words[words.index("DIRECTION") + 1]
                    parsed["PINS"] += 1
                continue

            if section is not None:
                if text == "END " + section:
                    section = None
                continue

            words = text.split()
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                try:
                    declared[section] = int(words[1])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: bad {section} count")
            elif words[0] == "UNITS":
                try:
                    design["units"] = int(words[3])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: bad UNITS line")
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(text) if "*" not in (x, y)]
                if len(points) < 2:
                    raise Failure(f"{path}:{number}: bad DIEAREA line")
                x_values = [x for x, y in points]
                y_values = [y for x, y in points]
                design["die"] = (min(x_values), min(y_values), max(x_values), max(y_values))
            elif words[0] == "PROPERTYDEFINITIONS":
                section = words[0]
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
            elif words[0] != "END" and len(words) >= 2 and words[-1] == ";" and words[1].isdigit():
                section = words[0]

    # COMPLETENESS
    if not ended:
        raise Failure(f"{path}: no END DESIGN, the file is truncated or not a DEF")
    if section is not None:
        raise Failure(f"{path}: section {section} has no END")
    for required in ("units", "die"):
        if design[required] is None:
            raise Failure(f"{path}: no {required.upper()} statement")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in declared:
            raise Failure(f"{path}: no {name} section")
        if declared[name] != parsed[name]:
            raise Failure(f"{path}: {name} declares {declared[name]} but holds {parsed[name]}")

    # MASTERS
    for name, instance in instances.items():
        if instance["master"] not in macros:
            raise Failure(f"master {instance['master']} of {name} is in none of the LEFs")
    for name, members in nets.items():
        for instance, pin in members:
            if instance in instances:
                instances[instance]["pins"][pin] = name
            elif instance not in ("PIN", "*") and not IGNORED.match(instance):
                raise Failure(f"net {name} connects {instance}, which is not a component")

    return design


def component(text, instances, path, number):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise Failure(f"{path}:{number}: cannot parse component")
    name = unescape(words[1])
    if IGNORED.match(name):
        return
    location = None
    orient = "N"
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            position = words.index(status)
            try:
                location = (int(words[position + 2]), int(words[position + 3]))
                orient = words[position + 5]
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot parse location of {name}")
            break
    instances[name] = {"master": words[2], "location": location, "orient": orient, "pins": {}}


def net_connections(text, members, path, number):
    if "+" not in text:
        if text.endswith(";"):
            text = text[:-1]
        add_members(text, members, path, number)
        return "", False
    words = text.split()
    depth = 0
    for position, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == "+" and depth == 0:
            add_members(" ".join(words[:position]), members, path, number)
            return " ".join(words[position:]), True
    add_members(text.rstrip(";"), members, path, number)
    return "", False


def add_members(text, members, path, number):
    words = text.split()
    position = 0
    while position < len(words):
        if words[position] != "(" or position + 3 >= len(words):
            raise Failure(f"{path}:{number}: cannot parse net connection")
        closing = words.index(")", position)
        members.append((unescape(words[position + 1]), unescape(words[position + 2])))
        position = closing + 1


def route_segments(text, segments):
    # Each wire is a run of points, and a lone point is a via.
    for element in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bVIRTUAL\b", text):
        element = RECT.sub("", element)
        previous = None
        for x, y in POINT.findall(element):
            if previous is None:
                point = (int(x) if x != "*" else 0, int(y) if y != "*" else 0)
                segments.append((point[0], point[1], point[0], point[1]))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                segments.append((previous[0], previous[1], point[0], point[1]))
            previous = point


def is_leaf_candidate(members, instances, macros):
    for instance, pin in members:
        if pin in REGISTER_CLOCK_PINS and instance in instances:
            master = macros.get(instances[instance]["master"])
            if master and master["pins"].get(pin) == "INPUT":
                return True
    return False


# NETLIST

class Layout:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.units = design["units"]
        self.instances = design["instances"]
        self.nets = design["nets"]
        self.traced = {}

    def pin_direction(self, instance, pin):
        return self.macros[self.instances[instance]["master"]]["pins"].get(pin)

    def centre(self, name):
        instance = self.instances[name]
        if instance["location"] is None:
            raise Failure(f"instance {name} is not placed")
        width, height = self.macros[instance["master"]]["size"]
        if instance["orient"] in SWAPPED:
            width, height = height, width
        x, y = instance["location"]
        return (x / self.units + width / 2, y / self.units + height / 2)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") in ("INPUT", None):
                    return ("PIN", pin)
            elif instance in self.instances and self.pin_direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def is_register(self, name):
        pins = self.macros[self.instances[name]["master"]]["pins"]
        return any(pins.get(pin) == "INPUT" for pin in REGISTER_CLOCK_PINS)

    def is_flop(self, name):
        pins = self.macros[self.instances[name]["master"]]["pins"]
        return "GCLK" not in pins and any(pins.get(pin) == "INPUT" for pin in ("CLK", "CLK_N"))

    def clock_pins(self, name):
        pins = self.macros[self.instances[name]["master"]]["pins"]
        return [pin for pin in REGISTER_CLOCK_PINS if pins.get(pin) == "INPUT"]

    def trace(self, net):
        # clock port and branch
        if net in self.traced:
            return self.traced[net]
        branch = []
        seen = set()
        current = net
        root = None
        while current is not None and current not in seen:
            seen.add(current)
            driver = self.driver(current)
            if driver is None:
                break
            instance, pin = driver
            if instance == "PIN":
                if pin in CLOCK_PORTS:
                    root = pin
                break
            branch.append(instance)
            master = self.instances[instance]["master"]
            if CLOCK_GATE.search(master):
                current = self.instances[instance]["pins"].get("CLK")
            elif BUFFER.search(master) or INVERTER.search(master):
                inputs = [name for name, direction in self.macros[master]["pins"].items()
                          if direction == "INPUT"]
                current = self.instances[instance]["pins"].get(inputs[0]) if len(inputs) == 1 else None
            else:
                break
        result = (root, list(reversed(branch)))
        self.traced[net] = result
        return result

    def register_clock(self, name):
        clocks = []
        for pin in self.clock_pins(name):
            net = self.instances[name]["pins"].get(pin)
            root = self.trace(net)[0] if net else None
            clocks.append((pin, net, root))
        return clocks


# SPARES

def spare_status(layout, name):
    master = layout.macros[layout.instances[name]["master"]]
    connected = layout.instances[name]["pins"]
    for pin, direction in master["pins"].items():
        net = connected.get(pin)
        if direction == "OUTPUT" and net is not None and len(layout.nets[net]) > 1:
            return f"output {pin} drives {net}"
    for pin, direction in master["pins"].items():
        if direction != "INPUT":
            continue
        net = connected.get(pin)
        if net is None:
            return f"input {pin} is open"
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN" or layout.instances[driver[0]]["master"] != TIE_MASTER:
            return f"input {pin} is on {net}, not a tie net"
    return None


def collect_spares(layout):
    spares = {}
    clusters = {}
    used = []
    for name, instance in layout.instances.items():
        match = SPARE.match(name)
        if not match:
            continue
        cluster = clusters.setdefault(match.group(1), {"members": [], "spares": 0, "free": 0})
        cluster["members"].append(name)
        if TIE.match(name) or instance["master"] == TIE_MASTER:
            continue
        cluster["spares"] += 1
        reason = spare_status(layout, name)
        if reason:
            used.append((name, reason))
            spares.setdefault(instance["master"], [])
            continue
        cluster["free"] += 1
        spares.setdefault(instance["master"], []).append((name, layout.centre(name)))
    if not spares:
        raise Failure("no spare cells (spare_cNN_*) in the DEF")
    for master, free in sorted(spares.items()):
        if not free:
            raise Failure(f"spare type {master} has no unused instance")
    return spares, clusters, used


# CLOCK LEAVES

class Leaves:
    def __init__(self, layout):
        self.layout = layout
        self.leaves = []
        self.cache = {}
        scale = 1 / layout.units
        for net, segments in layout.design["routes"].items():
            root = layout.trace(net)[0]
            if root is None:
                continue
            boxes = [(min(x1, x2) * scale, min(y1, y2) * scale, max(x1, x2) * scale, max(y1, y2) * scale)
                     for x1, y1, x2, y2 in segments]
            if not boxes:
                for instance, pin in layout.nets[net]:
                    if instance in layout.instances and layout.instances[instance]["location"]:
                        x, y = layout.centre(instance)
                        boxes.append((x, y, x, y))
            if not boxes:
                continue
            outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
            self.leaves.append((net, root, outline, boxes))
        if not self.leaves:
            raise Failure("no clock leaf net traces to " + " or ".join(CLOCK_PORTS))

    def nearest(self, point, root=None):
        key = (point, root)
        if key not in self.cache:
            self.cache[key] = self.search(point, root)
        return self.cache[key]

    def search(self, point, root):
        # The distance to a net's outline bounds its wires, so the scan stops early.
        candidates = sorted((box_distance(point, outline), index)
                            for index, (net, leaf_root, outline, boxes) in enumerate(self.leaves)
                            if root is None or leaf_root == root)
        best = None
        best_distance = float("inf")
        for bound, index in candidates:
            if bound >= best_distance:
                break
            distance = min(box_distance(point, box) for box in self.leaves[index][3])
            if distance < best_distance:
                best, best_distance = index, distance
        if best is None:
            return None
        net = self.leaves[best][0]
        root, branch = self.layout.trace(net)
        gates = [name for name in branch if CLOCK_GATE.search(self.layout.instances[name]["master"])]
        return {"net": net, "driver": branch[-1] if branch else root, "distance": best_distance,
                "root": root, "branch": branch, "gate": gates[-1] if gates else "-"}


def box_distance(point, box):
    x, y = point
    return max(0.0, box[0] - x, x - box[2]) + max(0.0, box[1] - y, y - box[3])


# OUTPUT

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def coordinates(point):
    return f"({point[0]:.2f}, {point[1]:.2f})"


def branch_text(leaf):
    return " > ".join([leaf["root"]] + leaf["branch"])


def report_query(layout, spares, leaves, label, point, clocks):
    print(label)
    if clocks:
        print("clock: " + ", ".join(f"{root or 'no clock port'} (pin {pin}, net {net})"
                                    for pin, net, root in clocks))
    rows = []
    flops = []
    for master in sorted(spares):
        name, centre = min(spares[master], key=lambda spare: manhattan(point, spare[1]))
        rows.append([master, name, f"{manhattan(point, centre):.2f}", coordinates(centre)])
        if layout.is_flop(name):
            flops.append((name, centre))
    print()
    table(["spare type", "nearest unused", "distance um", "centre um"], rows)
    if not flops:
        return
    print()
    rows = []
    warnings = []
    needed = {root for pin, net, root in clocks if root}
    for name, centre in flops:
        leaf = leaves.nearest(centre)
        rows.append([name, leaf["net"], leaf["driver"], f"{leaf['distance']:.2f}", leaf["root"],
                     leaf["gate"], branch_text(leaf)])
        for root in sorted(needed - {leaf["root"]}):
            other = leaves.nearest(centre, root)
            text = f"warning: nearest leaf to {name} is on {leaf['root']} but the instance is on {root}"
            if other:
                text += f", nearest {root} leaf {other['net']} ({other['driver']}) at {other['distance']:.2f} um"
            warnings.append(text)
    table(["flip-flop spare", "clock leaf net", "driver", "distance um", "root", "gated by", "branch"], rows)
    for text in warnings:
        print(text)


def functional_registers(layout):
    """Name, clock port and centre of every placed flip-flop that is not a spare."""
    found = []
    for name in layout.instances:
        if SPARE.match(name) or not layout.instances[name]["location"] or not layout.is_flop(name):
            continue
        root = layout.register_clock(name)[0][2]
        if root:
            found.append((name, root, layout.centre(name)))
    if not found:
        raise Failure("no register traces to " + " or ".join(CLOCK_PORTS))
    return found


def cluster_centre(layout, members):
    boxes = []
    for name in members:
        x, y = layout.centre(name)
        width, height = layout.macros[layout.instances[name]["master"]]["size"]
        boxes.append((x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def cluster_clock(registers, centre):
    """The clock of most of the registers nearest a cluster, their share and their count."""
    distance = [manhattan(centre, point) for name, root, point in registers]
    count = min(CLUSTER_REGISTERS, len(distance))
    nearest = sorted(range(len(distance)), key=distance.__getitem__)[:count]
    votes = Counter(registers[index][1] for index in nearest)
    root, share = votes.most_common(1)[0]
    return root, share, count


def report_clusters(layout, spares, clusters, leaves):
    registers = functional_registers(layout)
    rows = []
    for cluster in sorted(clusters):
        centre = cluster_centre(layout, clusters[cluster]["members"])
        root, share, count = cluster_clock(registers, centre)
        leaf = leaves.nearest(centre, root)
        spare_count = f"{clusters[cluster]['free']}/{clusters[cluster]['spares']}"
        if leaf is None:
            rows.append([cluster, coordinates(centre), spare_count, f"{root} {share}/{count}",
                         "none", "", "", "", ""])
            continue
        rows.append([cluster, coordinates(centre), spare_count, f"{root} {share}/{count}", leaf["net"],
                     leaf["driver"], leaf["root"], f"{leaf['distance']:.2f}", leaf["gate"]])
    table(["cluster", "centre um", "unused/spares", "register clock", "clock leaf net", "driver",
           "root", "distance um", "gated by"], rows)


# FREE CLOCK LEAVES
# A spare flip-flop that replaces a free register must join a leaf of the
# free branch of clk_core, at the registers' arrival and with slew to spare.

def read_arrivals(path):
    arrivals = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read arrivals {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["pin", "arrival_ns", "slew_ns"]:
        raise Failure(f"{path} is not an arrival table (pin, arrival_ns, slew_ns)")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            arrivals[words[0]] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
    if not arrivals:
        raise Failure(f"{path} holds no pins")
    return arrivals


def leaf_timing(layout, net, arrivals):
    """Mean arrival and largest slew over the timed clock pins of a net, or None."""
    timed = [arrivals[f"{instance}/{pin}"] for instance, pin in layout.nets[net]
             if pin in REGISTER_CLOCK_PINS and f"{instance}/{pin}" in arrivals]
    if not timed:
        return None
    return (sum(arrival for arrival, slew in timed) / len(timed), max(slew for arrival, slew in timed))


def report_free_leaves(layout, clusters, leaves, corners, early_bound, slew_corner, slew_limit):
    registers = functional_registers(layout)
    means = {}
    for corner, arrivals in corners.items():
        values = [arrivals[f"{name}/CLK"][0] for name, root, point in registers
                  if root == "clk_core" and f"{name}/CLK" in arrivals]
        expected = sum(root == "clk_core" for name, root, point in registers)
        if len(values) != expected:
            raise Failure(f"{expected - len(values)} of {expected} clk_core registers have no arrival at {corner}")
        means[corner] = sum(values) / len(values)

    # LEAVES
    free = []
    untimed = []
    for net, root, outline, boxes in leaves.leaves:
        branch = layout.trace(net)[1]
        if root != "clk_core" or any(CLOCK_GATE.search(layout.instances[name]["master"]) for name in branch):
            continue
        timing = {corner: leaf_timing(layout, net, arrivals) for corner, arrivals in corners.items()}
        if None in timing.values():
            untimed.append(net)
            continue
        flags = [f"early {corner}" for corner in corners if timing[corner][0] < means[corner] - early_bound]
        if timing[slew_corner][1] > slew_limit:
            flags.append("slew")
        free.append({"net": net, "driver": branch[-1] if branch else root, "outline": outline, "boxes": boxes,
                     "timing": timing, "flags": flags})
    if untimed:
        raise Failure(f"{len(untimed)} free clk_core leaves have no timed clock pin, such as {untimed[0]}")
    if not free:
        raise Failure("no free clk_core leaf")

    # CLUSTERS
    rows = []
    flagged = []
    reach = []
    for cluster in sorted(clusters):
        centre = cluster_centre(layout, clusters[cluster]["members"])
        root, share, count = cluster_clock(registers, centre)
        ranked = sorted((min(box_distance(centre, box) for box in leaf["boxes"]), position)
                        for position, leaf in enumerate(free))
        distance, nearest = ranked[0][0], free[ranked[0][1]]
        suitable = next(((distance, free[position]) for distance, position in ranked if not free[position]["flags"]),
                        None)
        row = [cluster, f"{root} {share}/{count}", nearest["net"], f"{distance:.2f}"]
        row += [f"{nearest['timing'][corner][0]:.3f}" for corner in corners]
        row += [f"{nearest['timing'][corner][1]:.3f}" for corner in corners]
        row.append(",".join(nearest["flags"]) or "-")
        if nearest["flags"]:
            flagged.append(cluster)
            row += [suitable[1]["net"], f"{suitable[0]:.2f}"] if suitable else ["none", ""]
        else:
            row += ["same", ""]
        reach.append(suitable[0] if suitable else float("inf"))
        rows.append(row)

    # REPORT
    names = list(corners)
    print("mean arrival of the clk_core registers: " +
          ", ".join(f"{means[corner]:.3f} ns at {corner}" for corner in names))
    print(f"free clk_core leaves: {len(free)}, of which {sum(not leaf['flags'] for leaf in free)} neither early "
          f"(more than {early_bound:.3f} ns before the mean) nor over {slew_limit * 1000:.0f} ps slew at {slew_corner}")
    print()
    table(["cluster", "register clock", "nearest free leaf", "distance um"]
          + [f"latency {corner} ns" for corner in names] + [f"slew {corner} ns" for corner in names]
          + ["flags", "nearest suitable leaf", "distance um"], rows)
    print()
    print(f"clusters whose nearest free leaf is early or slew-limited: {len(flagged)} of {len(clusters)}"
          + (f" ({' '.join(flagged)})" if flagged else ""))
    print(f"distance from a cluster to its nearest suitable free leaf: largest {max(reach):.2f} um, "
          f"median {sorted(reach)[len(reach) // 2]:.2f} um")
    return flagged


# MODULE GATE LEAVES
# A spare flip-flop that replaces a register behind a module gate can join
# a leaf whose clock passes that gate and no other one.

def read_gate_checks(path):
    """{gate: {check: slack}} from a check table that clock_checks.tcl wrote."""
    checks = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read gate checks {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["check", "object", "slack_ns", "endpoint"]:
        raise Failure(f"{path} is not a check table (check, object, slack_ns, endpoint)")
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        try:
            checks.setdefault(words[1], {})[words[0]] = float(words[2])
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: cannot parse {line!r}")
    return checks


def flop_timing(layout, net, arrivals):
    """Mean arrival and largest slew over the flip-flop clock pins of a net, or None."""
    pins = [f"{instance}/{pin}" for instance, pin in layout.nets[net]
            if instance in layout.instances and pin in REGISTER_CLOCK_PINS and layout.is_flop(instance)]
    if not pins or any(pin not in arrivals for pin in pins):
        return None
    return (sum(arrivals[pin][0] for pin in pins) / len(pins), max(arrivals[pin][1] for pin in pins))


def report_gate_leaves(layout, clusters, leaves, gates, corners, slew_corner, slew_limit, slew_aim, checks):
    registers = functional_registers(layout)
    unknown = [gate for gate in gates if gate not in layout.instances
               or not CLOCK_GATE.search(layout.instances[gate]["master"])]
    if unknown:
        raise Failure(f"not clock gates of the DEF: {', '.join(unknown)}")
    unchecked = [gate for gate in gates if not {"gate_setup", "gate_hold"} <= set(checks.get(gate, {}))]
    if unchecked:
        raise Failure(f"no enable setup and hold for {', '.join(unchecked)}")

    # LEAVES
    found = []
    untimed = []
    for net, root, outline, boxes in leaves.leaves:
        branch = layout.trace(net)[1]
        above = [name for name in branch if CLOCK_GATE.search(layout.instances[name]["master"])]
        if root != "clk_core" or len(above) != 1 or above[0] not in gates:
            continue
        if not any(instance in layout.instances and layout.is_flop(instance) for instance, pin in layout.nets[net]):
            continue
        timing = {corner: flop_timing(layout, net, arrivals) for corner, arrivals in corners.items()}
        if None in timing.values():
            untimed.append(net)
            continue
        found.append({"net": net, "driver": branch[-1], "gate": above[0], "boxes": boxes, "timing": timing})
    if untimed:
        raise Failure(f"{len(untimed)} leaves below module gates have untimed flip-flop clock pins, such as {untimed[0]}")
    empty = [gate for gate in gates if not any(leaf["gate"] == gate for leaf in found)]
    if empty:
        raise Failure(f"no flip-flop leaf directly below {', '.join(empty)}")

    # CLUSTERS
    names = list(corners)
    rows = []
    reach = []
    over = {"aim": [], "limit": []}
    nearest_gates = Counter()
    for cluster in sorted(clusters):
        centre = cluster_centre(layout, clusters[cluster]["members"])
        root, share, count = cluster_clock(registers, centre)
        distance, nearest = min((min(box_distance(centre, box) for box in leaf["boxes"]), position)
                                for position, leaf in enumerate(found))
        leaf = found[nearest]
        slew = leaf["timing"][slew_corner][1]
        for key, bound in (("aim", slew_aim), ("limit", slew_limit)):
            if slew > bound:
                over[key].append(cluster)
        reach.append(distance)
        nearest_gates[leaf["gate"]] += 1
        row = [cluster, f"{root} {share}/{count}", leaf["net"], leaf["driver"], gate_name(leaf["gate"]),
               f"{distance:.2f}"]
        row += [f"{leaf['timing'][corner][0]:.3f}" for corner in names]
        row += [f"{slew:.3f}", f"{(slew_limit - slew) * 1000:.0f}", f"{(slew_aim - slew) * 1000:.0f}"]
        row += [f"{checks[leaf['gate']]['gate_setup']:.3f}", f"{checks[leaf['gate']]['gate_hold']:.3f}"]
        rows.append(row)

    # REPORT
    print(f"leaves directly below the module gates: {len(found)} ("
          + ", ".join(f"{gate_name(gate)} {sum(leaf['gate'] == gate for leaf in found)}" for gate in gates) + ")")
    print("enable slack of the module gates, setup and hold: "
          + ", ".join(f"{gate_name(gate)} {checks[gate]['gate_setup']:.3f} {checks[gate]['gate_hold']:.3f} ns"
                      for gate in gates))
    print()
    table(["cluster", "register clock", "nearest gated leaf", "driver", "module gate", "distance um"]
          + [f"latency {corner} ns" for corner in names]
          + [f"slew {slew_corner} ns", f"headroom to {slew_limit * 1000:.0f} ps",
             f"headroom to {slew_aim * 1000:.0f} ps", "enable setup ns", "enable hold ns"], rows)
    print()
    print("clusters by the module gate of their nearest leaf: "
          + ", ".join(f"{gate_name(gate)} {nearest_gates[gate]}" for gate in gates))
    print(f"distance from a cluster to its nearest leaf below a module gate: largest {max(reach):.2f} um, "
          f"median {sorted(reach)[len(reach) // 2]:.2f} um")
    for key, bound in (("limit", slew_limit), ("aim", slew_aim)):
        print(f"clusters whose nearest such leaf is over {bound * 1000:.0f} ps of slew at {slew_corner}: "
              f"{len(over[key])} of {len(clusters)}" + (f" ({' '.join(over[key])})" if over[key] else ""))


def gate_name(gate):
    return gate[:-len(".u_cell")] if gate.endswith(".u_cell") else gate


def report_coverage(layout, spares):
    # Every register of the function against the nearest unused spare
    # flip-flop, of any kind.
    flops = [point for master, free in spares.items() if layout.is_flop(free[0][0]) for _, point in free] \
        if all(free for free in spares.values()) else []
    if not flops:
        raise Failure("no unused spare flip-flop")
    rows = []
    for name in layout.instances:
        if SPARE.match(name) or not layout.instances[name]["location"] or not layout.is_flop(name):
            continue
        point = layout.centre(name)
        rows.append((min(manhattan(point, spare) for spare in flops), name))
    if not rows:
        raise Failure("no registers in the DEF")
    rows.sort()
    distances = [distance for distance, _ in rows]

    def percentile(share):
        return distances[min(len(distances) - 1, int(share * len(distances)))]

    print(f"registers {len(rows)}, unused spare flip-flops {len(flops)}")
    print(f"distance to the nearest spare flip-flop: median {percentile(0.5):.1f} um, "
          f"95% {percentile(0.95):.1f} um, 99% {percentile(0.99):.1f} um, largest {distances[-1]:.1f} um")
    table(["distance um", "farthest registers"], [[f"{distance:.1f}", name] for distance, name in rows[-5:][::-1]])


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Nearest unused spare cells and clock leaf nets.")
    parser.add_argument("--def", dest="def_file", required=True, metavar="FILE")
    parser.add_argument("--lef", nargs="+", required=True, metavar="FILE")
    query = parser.add_mutually_exclusive_group(required=True)
    query.add_argument("--instance", action="append", metavar="NAME")
    query.add_argument("--point", nargs=2, type=float, metavar=("X", "Y"))
    query.add_argument("--clusters", action="store_true")
    query.add_argument("--coverage", action="store_true")
    query.add_argument("--free-leaves", action="store_true")
    query.add_argument("--gate-leaves", action="store_true")
    parser.add_argument("--arrivals", nargs=2, action="append", metavar=("CORNER", "FILE"),
                        help="clock arrival table of a corner, for --free-leaves and --gate-leaves")
    parser.add_argument("--early", type=float, default=0.2, metavar="NS")
    parser.add_argument("--slew-limit", nargs=2, default=["tt", "0.120"], metavar=("CORNER", "NS"))
    parser.add_argument("--gate", action="append", metavar="NAME",
                        help="a module clock gate, for --gate-leaves")
    parser.add_argument("--gate-checks", metavar="FILE", help="enable slacks of the gates, for --gate-leaves")
    parser.add_argument("--slew-aim", type=float, default=0.120, metavar="NS")
    parser.add_argument("--require-suitable", action="store_true",
                        help="with --free-leaves, fail unless every cluster's nearest free leaf is suitable")
    arguments = parser.parse_args()
    if arguments.require_suitable and not arguments.free_leaves:
        parser.error("--require-suitable needs --free-leaves")
    if arguments.free_leaves and not arguments.arrivals:
        parser.error("--free-leaves needs --arrivals")
    if arguments.gate_leaves and not (arguments.arrivals and arguments.gate and arguments.gate_checks):
        parser.error("--gate-leaves needs --arrivals, --gate and --gate-checks")

    macros = read_lefs(arguments.lef)
    design = read_def(arguments.def_file, macros)
    layout = Layout(design, macros)
    units = layout.units
    die = tuple(value / units for value in design["die"])

    # QUERIES
    queries = []
    if arguments.point:
        x, y = arguments.point
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            raise Failure(f"point ({x}, {y}) is outside the die ({die[0]}, {die[1]}) - ({die[2]}, {die[3]})")
        queries.append((f"point {coordinates((x, y))}", (x, y), []))
    for name in arguments.instance or []:
        key = unescape(name)
        if key not in layout.instances:
            raise Failure(f"unknown instance {name}")
        master = layout.instances[key]["master"]
        centre = layout.centre(key)
        clocks = layout.register_clock(key) if layout.is_register(key) else []
        queries.append((f"instance {key} ({master}) at {coordinates(centre)}", centre, clocks))

    spares, clusters, used = collect_spares(layout)
    leaves = Leaves(layout)

    for name, reason in sorted(used):
        print(f"in use: {name} ({reason})")
    if used:
        print()

    if arguments.clusters:
        report_clusters(layout, spares, clusters, leaves)
        return
    if arguments.coverage:
        report_coverage(layout, spares)
        return
    if arguments.free_leaves:
        corners = {corner: read_arrivals(path) for corner, path in arguments.arrivals}
        slew_corner, slew_limit = arguments.slew_limit[0], float(arguments.slew_limit[1])
        if slew_corner not in corners:
            raise Failure(f"no arrivals at {slew_corner}, the corner of the slew limit")
        flagged = report_free_leaves(layout, clusters, leaves, corners, arguments.early, slew_corner, slew_limit)
        if arguments.require_suitable:
            if flagged:
                raise Failure(f"{len(flagged)} of {len(clusters)} clusters have an early or slew-limited free leaf "
                              f"nearest")
            print(f"PASS every one of the {len(clusters)} clusters has a suitable free leaf nearest")
        return
    if arguments.gate_leaves:
        corners = {corner: read_arrivals(path) for corner, path in arguments.arrivals}
        slew_corner, slew_limit = arguments.slew_limit[0], float(arguments.slew_limit[1])
        if slew_corner not in corners:
            raise Failure(f"no arrivals at {slew_corner}, the corner of the slew limit")
        report_gate_leaves(layout, clusters, leaves, arguments.gate, corners, slew_corner, slew_limit,
                           arguments.slew_aim, read_gate_checks(arguments.gate_checks))
        return
    for position, (label, point, clocks) in enumerate(queries):
        if position:
            print()
        report_query(layout, spares, leaves, label, point, clocks)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"nearest_spares: {failure}", file=sys.stderr)
        sys.exit(1)
