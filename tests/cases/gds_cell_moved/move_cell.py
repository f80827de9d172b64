# Copy of a layout with one standard cell of the top moved by one site

import os
import re

import klayout.db as db

SITE_WIDTH = 0.054

layout = db.Layout()
layout.read(os.environ["SOURCE_GDS"])
top = layout.cell(os.environ["TOP"])

# Take the first logic cell, passing over fill, tap cells and vias
logic = re.compile(r"^(?!FILLER|TAPCELL|DECAP).*_ASAP7_75t_(R|L|SL)$")
instance = next(instance for instance in top.each_inst() if logic.match(layout.cell(instance.cell_index).name))
print(f"gds_cell_moved: moving {layout.cell(instance.cell_index).name} at {instance.dcplx_trans} "
      f"east by {SITE_WIDTH} um", flush=True)
instance.transform(db.Trans(db.Vector(int(round(SITE_WIDTH / layout.dbu)), 0)))
layout.write(os.environ["CHANGED_GDS"])
