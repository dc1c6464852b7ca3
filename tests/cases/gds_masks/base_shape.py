#!/usr/bin/env python3
# =============================================================================
# base_shape.py - a copy of a GDS with one shape added on Active
# =============================================================================

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
active = layout.layer(11, 0)
box = top.bbox()
centre = box.center()
top.shapes(active).insert(db.Box(centre.x, centre.y, centre.x + 100, centre.y + 100))
layout.write(target)
