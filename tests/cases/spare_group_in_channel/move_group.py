# Spare group moved into a channel of the top

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import def_reader

source, changed, group, names_file = sys.argv[1:5]
partition_lefs = sys.argv[5:]

# Partitions from left to right
blocks = def_reader.read_lefs(partition_lefs)
layout = def_reader.read_def(source)
units = layout.units
partitions = sorted((def_reader.box(component, blocks[component.cell], units), name)
                    for name, component in layout.components.items() if component.cell in blocks)
pairs = [(left, right) for left, right in zip(partitions, partitions[1:])
         if left[0][2] < right[0][0] and max(left[0][1], right[0][1]) < min(left[0][3], right[0][3])]
if not pairs:
    print(f"move_group: no two partitions side by side with a gap in {source}")
    sys.exit(1)
(left, left_name), (right, right_name) = pairs[0]

# One cell a row, from the middle of the gap, in rows both partitions cover
site, row_height, row_start = 54, 270, 540
x = ((left[2] + right[0]) // 2 - 810 - row_start) // site * site + row_start
row = (max(left[1], right[1]) - row_start) // row_height + 20
prefix = f"spare_g{group}_"
moved = []


def place(match):
    global row
    moved.append(match.group(2))
    orientation = "N" if row % 2 == 0 else "FS"
    y = row_start + row * row_height
    row += 2
    return f"{match.group(1)}( {x} {y} ) {orientation}"


with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(\n\s*- (" + re.escape(prefix) + r"\S+) \S+[^;]*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \) \w+")
text = pattern.sub(place, text)
if not moved:
    print(f"move_group: no placed cell of group {group} in {source}")
    sys.exit(1)
with open(changed, "w") as handle:
    handle.write(text)
with open(names_file, "w") as handle:
    handle.write("\n".join(moved) + "\n")
print(f"move_group: moved {len(moved)} cells of group {group} to x {x / units:.3f} um, between {left_name} "
      f"({left[2] / units:.3f} um) and {right_name} ({right[0] / units:.3f} um)")
