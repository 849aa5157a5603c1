# ECO 1 nets for the layout picture

import os

import odb

out = os.environ["CSV"]
flops = {"culled_event": "u_core_regs.culled_event$_SDFF_PN0_", "patch_culled": "u_patch_in.patch_culled$_SDFF_PN0_"}
moved = ["_090449_", "_090447_", "_090441_", "_090357_"]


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


# Write the wires of both nets before and after, then the cells around them
with open(out, "w") as stream:
    for stage, path in (("before", os.environ["START"]), ("after", os.environ["DB"])):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        if stage == "before":
            stream.write(f"dbu,{block.getDbUnitsPerMicron()}\n")
        for label, name in flops.items():
            net = block.findInst(name).findITerm("QN").getNet()
            for layer, x1, y1, x2, y2 in shapes_of(net.getWire()):
                stream.write(f"wire,{stage},{label},{layer},{x1},{y1},{x2},{y2}\n")
        if stage == "after":
            for inst in block.getInsts():
                box = inst.getBBox()
                kind = "flop" if inst.getName() in flops.values() else "moved" if inst.getName() in moved else "cell"
                if inst.getMaster().getName().startswith(("FILLER", "TAPCELL")):
                    continue
                stream.write(f"{kind},{inst.getName()},{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}\n")
print(f"wrote {out}")
