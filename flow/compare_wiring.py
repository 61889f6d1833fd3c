#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTE_START = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+")


class Failure(Exception):
    pass


# VIAS
# A via's cut layer comes from the DEF's own VIAS section or from the
# technology LEF.
def read_lef_vias(paths):
    layer_types = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and via is None:
                layer_types[layer] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    cuts = {}
    for name, layers in vias.items():
        cut = [layer for layer in layers if layer_types.get(layer) == "CUT"]
        if len(cut) == 1:
            cuts[name] = cut[0]
    return cuts, layer_types


def read_def(path, lef_cuts):
    text = open(path, errors="replace").read()
    cuts = dict(lef_cuts)
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "+ LAYERS" in statement:
                layers = statement.split("+ LAYERS")[1].split()[:3]
                cuts[words[1]] = layers[1]
            elif "+ RECT" in statement:
                found = re.findall(r"\+ RECT (\S+)", statement)
                cut = sorted({layer for layer in found if layer in CUT_LAYERS})
                if len(cut) == 1:
                    cuts[words[1]] = cut[0]
    wiring = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise Failure(f"{path} has no {section} section")
        for statement in match.group(1).split(";"):
            statement = " ".join(statement.split())
            if not statement.startswith("- "):
                if statement:
                    raise Failure(f"{path}: unparsed statement in {section}: {statement[:80]}")
                continue
            name = statement.split()[1]
            key = (section, name)
            wiring[key] = parse_routes(statement, cuts, path, name)
    return wiring


def parse_routes(statement, cuts, path, name):
    elements = Counter()
    starts = [match for match in ROUTE_START.finditer(statement)]
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(statement)
        body = statement[start.end():end]
        body = re.split(r"\s\+\s(?!SHAPE|MASK)", body)[0]
        words = body.split()
        if not words:
            continue
        layer = words[0]
        rest = " ".join(words[1:])
        points = POINT.findall(rest)
        tail = POINT.sub(" ", rest).split()
        vias = [word for word in tail if word in cuts]
        segment = " ".join(f"{x},{y}" for x, y in points)
        if len(points) > 1 or "RECT" in tail:
            elements[(layer, "wire", segment + " " + " ".join(word for word in tail if word not in cuts))] += 1
        for via in vias:
            elements[(cuts[via], "via", f"{segment} {via}")] += 1
            elements[(layer, "pad", f"{segment} {via}")] += 1
    return elements


CUT_LAYERS = set()


def main():
    parser = argparse.ArgumentParser(description="Routing and cut layers whose wiring differs between two DEFs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", nargs="+", default=[])
    args = parser.parse_args()
    try:
        lef_cuts, layer_types = read_lef_vias(args.lef)
        CUT_LAYERS.update(layer for layer, kind in layer_types.items() if kind == "CUT")
        before = read_def(args.before, lef_cuts)
        after = read_def(args.after, lef_cuts)
    except (OSError, Failure) as error:
        print(f"compare_wiring: {error}")
        return 1

    nets = defaultdict(set)
    added = Counter()
    removed = Counter()
    for key in sorted(set(before) | set(after)):
        old = before.get(key, Counter())
        new = after.get(key, Counter())
        if old == new:
            continue
        for (layer, kind, _), count in (new - old).items():
            added[layer, kind] += count
            nets[layer].add(key)
        for (layer, kind, _), count in (old - new).items():
            removed[layer, kind] += count
            nets[layer].add(key)

    # A via's landing pads count on the layer below it, since they change
    # that layer's mask too.
    print(f"wiring of {args.after} against {args.before}")
    print(f"{'layer':8} {'nets':>5} {'wires +':>8} {'wires -':>8} {'vias +':>7} {'vias -':>7} {'pads +':>7} {'pads -':>7}  special nets")
    for layer in sorted(nets, key=lambda name: (layer_types.get(name, ""), name)):
        special = sorted(name for section, name in nets[layer] if section == "SPECIALNETS")
        counts = [added[layer, "wire"], removed[layer, "wire"], added[layer, "via"], removed[layer, "via"],
                  added[layer, "pad"], removed[layer, "pad"]]
        print(f"{layer:8} {len(nets[layer]):5d} " + " ".join(f"{count:7d}" for count in counts)
              + f"  {' '.join(special) or '-'}")
    changed = sorted(nets)
    print(f"changed layers: {' '.join(changed) if changed else 'none'}")
    all_nets = sorted({name for layer in nets for _, name in nets[layer]})
    print(f"nets with changed wiring: {len(all_nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
