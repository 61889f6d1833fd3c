#!/usr/bin/env python3

import argparse
import math
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 45.0
UTILIZATION_WINDOW = (43.0, 52.0)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
STRIP_MIN = 15.0
STRIP_MAX = 15.0 + 6.9
CHANNEL_MIN = 60.0
TOP_PITCH = 6.9
TOP_OFFSET = 0.8
TOP_TOLERANCE = 0.1
NORTH_ROW = ["coef", "taps_a", "taps_b", "curve"]
SOUTH_ROW = ["fbst", "dly_a", "dly_b", "band"]
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_LAYER = "met5"
SUPPLY_NETS = ["VPWR", "VGND"]
PIN_SIDES = [
    ("west", "middle", re.compile(r"^mic")),
    ("east", "middle", re.compile(r"^rcv")),
    ("north", ("taps_a", "taps_b"), re.compile(r"^(ring_|rst_ring_n$)")),
    ("south", ("dly_a", "dly_b"), re.compile(r"^(clk_core|rst_core_n|scan_|test_mode)")),
]
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"__(e?df[a-z]+)_\d+$")
SCAN_FLOP = re.compile(r"__(s|se)df[a-z]+_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
AND_GATE = re.compile(r"__and2_\d+$")
FIRST_STAGE = re.compile(r"\.stage1_q\$")
SCAN_CHAINS = 8

failures = []


def check(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)), int(match.group(3)),
                               int(match.group(4)), int(match.group(6))))
    parts = sections(text)

    design["components"] = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "",
        }

    design["pins"] = {}
    for entry in parts.get("PINS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        pin = design["pins"].setdefault(match.group(1), {"net": match.group(2), "shapes": []})
        use = re.search(r"\+ USE (\S+)", entry)
        pin["use"] = use.group(1) if use else "SIGNAL"
        for port in re.split(r"\+ PORT", entry):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(value) for value in layer.groups()[1:]]
                if place.group(3) in ("N", "S", "FN", "FS"):
                    shape = (x + min(box[0], box[2]), y + min(box[1], box[3]),
                             x + max(box[0], box[2]), y + max(box[1], box[3]))
                else:
                    shape = (x + min(box[1], box[3]), y + min(box[0], box[2]),
                             x + max(box[1], box[3]), y + max(box[0], box[2]))
                pin["shapes"].append((layer.group(1), shape))

    design["blockages"] = []
    for match in re.finditer(r"- PLACEMENT\s*(?:\+ SOFT\s*)?(?:\+ PARTIAL \S+\s*)?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             parts.get("BLOCKAGES", "")):
        if "SOFT" not in match.group(0) and "PARTIAL" not in match.group(0):
            design["blockages"].append(tuple(int(value) for value in match.groups()))

    design["special"] = {}
    for entry in parts.get("SPECIALNETS", "").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        wires = design["special"].setdefault(match.group(1), [])
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\S+) (\S+) (?:-?\d+ )?\)",
                                entry):
            layer, width = wire.group(1), int(wire.group(2))
            x0, y0 = int(wire.group(3)), int(wire.group(4))
            x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
            y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
            wires.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    design["nets"] = {}
    design["routed_layers"] = set()
    for entry in parts.get("NETS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        pins = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", entry)
        design["nets"][match.group(1)] = [(inst, pin) for inst, pin in pins if not inst.lstrip("-").isdigit()]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", entry):
            design["routed_layers"].add(layer)
    return design


