#!/usr/bin/env python3
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# the logic cell nearest the lower left corner moves one site (0.46 um) east
skip = ("fill", "tap", "decap", "diode")
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sky130_fd_sc_hd__") and not any(word in name for word in skip):
        box = instance.bbox()
        candidates.append((box.bottom, box.left, name, instance))
if not candidates:
    sys.exit(f"no standard cell instance in {source}")
bottom, left, name, instance = min(candidates, key=lambda item: item[:3])
instance.transform(db.Trans(db.Vector(460, 0)))
layout.write(target)
print(f"moved {name} at ({left * layout.dbu:.3f}, {bottom * layout.dbu:.3f}) um by 0.46 um east into {target}")
