import sys

import klayout.db as kdb

# Bad input of the fill check: a GDS with one drawn Metal1 shape and no fill.
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_empty")
top.shapes(layout.layer(8, 0)).insert(kdb.Box(0, 0, 10000, 1000))
layout.write(sys.argv[1])