def outline(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--settings", default=str(Path(__file__).with_name("layout.mk")))
    args = parser.parse_args()

    settings = read_settings(Path(args.settings))
    lef = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]

    # SETTINGS
    def setting(name):
        if name not in settings:
            check(False, f"setting {name} is missing from {args.settings}")
            return None
        return settings[name]

    check(setting("CORE_UTILIZATION") == f"{UTILIZATION:g}",
          f"CORE_UTILIZATION {setting('CORE_UTILIZATION')}, target {UTILIZATION:g}")
    ratio = setting("CORE_ASPECT_RATIO")
    check(ratio is not None and abs(1.0 / float(ratio) - ASPECT) <= ASPECT_TOLERANCE,
          f"CORE_ASPECT_RATIO {ratio} (height over width), target 1/{ASPECT:g}")
    check(setting("MACRO_EDGE_INSET") is not None and float(setting("MACRO_EDGE_INSET")) >= STRIP_MIN,
          f"MACRO_EDGE_INSET {setting('MACRO_EDGE_INSET')} um, target at least {STRIP_MIN:g}")
    check(setting("MACRO_CHANNEL_MIN") is not None and float(setting("MACRO_CHANNEL_MIN")) >= CHANNEL_MIN,
          f"MACRO_CHANNEL_MIN {setting('MACRO_CHANNEL_MIN')} um, target at least {CHANNEL_MIN:g}")
    layers = (setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER"))
    check(layers == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]),
          f"signal layers {layers[0]} to {layers[1]}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    pin_layers = (setting("IO_PLACER_H"), setting("IO_PLACER_V"))
    check(all(layer in SIGNAL_LAYERS for layer in pin_layers), f"pin layers {pin_layers[0]}, {pin_layers[1]}")
    check(setting("SUPPLY_LAYER") == SUPPLY_LAYER, f"supply straps on {setting('SUPPLY_LAYER')}, target {SUPPLY_LAYER}")

    # OUTLINE
    if not design["rows"]:
        check(False, "the DEF has no rows")
        return 1
    die = tuple(value / units for value in design["die"])
    core = [math.inf, math.inf, -math.inf, -math.inf]
    for site, x, y, count, step in design["rows"]:
        if site not in lef:
            check(False, f"site {site} is not in the LEFs")
            return report()
        core = [min(core[0], x / units), min(core[1], y / units),
                max(core[2], (x + count * step) / units), max(core[3], y / units + lef[site]["size"][1])]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print(f"INFO  die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {core_width:.2f} x {core_height:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")
    check(abs(core_width / core_height - ASPECT) <= ASPECT_TOLERANCE,
          f"core aspect {core_width / core_height:.3f}, target {ASPECT:g}")

    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif master["class"] not in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL") and "decap" not in component["master"]:
            cell_area += width * height
    check(not missing, f"every master is in the LEFs ({', '.join(sorted(missing)) or 'all found'})")
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    check(UTILIZATION_WINDOW[0] <= utilization <= UTILIZATION_WINDOW[1],
          f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
          f"window {UTILIZATION_WINDOW[0]:g} to {UTILIZATION_WINDOW[1]:g}% for a start at {UTILIZATION:g}%")
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} components unplaced")

    # MACROS
    macros = {}
    for key in NORTH_ROW + SOUTH_ROW:
        found = [name for name, component in design["components"].items()
                 if lef.get(component["master"], {}).get("class", "").startswith("BLOCK")
                 and f"mem_{key}" in name.lower()]
        check(len(found) == 1, f"macro {key.upper()}: {len(found)} instance(s) {' '.join(found)}")
        if len(found) == 1:
            macros[key] = (found[0], design["components"][found[0]])
    all_blocks = [name for name, component in design["components"].items()
                  if lef.get(component["master"], {}).get("class", "").startswith("BLOCK")]
    check(len(all_blocks) == 8, f"{len(all_blocks)} macros in the design, target 8")
    if len(macros) != 8:
        return report()

    boxes = {key: outline(component, lef, units) for key, (name, component) in macros.items()}
    for row, orient, side in ((NORTH_ROW, "N", "north"), (SOUTH_ROW, "FS", "south")):
        for key in row:
            name, component = macros[key]
            box = boxes[key]
            print(f"INFO  {key.upper():7s}{name:28s}{component['orient']:3s}({box[0]:.2f}, {box[1]:.2f}) - ({box[2]:.2f}, {box[3]:.2f})")
            check(component["orient"] == orient, f"{key.upper()} orientation {component['orient']}, target {orient} in the {side} row")
            check(component["status"] == "FIXED", f"{key.upper()} is {component['status']}, target FIXED")
            check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                  f"{key.upper()} lies inside the core")
            strip = core[3] - box[3] if side == "north" else box[1] - core[1]
            check(STRIP_MIN - 0.005 <= strip < STRIP_MAX, f"{key.upper()} {strip:.2f} um from the {side} core edge, "
                  f"target {STRIP_MIN:g} to {STRIP_MAX:g}")
            miss = (box[3] - TOP_OFFSET + TOP_PITCH / 2) % TOP_PITCH - TOP_PITCH / 2
            check(abs(miss) <= TOP_TOLERANCE,
                  f"{key.upper()} top edge {box[3]:.2f} um, {miss:+.2f} um from {TOP_OFFSET:g} above a multiple of {TOP_PITCH:g}")
        order = sorted(row, key=lambda item: boxes[item][0])
        check(order == row, f"{side} row west to east: {' '.join(key.upper() for key in order)}")
        for west, east in zip(row, row[1:]):
            channel = boxes[east][0] - boxes[west][2]
            check(channel >= CHANNEL_MIN, f"channel {west.upper()}-{east.upper()} {channel:.2f} um, target at least {CHANNEL_MIN:g}")
        for edge, gap in (("west", boxes[row[0]][0] - core[0]), ("east", core[2] - boxes[row[-1]][2])):
            check(gap < 0.005 or gap >= 14.0, f"{side} row {gap:.2f} um from the {edge} core edge (flush, or room for tapped rows)")
    for key in NORTH_ROW:
        partner = SOUTH_ROW[NORTH_ROW.index(key)]
        check(abs(boxes[key][0] - boxes[partner][0]) < 0.005, f"{key.upper()} above {partner.upper()}")

    # STRIPS
    blockages = [tuple(value / units for value in box) for box in design["blockages"]]
    for key in NORTH_ROW + SOUTH_ROW:
        box = boxes[key]
        if key in NORTH_ROW:
            strip = (box[0], box[3], box[2], core[3])
        else:
            strip = (box[0], core[1], box[2], box[1])
        covered = any(b[0] <= strip[0] + 0.005 and b[1] <= strip[1] + 0.005 and b[2] >= strip[2] - 0.005
                      and b[3] >= strip[3] - 0.005 for b in blockages)
        check(covered, f"{key.upper()} strip ({strip[0]:.2f}, {strip[1]:.2f}) - ({strip[2]:.2f}, {strip[3]:.2f}) is a placement blockage")
        intruders = [name for name, component in design["components"].items()
                     if name not in (macros[k][0] for k in macros)
                     and component["master"] in lef and component["status"] != "UNPLACED"
                     and overlaps(outline(component, lef, units), strip)]
        check(not intruders, f"{key.upper()} strip holds {len(intruders)} cells {' '.join(intruders[:3])}")

    # PINS
    band = (max(boxes[key][3] for key in SOUTH_ROW), min(boxes[key][1] for key in NORTH_ROW))
    for side, span, pattern in PIN_SIDES:
        names = [name for name, pin in design["pins"].items() if pattern.search(name)]
        check(bool(names), f"{side} pins {pattern.pattern}: {len(names)} found")
        if span == "middle":
            low, high = band
        else:
            low, high = boxes[span[0]][2], boxes[span[1]][0]
        for name in names:
            shapes = design["pins"][name]["shapes"]
            if not shapes:
                check(False, f"pin {name} is not placed")
                continue
            layer, shape = shapes[0]
            shape = tuple(value / units for value in shape)
            on_edge = {"west": shape[0] <= die[0] + 0.005, "east": shape[2] >= die[2] - 0.005,
                       "north": shape[3] >= die[3] - 0.005, "south": shape[1] <= die[1] + 0.005}[side]
            along = (shape[1], shape[3]) if side in ("west", "east") else (shape[0], shape[2])
            inside = low - 0.005 <= along[0] and along[1] <= high + 0.005
            if not (on_edge and inside and layer in SIGNAL_LAYERS):
                check(False, f"pin {name} on {layer} at ({shape[0]:.2f}, {shape[1]:.2f}), target the {side} edge "
                      f"between {low:.2f} and {high:.2f} um on {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}")
                break
        else:
            print(f"PASS  {len(names)} {side} pins between {low:.2f} and {high:.2f} um")
    sided = {name for name in design["pins"] for side, span, pattern in PIN_SIDES if pattern.search(name)}
    loose = [name for name, pin in design["pins"].items() if name not in sided and pin["use"] not in ("POWER", "GROUND")]
    check(not loose, f"pins without a side: {' '.join(loose) or 'none'}")

    # SUPPLY
    for net in SUPPLY_NETS:
        pin = design["pins"].get(net)
        shapes = pin["shapes"] if pin else []
        west = [s for layer, s in shapes if layer == SUPPLY_LAYER and s[0] <= design["die"][0]]
        east = [s for layer, s in shapes if layer == SUPPLY_LAYER and s[2] >= design["die"][2]]
        other = [layer for layer, s in shapes if layer != SUPPLY_LAYER]
        check(bool(west) and bool(east) and not other,
              f"{net} pins: {len(west)} west and {len(east)} east on {SUPPLY_LAYER}, {len(other)} elsewhere")
        wires = design["special"].get(net, [])
        straps = [w for w in wires if w[0] == SUPPLY_LAYER and w[2] <= design["die"][0] and w[4] >= design["die"][2]]
        verticals = [w for w in wires if w[0] == "met4" and w[5] - w[3] > w[4] - w[2]]
        rails = [w for w in wires if w[0] == "met1"]
        check(len(straps) > 0 and len(verticals) > 0 and len(rails) > 0,
              f"{net} grid: {len(straps)} {SUPPLY_LAYER} straps across the die, {len(verticals)} met4 straps, {len(rails)} met1 rails")
        upper = sorted({w[0] for w in wires} - {"met1", "met4", SUPPLY_LAYER})
        check(not upper, f"{net} grid layers beyond met1, met4 and {SUPPLY_LAYER}: {' '.join(upper) or 'none'}")
    high = sorted(layer for layer in design["routed_layers"] if layer not in SIGNAL_LAYERS and not layer.startswith("via")
                  and layer not in ("li1", "mcon"))
    check(not high, f"signal wires above {SIGNAL_LAYERS[-1]}: {' '.join(high) or 'none'}")

    # SCAN
    flops = {name: component["master"] for name, component in design["components"].items()
             if FLOP.search(component["master"]) or SCAN_FLOP.search(component["master"])}
    plain = [name for name, master in flops.items() if not SCAN_FLOP.search(master)]
    check(bool(flops) and not plain, f"{len(flops)} flip-flops, {len(plain)} without scan {' '.join(plain[:3])}")
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def stage(inst):
        master = design["components"].get(inst, {}).get("master", "")
        if BUFFER.search(master):
            return "X", False
        if INVERTER.search(master):
            return "Y", True
        return None, False

    enable = {net: False for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins}
    frontier = list(enable)
    while frontier:
        net = frontier.pop()
        for inst, pin in design["nets"][net]:
            out, inverts = stage(inst)
            if pin == "A" and out and pin_net.get((inst, out)) not in enable:
                enable[pin_net[(inst, out)]] = enable[net] != inverts
                frontier.append(pin_net[(inst, out)])
    off_enable = [name for name in flops if enable.get(pin_net.get((name, "SCE")), True)]
    check(bool(enable) and not off_enable,
          f"scan enable from scan_en on every flip-flop, {len(off_enable)} not {' '.join(off_enable[:3])}")

    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if stage(inst)[0] == pin or pin in ("Q", "Q_N"):
                drivers[net] = (inst, pin)

    def source(net):
        for _ in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst is None or pin in ("Q", "Q_N"):
                return inst
            net = pin_net.get((inst, "A"))
        return None

    stitch = settings.get("SCAN_STITCHED", "0") == "1"
    floating = [name for name in flops if pin_net.get((name, "SCD")) is None]
    check(not floating, f"scan data connected on every flip-flop, {len(floating)} open")
    placeholders = [name for name in flops if source(pin_net.get((name, "SCD"))) == name]
    if stitch:
        check(not placeholders, f"chains stitched, {len(placeholders)} flip-flops still on their placeholder")
        check_chains(design, flops, pin_net, drivers, stage)
    else:
        check(len(placeholders) == len(flops),
              f"chains not yet stitched (SCAN_STITCHED 0): {len(placeholders)} of {len(flops)} on their placeholder")
    return report()


