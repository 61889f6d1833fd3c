import argparse
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"compare_lef: {message}")


# LEF
def read_lef(path, macro):
    """Lines, antenna lines and pin rectangles of one macro by part (a pin, OBS or the macro's own lines)."""
    parts = defaultdict(list)
    antenna = defaultdict(list)
    shapes = defaultdict(list)
    part = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
                part = macro
                continue
            if not inside:
                continue
            if words[:2] == ["END", macro]:
                break
            if words[0] == "PIN":
                part = words[1]
            elif words[0] == "OBS":
                part = "OBS"
            if words[0].startswith("ANTENNA"):
                antenna[part].append(line.strip())
            else:
                parts[part].append(line.strip())
            if words[0] == "RECT" and part not in ("OBS", macro):
                shapes[part].append(tuple(float(word) for word in words[1:5]))
    if not inside:
        fail(f"{path} holds no macro {macro}")
    return parts, antenna, shapes


def offset(before, after):
    """Distance in um between the first shapes of a pin, or None."""
    if not before or not after:
        return None
    return abs(after[0][0] - before[0][0]) + abs(after[0][1] - before[0][1])


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--macro", required=True)
parser.add_argument("--antenna-may-change", action="store_true")
parser.add_argument("--list", type=int, default=12)
args = parser.parse_args()

before, before_antenna, before_shapes = read_lef(args.before, args.macro)
after, after_antenna, after_shapes = read_lef(args.after, args.macro)

# PARTS
faults = []
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
if added:
    faults.append(f"{len(added)} parts only in {args.after}: {' '.join(added[:args.list])}")
if removed:
    faults.append(f"{len(removed)} parts only in {args.before}: {' '.join(removed[:args.list])}")
common = sorted(set(before) & set(after))
moved = [part for part in common if part in before_shapes and before_shapes[part] != after_shapes[part]]
changed = [part for part in common if part not in moved and before[part] != after[part]]
antenna = [part for part in sorted(set(before_antenna) | set(after_antenna))
           if before_antenna[part] != after_antenna[part]]

# REPORT
print(f"compare_lef: {args.macro} in {args.before} and {args.after}: {len(common)} parts in both, "
      f"{len(moved)} pins with other shapes, {len(changed)} other parts changed, "
      f"{len(antenna)} pins with other antenna figures")
moved_by = sorted(((offset(before_shapes[part], after_shapes[part]) or 0.0, part) for part in moved), reverse=True)
for distance, part in moved_by[:args.list]:
    print(f"  {part:24s} first shape {before_shapes[part][0][:2]} -> {after_shapes[part][0][:2]}, {distance:.2f} um")
if len(moved_by) > args.list:
    print(f"  ... {len(moved_by) - args.list} more, the smallest moved {moved_by[-1][0]:.2f} um")
for part in changed[:args.list]:
    print(f"  {part}: lines differ")
if moved:
    faults.append(f"{len(moved)} pins have other shapes")
if changed:
    faults.append(f"{len(changed)} parts differ: {' '.join(changed[:args.list])}")
if antenna and not args.antenna_may_change:
    faults.append(f"{len(antenna)} pins have other antenna figures")
if not args.antenna_may_change:
    with open(args.before, "rb") as first, open(args.after, "rb") as second:
        if first.read() != second.read() and not faults:
            faults.append("the files differ outside the macro's lines")

if faults:
    fail("; ".join(faults))
print("compare_lef: equal" + (" but for the antenna figures" if antenna else ""))
