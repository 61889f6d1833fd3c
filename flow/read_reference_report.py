import argparse
import filecmp
import re
import sys

CORNERS = ("slow", "fast")
CHECKS = ("setup", "recovery", "removal", "hold")

parser = argparse.ArgumentParser(description="Read back the reference's timing report.")
parser.add_argument("report")
parser.add_argument("--netlist", required=True, help="the netlist that the report must be about")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"read_reference_report: {arguments.report}: {message}")


# REPORT
# Every line must be one of the report's known forms.
header = {}
rows = {}
hold_types = {}
verdict = None
corner = None
with open(arguments.report) as report:
    for number, line in enumerate(report, 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if match := re.fullmatch(r"(netlist|constraints|cells|clocks)\s+(.+)", line):
            header[match[1]] = match[2]
        elif re.fullmatch(r"corner\s+check\s+endpoints\s+failing\s+worst_ns\s+tns_ns", line):
            continue
        elif match := re.fullmatch(r"(\w+)\s+(\w+)\s+(\d+)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)", line):
            rows[match[1], match[2]] = (int(match[3]), int(match[4]), float(match[5]), float(match[6]))
        elif match := re.fullmatch(r"(\w+)\s+(\w+)\s+missing", line):
            fail(f"line {number}: {match[1]} {match[2]} has no path")
        elif match := re.fullmatch(r"hold failures at (\w+): (\d+) pin types", line):
            corner = match[1]
            hold_types[corner] = int(match[2])
        elif re.fullmatch(r"  \S+\s+\d+\s+-?\d+\.\d+", line) and corner:
            continue
        elif match := re.fullmatch(r"TIMING (PASS|FAIL)(: .*)?", line):
            verdict = match[1]
        else:
            fail(f"line {number} is not understood: {line!r}")

# CONTENT
for key in ("netlist", "constraints", "cells", "clocks"):
    if key not in header:
        fail(f"no {key} line")
if not filecmp.cmp(header["netlist"], arguments.netlist, shallow=False):
    fail(f"the report is about {header['netlist']}, which differs from {arguments.netlist}")
missing = [f"{corner} {check}" for corner in CORNERS for check in CHECKS if (corner, check) not in rows]
if missing:
    fail(f"no slack for {', '.join(missing)}")
if sorted(hold_types) != sorted(CORNERS):
    fail(f"hold failures are listed for {sorted(hold_types)}, expected {list(CORNERS)}")
if verdict != "PASS":
    fail(f"the verdict is {verdict}")
for corner in CORNERS:
    for check in CHECKS[:3]:
        if rows[corner, check][2] < 0:
            fail(f"{corner} {check} slack {rows[corner, check][2]} ns with a PASS verdict")

print(f"read_reference_report: {arguments.report}, {header['cells']} cells, {header['constraints']}: "
      + "; ".join(f"{corner} setup {rows[corner, 'setup'][2]:+.3f}, recovery {rows[corner, 'recovery'][2]:+.3f}, "
                  f"removal {rows[corner, 'removal'][2]:+.3f}, hold {rows[corner, 'hold'][2]:+.3f} ns"
                  for corner in CORNERS))
