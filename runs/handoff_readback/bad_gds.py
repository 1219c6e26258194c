import sys

import klayout.db as db

# A block with one shape on the given layer/datatype, beside a Metal1 shape.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("nr3d")
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))
if len(sys.argv) > 2:
    layer, datatype = (int(part) for part in sys.argv[2].split("/"))
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(2000, 0, 3000, 1000))
layout.write(sys.argv[1])
