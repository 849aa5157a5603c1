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


# Write the router's copy
# Every other net is marked special without guides, and its wires near the changed nets are held as
# obstructions, so the router routes the changed nets alone and rips up nothing else. The copy goes
# through DEF, since the router crashed on a routed database's stored access points.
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
    boxes = [iterm.getBBox() for name in touched for iterm in block.findNet(name).getITerms()]
    boxes += [bterm.getBBox() for name in touched for bterm in block.findNet(name).getBTerms()]
    window = (min(box.xMin() for box in boxes) - MARGIN_UM * dbu, min(box.yMin() for box in boxes) - MARGIN_UM * dbu,
              max(box.xMax() for box in boxes) + MARGIN_UM * dbu, max(box.yMax() for box in boxes) + MARGIN_UM * dbu)
    print(f"eco_route: {len(touched)} nets, obstruction window ({window[0] / dbu:.2f}, {window[1] / dbu:.2f}) to "
          f"({window[2] / dbu:.2f}, {window[3] / dbu:.2f}) um")

    def inside(shape):
        return shape[1] < window[2] and shape[3] > window[0] and shape[2] < window[3] and shape[4] > window[1]

    tech = db.getTech()
    obstructions = 0
    held = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        wire = net.getWire()
        if wire is not None:
            near = [shape for shape in wire_shapes(wire) if inside(shape)]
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
        stream.write(" ".join(str(value) for value in window) + "\n")
    odb.write_def(block, f"{scratch}/scratch.def")
    print(f"eco_route: {scratch}/scratch.def written for the router")


# Copy the routed wires into the rewired database
# Each wire must stay inside the window, where every other wire was held, and copy shape for shape.
def splice(rewired, nets_file, scratch, result):
    db, block = open_db(rewired)
    routed_block = open_db(f"{scratch}/routed.odb")[1]
    window = [int(value) for value in open(f"{scratch}/window.txt").read().split()]
    shapes_total = 0
    for name in read_nets(nets_file):
        route = routed_block.findNet(name).getWire()
        if route is None:
            fail(f"{name} was not routed")
        shapes = wire_shapes(route)
        outside = [shape for shape in shapes
                   if shape[1] < window[0] or shape[2] < window[1] or shape[3] > window[2] or shape[4] > window[3]]
        if outside:
            fail(f"{name} left the obstruction window: {outside[:3]}")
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
