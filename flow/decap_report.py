#!/usr/bin/env python3
import argparse
import collections
import re
import sys

EPSILON_0 = 8.854e-12  # F/m
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEVICE = re.compile(r"^X\S*\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)\s+w=(\S+)\s+l=(\S+)", re.IGNORECASE)


def fail(message):
    print(f"decap_report: {message}", file=sys.stderr)
    sys.exit(1)


def spice_length(text):
    # The kit's cell netlists are written for a scale of 1e-6 on top of the
    # 'u' suffix, so 870000u is 0.87 um.
    match = re.fullmatch(r"([0-9.eE+-]+)u", text)
    if not match:
        fail(f"length {text} is not in the kit's form")
    return float(match.group(1)) * 1e-12


def read_devices(path, cells):
    devices = collections.defaultdict(list)
    cell = None
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            cell = words[1] if words[1] in cells else None
        elif words[0].lower() == ".ends":
            cell = None
        elif cell:
            match = DEVICE.match(line)
            if match:
                devices[cell].append((match.group(1), spice_length(match.group(2)), spice_length(match.group(3))))
    for cell in cells:
        if not devices.get(cell):
            fail(f"no devices of {cell} in {path}")
    return devices


def read_oxide(path, models):
    # The oxide thickness and permittivity of each device are those of the
    # first model card after its instance line in the kit's model file.
    lines = open(path, errors="replace").read().splitlines()
    oxide = {}
    for model in models:
        start = next((number for number, line in enumerate(lines) if line.startswith(f"M{model} ")), None)
        if start is None:
            fail(f"{model} is not defined in {path}")
        for line in lines[start:]:
            thickness = re.search(r"\btoxe\s*=\s*([0-9.eE+-]+)", line)
            if thickness:
                permittivity = re.search(r"\bepsrox\s*=\s*([0-9.eE+-]+)", line)
                oxide[model] = (float(thickness.group(1)), float(permittivity.group(1)) if permittivity else 3.9)
                break
        else:
            fail(f"no toxe for {model} in {path}")
    return oxide


def read_leakage(path, cells):
    text = open(path, errors="replace").read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?([a-z]+)W', text)
    if not unit:
        fail(f"no leakage_power_unit in {path}")
    scale = {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}[unit.group(1)]
    leakage = {}
    for cell in cells:
        match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{(.*?)\n\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)' % re.escape(cell), text, re.S)
        if not match:
            fail(f"no cell_leakage_power for {cell} in {path}")
        leakage[cell] = float(match.group(2)) * scale
    return leakage


def main():
    parser = argparse.ArgumentParser(description="Decap held by a placed layout, from the kit's cell netlists.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="decap cells")
    parser.add_argument("--spice", required=True, help="the kit's cell netlist")
    parser.add_argument("--models", required=True, help="the kit's transistor models")
    parser.add_argument("--liberty", required=True, help="typical Liberty for leakage")
    parser.add_argument("--group", nargs=2, action="append", default=[], metavar=("NAME", "PATTERN"),
                        help="cells whose surroundings are reported, by master or instance name (regular expression)")
    parser.add_argument("--bin", type=float, default=20.0, help="side of a density bin in um")
    args = parser.parse_args()

    # DEVICES
    devices = read_devices(args.spice, args.cells)
    oxide = read_oxide(args.models, sorted({model for cell in args.cells for model, _, _ in devices[cell]}))
    leakage = read_leakage(args.liberty, args.cells)
    capacitance = {}
    for cell in args.cells:
        capacitance[cell] = sum(width * length * EPSILON_0 * oxide[model][1] / oxide[model][0]
                                for model, width, length in devices[cell])

    # LAYOUT
    units = None
    counts = collections.Counter()
    bins = collections.defaultdict(float)
    group_bins = {name: set() for name, _ in args.group}
    patterns = [(name, re.compile(pattern)) for name, pattern in args.group]
    in_components = False
    parsed = 0
    for line in open(args.def_file, errors="replace"):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and line.lstrip().startswith("-"):
            match = COMPONENT.match(line)
            if not match:
                fail(f"unparsed component: {line.strip()[:80]}")
            parsed += 1
            name, cell, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            key = (int(x / units // args.bin), int(y / units // args.bin))
            if cell in capacitance:
                counts[cell] += 1
                bins[key] += capacitance[cell]
            for group, pattern in patterns:
                if pattern.search(cell) or pattern.search(name):
                    group_bins[group].add(key)
    if units is None or not parsed:
        fail(f"{args.def_file} has no units or no components")

    # TOTALS
    print(f"{'cell':<28}{'count':>9}{'gate um2':>10}{'fF/cell':>9}{'nF':>9}{'nW/cell':>9}{'uW':>9}")
    total_count = 0
    total_capacitance = 0.0
    total_leakage = 0.0
    for cell in args.cells:
        gate_area = sum(width * length for _, width, length in devices[cell]) * 1e12
        cell_capacitance = capacitance[cell] * counts[cell]
        cell_leakage = leakage[cell] * counts[cell]
        print(f"{cell:<28}{counts[cell]:>9}{gate_area:>10.3f}{capacitance[cell] * 1e15:>9.2f}"
              f"{cell_capacitance * 1e9:>9.3f}{leakage[cell] * 1e9:>9.4f}{cell_leakage * 1e6:>9.3f}")
        total_count += counts[cell]
        total_capacitance += cell_capacitance
        total_leakage += cell_leakage
    print(f"{'total':<28}{total_count:>9}{'':>10}{'':>9}{total_capacitance * 1e9:>9.3f}{'':>9}{total_leakage * 1e6:>9.3f}")
    for model in sorted(oxide):
        thickness, permittivity = oxide[model]
        print(f"oxide {model}: toxe {thickness:.4g} m, epsrox {permittivity}, "
              f"{EPSILON_0 * permittivity / thickness * 1e3:.3f} fF/um2")

    # SURROUNDINGS
    area = args.bin * args.bin
    average = total_capacitance / max(len(bins), 1)
    print(f"decap per {args.bin:g} um bin, over the {len(bins)} bins that hold any: {average * 1e15:.0f} fF")
    for group, keys in group_bins.items():
        if not keys:
            fail(f"no cell matches the group {group}")
        held = sum(bins.get(key, 0.0) for key in keys)
        print(f"  {group:<24} {len(keys):>5} bins, {held * 1e12:8.1f} pF, "
              f"{held / len(keys) * 1e15:6.0f} fF per bin ({held / len(keys) / area * 1e15:.2f} fF/um2)")


if __name__ == "__main__":
    main()
