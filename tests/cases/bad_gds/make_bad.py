"""Writes a copy of a GDS with a 0.5 um square added on Active, M2 and M5."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
for layer in (11, 20, 50):
    layout.top_cell().shapes(layout.layer(layer, 0)).insert(db.DBox(100, 70, 100.5, 70.5))
layout.write(sys.argv[2])
