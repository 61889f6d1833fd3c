import sys

import pya

# The GDS writer stamps the library and every cell with the time of writing.
# Written again without those records, a layout gives the same file each
# time, so its checksum can be held like the DEF's.
layout = pya.Layout()
layout.read(in_gds)
if layout.top_cells() == []:
    sys.exit(f"gds without dates: {in_gds} has no top cell")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print(f"gds without dates: {out_gds} written, {layout.cells()} cells")
