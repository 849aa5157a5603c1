# ECO route of changed nets against held wires

import os
import sys

import odb

# Room around the changed nets in which other wires are kept as obstructions for the router
MARGIN_UM = 15


def fail(message):
    print(f"eco_route: {message}")
    sys.exit(1)


def open_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                bbox = via.getBBox()
                dx = shape.xMin() - bbox.xMin()
                dy = shape.yMin() - bbox.yMin()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), box.xMin() + dx, box.yMin() + dy, box.xMax() + dx,
                                   box.yMax() + dy))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                               shape.yMax()))
    return sorted(shapes)


def read_nets(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        fail(f"no net named in {path}")
    return names


def inside(shape, box):
    return shape[1] < box[2] and shape[3] > box[0] and shape[2] < box[3] and shape[4] > box[1]


def within(shape, box):
    return shape[1] >= box[0] and shape[2] >= box[1] and shape[3] <= box[2] and shape[4] <= box[3]


# Write the router's copy
# Every other net is marked special without guides, and its wires near the changed nets are held as
# obstructions, so the router routes the changed nets alone and rips up nothing else. Each changed net
# gets a window of its own, because a timing ECO changes nets all over the block and one window around
# them all would hold nearly every wire. The copy goes through DEF, since the router crashed on a routed
# database's stored access points.
def prepare(rewired, nets_file, scratch):
    db, block = open_db(rewired)
    touched = read_nets(nets_file)
    for name in touched:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in {rewired}")
        if net.getWire() is not None:
            fail(f"{name} still has its wires; the ECO must remove them")

    dbu = block.getDbUnitsPerMicron()
    margin = MARGIN_UM * dbu
    windows = []
    for name in touched:
        net = block.findNet(name)
        boxes = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if not boxes:
            fail(f"{name} has no pin")
        windows.append((min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                        max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin))
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in windows) / dbu / dbu
    print(f"eco_route: {len(touched)} nets, {len(windows)} obstruction windows of {area:.0f} um2 in all")

    tech = db.getTech()
    touched_names = set(touched)
    obstructions = 0
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched_names:
            continue
        wire = net.getWire()
        if wire is not None:
            shapes = wire_shapes(wire)
            near = []
            if shapes:
                extent = ("", min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
                          max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
                nearby = [box for box in windows if inside(extent, box)]
                near = [shape for shape in shapes if any(inside(shape, box) for box in nearby)]
            for layer, x1, y1, x2, y2 in near:
                odb.dbObstruction_create(block, tech.findLayer(layer), x1, y1, x2, y2)
            obstructions += len(near)
            held += 1 if near else 0
            odb.dbWire_destroy(wire)
        net.clearGuides()
        net.setSpecial()
    for name in touched:
        block.findNet(name).clearGuides()
    print(f"eco_route: {held} nets near the change held as {obstructions} obstructions")
    os.makedirs(scratch, exist_ok=True)
    with open(f"{scratch}/window.txt", "w") as stream:
        for box in windows:
            stream.write(" ".join(str(value) for value in box) + "\n")
    odb.write_def(block, f"{scratch}/scratch.def")
    print(f"eco_route: {scratch}/scratch.def written for the router")


# Copy the routed wires into the rewired database
# Each shape must lie inside a window, where every other wire was held, and each wire must copy shape
# for shape.
def splice(rewired, nets_file, scratch, result):
    db, block = open_db(rewired)
    routed_block = open_db(f"{scratch}/routed.odb")[1]
    windows = [[int(value) for value in line.split()] for line in open(f"{scratch}/window.txt") if line.strip()]
    shapes_total = 0
    for name in read_nets(nets_file):
        routed_net = routed_block.findNet(name)
        route = routed_net.getWire() if routed_net is not None else None
        if route is None:
            fail(f"{name} was not routed")
        shapes = wire_shapes(route)
        outside = [shape for shape in shapes if not any(within(shape, box) for box in windows)]
        if outside:
            fail(f"{name} left the obstruction windows: {outside[:3]}")
        if block.findNet(name).getWire() is not None:
            fail(f"{name} still has its old wire")
        wire = odb.dbWire_create(block.findNet(name))
        wire.append(route)
        if wire_shapes(wire) != shapes:
            fail(f"the copy of {name} differs from its route")
        shapes_total += len(shapes)
        print(f"eco_route: {name} routed, {len(shapes)} shapes")
    odb.write_db(db, result)
    print(f"eco_route: {result} written, {shapes_total} shapes spliced")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        fail("usage: eco_route.py prepare REWIRED_DB NETS_FILE SCRATCH | splice REWIRED_DB NETS_FILE SCRATCH RESULT_DB")


main()
