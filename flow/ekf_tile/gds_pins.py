# Tile GDS pin shapes

import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds pins: no cell {top_name} in {source}")

# KLayout writes the DEF's pin shapes on the pin datatype (251) alone. Copy them onto the drawn
# metal (datatype 0) as well, so that a wire of the top that ends on a pin meets metal.
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()
    print(f"gds pins: {shapes.size()} shapes copied from {info.layer}/251 to {info.layer}/0")
if copied == 0:
    sys.exit(f"gds pins: {source} has no pin shapes")

layout.write(target)
print(f"gds pins: wrote {target}")
