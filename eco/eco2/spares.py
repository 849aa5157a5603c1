# Spare cells left near the ready ports

import collections
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Group the spare gates by their place in the grid, and mark those in use
groups = collections.defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_") and not name.startswith("spare_tie"):
        group = "_".join(name.split("_")[1:3])
        x, y = inst.getLocation()
        used = inst.findITerm("Y").getNet() is not None
        groups[group].append((inst.getMaster().getName().split("_")[0], used, x / dbu, y / dbu))

# List the four nearest groups to each port, by distance from the pin to the group's centre
for port in ["patch_ready", "apb_pready"]:
    box = block.findBTerm(port).getBBox()
    px, py = box.xCenter() / dbu, box.yCenter() / dbu
    rows = []
    for group, cells in groups.items():
        cx = sum(cell[2] for cell in cells) / len(cells)
        cy = sum(cell[3] for cell in cells) / len(cells)
        rows.append((abs(cx - px) + abs(cy - py), group, [cell[0] for cell in cells if not cell[1]],
                     [cell[0] for cell in cells if cell[1]]))
    for distance, group, free, used in sorted(rows)[:4]:
        print(f"{port}: group {group} at {distance:.0f} um, free {' '.join(sorted(free))}, "
              f"used {' '.join(used) or 'none'}")
free = sum(1 for cells in groups.values() for cell in cells if not cell[1])
used = sum(1 for cells in groups.values() for cell in cells if cell[1])
print(f"spare gates: {free} free, {used} in use")
