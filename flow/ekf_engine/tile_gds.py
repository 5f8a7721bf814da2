# Tile layout for the top's GDS merge

import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"tile gds: {source} has no cell {top_name}")

# The merge reads every GDS into one layout, where cells of one name add up. Empty the kit's cells,
# which the kit's own layouts fill again, and give the tile's vias names of their own, since the
# top's vias may bear the same names.
emptied = 0
renamed = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        cell.name = f"{top_name}_{cell.name}"
        renamed += 1
    else:
        cell.clear_shapes()
        emptied += 1

layout.write(target)
print(f"tile gds: {emptied} kit cells emptied and {renamed} vias renamed below {top_name}, wrote {target}")
