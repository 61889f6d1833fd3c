import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def fail(message):
    sys.exit(f"compare_abstract: {message}")


# LEF
def read_abstract(path, macro):
    """Outline in microns and {pin: [(layer, (x0, y0, x1, y1))]} of one macro."""
    size = None
    origin = (0.0, 0.0)
    pins = defaultdict(list)
    pin = None
    layer = None
    inside = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                pins[pin].append((layer, (x0, y0, x1, y1)))
            elif pin is not None and words[0] in ("POLYGON", "PATH", "VIA"):
                fail(f"{path}:{number}: pin {pin} has a {words[0]}, which this comparison does not read")
            elif words[:2] == ["END", pin]:
                pin = None
    if not inside or size is None:
        fail(f"{path} holds no macro {macro} with a size")
    if origin != (0.0, 0.0):
        fail(f"{path}: macro {macro} has its origin at {origin}")
    return size, pins


# GDS
def read_layout(path, macro, layers, boundary_layer):
    """Outline in database units and {pin: [(layer, box)]} from the pin shapes and labels of the top cell."""
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        fail(f"{path} has the top cells {tops}, expected {macro}")
    top = layout.top_cell()

    outline = [shape.bbox() for shape in top.shapes(layout.layer(*boundary_layer)).each()]
    if len(outline) != 1:
        fail(f"{path}: {macro} has {len(outline)} boundary shapes, expected one")

    pins = defaultdict(list)
    for name, (pin_layer, label_layer) in layers.items():
        boxes = []
        for shape in top.shapes(layout.layer(*pin_layer)).each():
            if not shape.is_box():
                fail(f"{path}: a {name} pin shape of {macro} is not a rectangle: {shape}")
            boxes.append(shape.box)
        labels = [(shape.text_string, shape.text_pos) for shape in top.shapes(layout.layer(*label_layer)).each()
                  if shape.is_text()]
        names = [set() for box in boxes]
        for text, position in labels:
            under = [index for index, box in enumerate(boxes) if box.contains(position)]
            if not under:
                fail(f"{path}: the {name} label {text} at {position} lies on no pin shape")
            for index in under:
                names[index].add(text)
        for box, found in zip(boxes, names):
            if len(found) != 1:
                fail(f"{path}: the {name} pin shape {box} has the labels {sorted(found)}")
            pins[found.pop()].append((name, box))
    return outline[0], layout.dbu, pins


# LAYER MAP
def layer_map(path):
    with open(path) as tech:
        return dict((name, (int(layer), int(datatype)))
                    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech.read()))


parser = argparse.ArgumentParser(description="Compare an abstract's pins and outline with its GDS.")
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--macro", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--layers", nargs="+", required=True, help="routing layers that may hold pins")
arguments = parser.parse_args()

mapping = layer_map(arguments.tech)
try:
    layers = {name: (mapping[f"{name}.pin"], mapping[f"{name}.label"]) for name in arguments.layers}
    boundary = mapping["prBoundary.boundary"]
except KeyError as missing:
    fail(f"{arguments.tech} maps no layer {missing}")

size, abstract_pins = read_abstract(arguments.lef, arguments.macro)
outline, dbu, layout_pins = read_layout(arguments.gds, arguments.macro, layers, boundary)


def units(value):
    return int(round(value / dbu))


faults = []
expected = db.Box(0, 0, units(size[0]), units(size[1]))
if outline != expected:
    faults.append(f"outline {outline} in the GDS against {expected} in the abstract")

# PINS
# Every pin must have the same shapes on the same layers in both, compared
# exactly in database units.
for pin in sorted(set(abstract_pins) | set(layout_pins)):
    if pin not in layout_pins:
        faults.append(f"{pin} is in the abstract only")
        continue
    if pin not in abstract_pins:
        faults.append(f"{pin} is in the GDS only")
        continue
    lef_shapes = sorted((layer, units(x0), units(y0), units(x1), units(y1))
                        for layer, (x0, y0, x1, y1) in abstract_pins[pin])
    gds_shapes = sorted((layer, box.left, box.bottom, box.right, box.top) for layer, box in layout_pins[pin])
    if lef_shapes != gds_shapes:
        only_lef = sorted(set(lef_shapes) - set(gds_shapes))
        only_gds = sorted(set(gds_shapes) - set(lef_shapes))
        faults.append(f"{pin}: {len(lef_shapes)} shapes in the abstract, {len(gds_shapes)} in the GDS, "
                      f"abstract only {only_lef[:2]}, GDS only {only_gds[:2]}")
    for layer, *_ in lef_shapes:
        if layer not in layers:
            faults.append(f"{pin} has a shape on {layer}, which is not a routing layer")

shapes = sum(len(found) for found in abstract_pins.values())
by_layer = defaultdict(int)
for found in abstract_pins.values():
    for layer, _ in found:
        by_layer[layer] += 1
print(f"compare_abstract: {arguments.macro} {size[0]:.2f} x {size[1]:.2f} um, {len(abstract_pins)} pins with {shapes} shapes "
      f"({', '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items()))}) in {arguments.lef}, "
      f"{len(layout_pins)} pins in {arguments.gds}")
if faults:
    for fault in faults[:20]:
        print(f"compare_abstract: {fault}", file=sys.stderr)
    fail(f"{len(faults)} differences between the abstract and the GDS")
