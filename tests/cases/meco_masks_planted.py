import sys

import klayout.db as db

# a copy of a GDS with one 1 um square added to M8 (80/0) in the top cell, away from the straps' ends
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
layer = layout.layer(80, 0)
top.shapes(layer).insert(db.DBox(100.0, 70.0, 101.0, 71.0))
layout.write(target)
