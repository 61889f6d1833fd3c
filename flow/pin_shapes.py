import pya

# PIN SHAPES
# The top cell's pin shapes are streamed on datatype 16 only. The same
# shapes go onto the drawing datatype 20 of their layer, so that the decks
# count them as metal. The kit's cells are left as they are.
layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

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
    raise SystemExit(f"pin shapes: no shapes on datatype 16 in {top.name}")
layout.write(out_gds)
print(f"pin shapes: {copied} shapes of {top.name} copied from datatype 16 to 20")
