# Copy of a layout with two gaps under the rule drawn beside the die

import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["SOURCE_GDS"])
top = layout.cell(os.environ["TOP"])


def draw(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


# Two V4 cuts 24 nm apart, where the rule asks for 33 nm
draw(45, -5.000, -5.000, -4.976, -4.976)
draw(45, -4.952, -5.000, -4.928, -4.976)

# Two M2 line ends 25 nm apart on one track, where the rule for two short edges asks for 31 nm
draw(20, -5.000, -6.009, -4.800, -5.991)
draw(20, -4.775, -6.009, -4.575, -5.991)

# An M3 pad side of 34 nm 21 nm from a wire, a class of the stock block's that is counted only
draw(30, -5.000, -7.000, -4.982, -6.000)
draw(30, -4.961, -6.517, -4.871, -6.483)
print("gds_gap_under_rule: drew a V4 gap of 24 nm, an M2 line-end gap of 25 nm and an M3 pad gap of 21 nm "
      "beside the die", flush=True)
layout.write(os.environ["CHANGED_GDS"])
