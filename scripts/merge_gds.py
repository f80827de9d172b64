# GDS of a routed level

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def macro_names(lef):
    with open(lef) as source:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", source.read(), re.M))


top_name = os.environ["TOP"]
lefs = os.environ["LEFS"].split()
cell_files = os.environ["CELL_GDS"].split()
empty_allowed = set(os.environ.get("EMPTY_CELLS", "").split())

# Read the DEF with the platform's layer map and every LEF by its full path
technology = db.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no cell {top_name}")
print(f"gds: read {os.environ['DEF']}, {top.child_instances()} instances")

# Empty the cells that the LEFs drew, so that only their own layouts fill them
masters = set().union(*(macro_names(lef) for lef in lefs))
used = {layout.cell(index).name for index in top.each_child_cell()}
for name in used & masters:
    layout.cell(name).clear()

# Fill the cells from the kit's layouts, then from the partitions', which replace them whole
for path in cell_files:
    reader = db.LoadLayoutOptions()
    reader.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, reader)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.prune_cell()

# Stop on a cell left without a layout, other than the macros that have none
empty = sorted(name for name in used & masters if layout.cell(name).is_empty() and name not in empty_allowed)
if empty:
    fail(f"cells without a layout: {', '.join(empty[:10])}")
for name in sorted(used & empty_allowed):
    print(f"gds: {name} has no layout in the kit and stays a black box")

# Write without time stamps, so that the same layout gives the same bytes in every build
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], options)
print(f"gds: wrote {os.environ['GDS']}, {len(used)} cells")
