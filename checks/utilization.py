#!/usr/bin/env python3
import argparse
import os
import re
import sys

START_PCT = 45.0
START_TOLERANCE_PCT = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
FILL = re.compile(r"__(fill|decap|fakediode)_\d+$")
CELL = re.compile(r"^\s*(sky130_\w+)\s+\\?\S+\s*\(", re.M)


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    statement = ""
    for line in open(path, errors="replace"):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = float(text.split()[3])
        elif text.startswith("ROW "):
            words = text.split()
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
        elif text.startswith("COMPONENTS "):
            in_components = True
        elif text.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            statement += " " + text
            if statement.rstrip().endswith(";"):
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    fail(f"unparsed component in {path}: {statement.strip()[:80]}")
                placed = "PLACED" in words or "FIXED" in words
                components.append((words[1], words[2], placed))
                statement = ""
    if units is None or not rows or not components:
        fail(f"{path} has no units, rows or components")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description="Utilization of the placed design against its starting figure.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist the core was sized for")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    args = parser.parse_args()

    missing = [path for path in [args.def_file, args.netlist] + args.lef if not os.path.exists(path)]
    if missing:
        fail(f"missing {', '.join(missing)}")

    # CORE
    sizes = read_lef_sizes(args.lef)
    units, rows, components = read_def(args.def_file)
    site_sizes = {}
    for path in args.lef:
        site = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "SITE":
                site = words[1]
            elif site and len(words) >= 4 and words[0] == "SIZE":
                site_sizes[site] = (float(words[1]), float(words[3].rstrip(";")))
                site = None
    for site in {row[0] for row in rows}:
        if site not in site_sizes:
            fail(f"site {site} of the rows is in none of the LEFs")
    left = min(row[1] for row in rows) / units
    bottom = min(row[2] for row in rows) / units
    right = max(row[1] / units + row[3] * row[5] / units for row in rows)
    top = max(row[2] / units + site_sizes[row[0]][1] for row in rows)
    core_width = right - left
    core_height = top - bottom
    core_area = core_width * core_height

    # PLACED INSTANCES
    placed_area = 0.0
    macro_area = 0.0
    unplaced = 0
    unknown = set()
    for name, cell, placed in components:
        if cell not in sizes:
            unknown.add(cell)
            continue
        if FILL.search(cell):
            continue
        width, height = sizes[cell]
        placed_area += width * height
        if not cell.startswith("sky130_fd_sc_"):
            macro_area += width * height
        if not placed:
            unplaced += 1
    if unknown:
        fail(f"{len(unknown)} cells of the DEF are in none of the LEFs: {', '.join(sorted(unknown)[:5])}")

    # SYNTHESIZED CELLS
    netlist_cells = CELL.findall(open(args.netlist, errors="replace").read())
    if not netlist_cells:
        fail(f"no kit cells found in {args.netlist}")
    missing_cells = {cell for cell in netlist_cells if cell not in sizes}
    if missing_cells:
        fail(f"{len(missing_cells)} cells of the netlist are in none of the LEFs: {', '.join(sorted(missing_cells)[:5])}")
    synth_area = sum(sizes[cell][0] * sizes[cell][1] for cell in netlist_cells if not cell.startswith("sky130_sram"))
    start_pct = 100.0 * (synth_area + macro_area) / core_area
    placed_pct = 100.0 * placed_area / core_area
    aspect = core_width / core_height

    # VERDICT
    print(f"  core {core_width:.2f} x {core_height:.2f} um ({core_area:.0f} um2), aspect {aspect:.3f}:1")
    print(f"  synthesized cells {synth_area:.0f} um2 and macros {macro_area:.0f} um2: {start_pct:.2f}% at the start")
    print(f"  placed cells, taps and macros {placed_area:.0f} um2 in {len(components)} instances: {placed_pct:.2f}%")
    problems = []
    if abs(start_pct - START_PCT) > START_TOLERANCE_PCT:
        problems.append(f"starting utilization {start_pct:.2f}% against {START_PCT:.0f}%")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"core aspect {aspect:.3f}:1 against {ASPECT}:1")
    if unplaced:
        problems.append(f"{unplaced} instances are not placed")
    figure = f"placed {placed_pct:.1f}% of the core, {start_pct:.1f}% at the start against {START_PCT:.0f}%, aspect {aspect:.2f}:1"
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(figure)
    print(f"PASS utilization: {figure}")


if __name__ == "__main__":
    main()
