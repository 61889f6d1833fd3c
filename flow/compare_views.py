#!/usr/bin/env python3
import argparse
import sys

SIDES = ("view", "flat")
CHECKS = ("setup", "hold")


class Unreadable(Exception):
    pass


def read_slacks(path, side, corner, mode):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    heading = {}
    ports = {}
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        key = fields[0]
        if key in ("side", "corner", "mode") and len(fields) == 2 and not ports:
            heading[key] = fields[1]
        elif key == "port" and len(fields) == 4 and count is None:
            name = fields[1]
            if name in ports:
                raise Unreadable(f"{path} line {number}: {name} is listed twice")
            try:
                ports[name] = tuple(None if value == "none" else float(value) for value in fields[2:])
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read '{line}'")
        elif key == "ports" and len(fields) == 2 and count is None and fields[1].isdigit():
            count = int(fields[1])
        else:
            raise Unreadable(f"{path} line {number}: cannot read '{line}'")
    expected = {"side": side, "corner": corner, "mode": mode}
    if heading != expected:
        raise Unreadable(f"{path}: heading {heading} where {expected} was expected")
    if count is None:
        raise Unreadable(f"{path}: the port count at the end is missing")
    if count != len(ports) or not ports:
        raise Unreadable(f"{path}: {len(ports)} ports listed against a count of {count}")
    return ports


def compare_corner(corner, view_path, flat_path, bound, report, faults):
    view = read_slacks(view_path, "view", corner, "func")
    flat = read_slacks(flat_path, "flat", corner, "func")
    for name in sorted(set(view) ^ set(flat)):
        side = "view" if name in view else "flat"
        faults.append(f"{corner}: {name} is a port of the {side} side only")
    worst = {check: (0.0, "") for check in CHECKS}
    compared = 0
    for name in sorted(set(view) & set(flat)):
        timed = False
        for index, check in enumerate(CHECKS):
            view_slack = view[name][index]
            flat_slack = flat[name][index]
            if view_slack is None and flat_slack is None:
                continue
            if view_slack is None or flat_slack is None:
                side = "flat" if view_slack is None else "view"
                faults.append(f"{corner}: {name} {check} is timed on the {side} side only")
                continue
            timed = True
            gap = view_slack - flat_slack
            if abs(gap) > abs(worst[check][0]):
                worst[check] = (gap, name)
            if abs(gap) > bound:
                faults.append(f"{corner}: {name} {check} slack {view_slack:.4f} in the view against "
                              f"{flat_slack:.4f} flat, {gap * 1000:+.1f} ps")
        compared += timed
    if not compared:
        faults.append(f"{corner}: no port is timed on both sides")
    report.append(f"{corner:<14} {compared:>5}   {worst['setup'][0] * 1000:+7.1f} ps {worst['setup'][1]:<16}"
                  f" {worst['hold'][0] * 1000:+7.1f} ps {worst['hold'][1]}")


def flat_only(corner, path, report):
    slacks = read_slacks(path, "flat", corner, "shift")
    line = f"{corner:<14} {len(slacks):>5}"
    for index, check in enumerate(CHECKS):
        timed = [(values[index], name) for name, values in slacks.items() if values[index] is not None]
        if not timed:
            raise Unreadable(f"{path}: no port has a {check} slack")
        slack, name = min(timed)
        line += f"   {slack:+8.3f} ns {name:<16}"
    report.append(line.rstrip())


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the block's timing views with flat timing.")
    parser.add_argument("--bound", type=float, required=True, help="largest accepted slack difference (ns)")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "FLAT"),
                        help="a corner and its port slack files with the view and flat")
    parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("CORNER", "FLAT"),
                        help="a corner and its flat port slack file in scan shift")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = [f"Functional mode, view against flat, bound {args.bound * 1000:.1f} ps",
              "corner         ports   worst setup difference     worst hold difference"]
    faults = []
    try:
        for corner, view_path, flat_path in args.corner:
            compare_corner(corner, view_path, flat_path, args.bound, report, faults)
        if args.shift:
            report += ["", "Scan shift, flat only, since the views hold functional mode alone",
                       "corner         ports   worst setup                worst hold"]
        for corner, path in args.shift:
            flat_only(corner, path, report)
    except Unreadable as error:
        print(f"compare_views: {error}")
        sys.exit(1)

    print("\n".join(report))
    if faults:
        print(f"compare_views: {len(faults)} faults")
        print("\n".join(faults[:20]))
        sys.exit(1)
    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print(f"compare_views: {len(args.corner)} corners within {args.bound * 1000:.1f} ps")


if __name__ == "__main__":
    main()
