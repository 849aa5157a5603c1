# Spare gates near the ports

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
if not groups:
    raise SystemExit("report_spares: no spare gate in the database")

# Take one pin of each port bus, or the ports that PORTS names
families = collections.OrderedDict()
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    family = bterm.getName().split("[")[0]
    families.setdefault(family, bterm)
names = os.environ.get("PORTS", "").split()
ports = [block.findBTerm(name) for name in names] if names else list(families.values())

# List the two nearest groups to each port, by distance from the pin to the group's centre
print(f"{'port':<16} {'group':<7} {'um':>5}  free gates by type (in use)")
for bterm in ports:
    if bterm is None or not bterm.getBPins():
        raise SystemExit("report_spares: a port has no pin")
    box = bterm.getBBox()
    px, py = box.xCenter() / dbu, box.yCenter() / dbu
    rows = []
    for group, cells in groups.items():
        cx = sum(cell[2] for cell in cells) / len(cells)
        cy = sum(cell[3] for cell in cells) / len(cells)
        rows.append((abs(cx - px) + abs(cy - py), group, cells))
    for distance, group, cells in sorted(rows)[:2]:
        free = collections.Counter(cell[0] for cell in cells if not cell[1])
        used = [cell[0] for cell in cells if cell[1]]
        types = " ".join(f"{kind} {free[kind]}" for kind in sorted(free))
        print(f"{bterm.getName():<16} {group:<7} {distance:5.0f}  {types}" + (f" ({' '.join(used)})" if used else ""))

free = sum(1 for cells in groups.values() for cell in cells if not cell[1])
used = sum(1 for cells in groups.values() for cell in cells if cell[1])
kinds = collections.Counter(cell[0] for cells in groups.values() for cell in cells)
print(f"spare gates: {free} free, {used} in use, in {len(groups)} groups: " +
      ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)))
