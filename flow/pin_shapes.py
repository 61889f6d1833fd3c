import re
import sys
import pya


# KLayout ends with status 0 on SystemExit with a message, so a fault is
# printed and the script exits with a number.
def fail(message):
    print(f"pin shapes: {message}", file=sys.stderr)
    sys.exit(1)


# LAYERS
with open(tech_file) as tech:
    layer_map = dict((name, (int(layer), int(datatype)))
                     for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech.read()))

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

# SUPPLY PINS
# The layout pins each supply strap only at its west and east ends. Each
# pin shape on the supply layer is widened to the whole strap under it, so
# that the GDS pins the same metal as the abstract, and the strap keeps a
# label at each end, where the chip's grid joins it.
supply_pin = layout.layer(*layer_map[f"{supply_layer}.pin"])
supply_label = layout.layer(*layer_map[f"{supply_layer}.label"])
straps = pya.Region(top.shapes(layout.layer(*layer_map[f"{supply_layer}.drawing"]))).merged()

nets = {}
for shape in top.shapes(supply_label).each():
    if shape.is_text():
        position = shape.text_pos
        nets[position.x, position.y] = shape.text_string

strap_nets = {}
for shape in top.shapes(supply_pin).each():
    pin = pya.Region(shape.bbox())
    under = straps.interacting(pin)
    if under.count() != 1 or not under[0].is_box():
        fail(f"{supply_layer} pin {shape.bbox()} lies on {under.count()} straps, expected one box")
    strap = under[0].bbox()
    names = {name for (x, y), name in nets.items() if strap.contains(pya.Point(x, y))}
    if len(names) != 1:
        fail(f"{supply_layer} strap {strap} has the labels {sorted(names)}")
    name = names.pop()
    if strap_nets.setdefault((strap.left, strap.bottom, strap.right, strap.top), name) != name:
        fail(f"the strap {strap} is pinned as {strap_nets[strap]} and {name}")

if not strap_nets:
    fail(f"no {supply_layer} pin in {top.name}")
top.shapes(supply_pin).clear()
top.shapes(supply_label).clear()
for (left, bottom, right, top_edge), name in sorted(strap_nets.items()):
    top.shapes(supply_pin).insert(pya.Box(left, bottom, right, top_edge))
    middle = (bottom + top_edge) // 2
    half = (top_edge - bottom) // 2
    top.shapes(supply_label).insert(pya.Text(name, pya.Trans(pya.Point(left + half, middle))))
    top.shapes(supply_label).insert(pya.Text(name, pya.Trans(pya.Point(right - half, middle))))
print(f"pin shapes: {len(strap_nets)} {supply_layer} straps of {top.name} pinned over their whole length")

# PIN SHAPES
# The top cell's pin shapes are streamed on datatype 16 only. The same
# shapes go onto the drawing datatype 20 of their layer, so that the decks
# count them as metal. The kit's cells are left as they are.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()

if copied == 0:
    fail(f"no shapes on datatype 16 in {top.name}")
layout.write(out_gds)
print(f"pin shapes: {copied} shapes of {top.name} copied from datatype 16 to 20")