def check_chains(design, flops, pin_net, drivers, stage):
    # Each chain is traced back from its scan output, across buffers, from
    # SCD to the previous Q, until it reaches its scan input. The clock of
    # each flip-flop is traced back across buffers, inverters and clock
    # gates to its port.
    port_net = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}

    def behind_buffers(net):
        for _ in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst is None or pin in ("Q", "Q_N") or stage(inst)[0] != pin:
                return net, inst, pin
            net = pin_net.get((inst, "A"))
        return net, None, None

    def clock_of(name):
        net = pin_net.get((name, "CLK"))
        for _ in range(64):
            for inst, pin in design["nets"].get(net, []):
                if inst == "PIN":
                    return pin
            driver = None
            for inst, pin in design["nets"].get(net, []):
                master = design["components"].get(inst, {}).get("master", "")
                if pin in ("X", "Y") and (BUFFER.search(master) or INVERTER.search(master)):
                    driver = pin_net.get((inst, "A"))
                elif pin == "GCLK" and CLOCK_GATE.search(master):
                    driver = pin_net.get((inst, "CLK"))
            if driver is None:
                return None
            net = driver
        return None

    def port_behind(net):
        # The port that drives net across buffers and inverters, and whether
        # the path inverts.
        inverted = False
        for _ in range(64):
            pins = design["nets"].get(net, [])
            for inst, pin in pins:
                if inst == "PIN":
                    return pin, inverted
            step = None
            for inst, pin in pins:
                master = design["components"].get(inst, {}).get("master", "")
                if pin in ("X", "Y") and (BUFFER.search(master) or INVERTER.search(master)):
                    step = inst, pin == "Y"
            if step is None:
                return None, inverted
            inverted ^= step[1]
            net = pin_net.get((step[0], "A"))
        return None, inverted

    def behind_gate(net):
        # Each scan output is gated by scan_en, so the chain's last Q reaches
        # the port through an AND gate whose other input is scan_en.
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "X" and AND_GATE.search(master) and port_behind(pin_net.get((inst, "B"))) == ("scan_en", False):
                return behind_buffers(pin_net.get((inst, "A")))
        return None

    chained = set()
    lengths = {}
    for index in range(SCAN_CHAINS):
        net, inst, pin = behind_buffers(port_net.get(f"scan_out[{index}]"))
        gated = behind_gate(net) if inst is None else None
        check(gated is not None, f"chain {index}: scan_out[{index}] gated by scan_en")
        if gated is not None:
            net, inst, pin = gated
        chain = []
        while inst in flops and inst not in chained:
            chained.add(inst)
            chain.append(inst)
            net, inst, pin = behind_buffers(pin_net.get((inst, "SCD")))
        chain.reverse()
        starts = net is not None and ("PIN", f"scan_in[{index}]") in design["nets"].get(net, [])
        check(bool(chain) and starts, f"chain {index}: scan_in[{index}] through {len(chain)} flip-flops to scan_out[{index}]")
        if not chain:
            continue
        clocks = {clock_of(name) for name in chain}
        wanted = "ring_clk" if index == SCAN_CHAINS - 1 else "clk_core"
        check(clocks == {wanted}, f"chain {index} clocked by {', '.join(sorted(str(clock) for clock in clocks))}, target {wanted}")
        check(not FIRST_STAGE.search(chain[-1]), f"chain {index} ends on {chain[-1]}, not a synchronizer's first stage")
        lengths[index] = len(chain)
    check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} flip-flops on the chains")
    core = [lengths.get(index, 0) for index in range(SCAN_CHAINS - 1)]
    check(max(core) - min(core) <= 1, f"chains 0 to {SCAN_CHAINS - 2} balanced, {min(core)} to {max(core)} flip-flops")


def report():
    if failures:
        print(f"{len(failures)} floorplan checks failed")
        return 1
    print("floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
