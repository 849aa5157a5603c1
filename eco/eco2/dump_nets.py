# ECO 2 nets and spares for the layout pictures

import os

import odb

out = os.environ["CSV"]
nets = open(os.environ["NETS"]).read().split()
used = ["spare_1_0_4", "spare_0_3_4"]


def shapes_of(wire):
    rows = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                rows.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return rows


# Write the changed nets' wires before and after, then the cells
with open(out, "w") as stream:
    for stage, path in (("before", os.environ["START"]), ("after", os.environ["DB"])):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        if stage == "before":
            stream.write(f"dbu,{block.getDbUnitsPerMicron()}\n")
        for name in nets:
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                continue
            for layer, x1, y1, x2, y2 in shapes_of(net.getWire()):
                stream.write(f"wire,{stage},{name},{layer},{x1},{y1},{x2},{y2}\n")
        if stage == "after":
            for inst in block.getInsts():
                if inst.getMaster().getName().startswith(("FILLER", "TAPCELL")):
                    continue
                name = inst.getName()
                kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
                box = inst.getBBox()
                stream.write(f"{kind},{name},{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}\n")
print(f"wrote {out}")
