# Copy of a layout with one instance of the top moved by one site

import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["SOURCE_GDS"])
top = layout.cell(os.environ["TOP"])
instance = next(iter(top.each_inst()))
print(f"top_changed: moving {layout.cell(instance.cell_index).name} at {instance.trans} east by 0.054 um")
instance.transform(db.Trans(db.Vector(int(round(0.054 / layout.dbu)), 0)))
layout.write(os.environ["CHANGED_GDS"])
