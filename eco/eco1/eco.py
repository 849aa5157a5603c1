# ECO 1 on the routed database

import os
import sys

import odb

build = os.environ["BUILD"]
start = os.environ["ECO_START"]
step = sys.argv[1]
scratch_def = f"{build}/objects/5_eco_scratch.def"
routed_db = f"{build}/objects/5_eco_scratch.odb"
rewired_db = f"{build}/objects/5_eco_rewired.odb"
old_flop = "u_core_regs.culled_event$_SDFF_PN0_"
new_flop = "u_patch_in.patch_culled$_SDFF_PN0_"
# Room around the two nets in which other wires are kept as obstructions for the router
margin_um = 15


def fail(message):
    print(f"ECO 1: {message}")
    sys.exit(1)


def output_net(block, name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    iterm = inst.findITerm("QN")
    if iterm is None or iterm.getNet() is None:
        fail(f"{name} has no QN net")
    return iterm.getNet()


# Move the culled counter's loads from culled_event to patch_culled
# Both are scan flops with only QN, so the nets carry the inverted events, and the counter's logic reads
# them in that sense. The next flop's scan input stays on culled_event, so its chain is kept.
def rewire(block, say):
    old_net = output_net(block, old_flop)
    new_net = output_net(block, new_flop)
    moved = [iterm for iterm in old_net.getITerms()
             if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"]
    if len(moved) != 4:
        fail(f"{len(moved)} counter loads on {old_net.getName()}, 4 expected")
    for iterm in moved:
        iterm.disconnect()
        iterm.connect(new_net)
        if say:
            print(f"ECO 1: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} moved from "
                  f"{old_net.getName()} (culled_event) to {new_net.getName()} (patch_culled)")
    for net in (old_net, new_net):
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    return [old_net.getName(), new_net.getName()]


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


def open_db(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def touched_nets(block):
    return [output_net(block, old_flop).getName(), output_net(block, new_flop).getName()]


# Rewire the start and write the router's copy
# In the copy, every other net near the two is held as obstructions and every other net is marked
# special without guides, so the router routes the two nets alone and rips up nothing else. The copy
# goes through DEF, since the router crashed on the start database's stored access points.
if step == "prepare":
    db, block = open_db(start)
    print(f"ECO 1: {start} opened")
    touched = rewire(block, True)
    odb.write_db(db, rewired_db)

    dbu = block.getDbUnitsPerMicron()
    boxes = [iterm.getBBox() for name in touched for iterm in block.findNet(name).getITerms()]
    window = (min(box.xMin() for box in boxes) - margin_um * dbu, min(box.yMin() for box in boxes) - margin_um * dbu,
              max(box.xMax() for box in boxes) + margin_um * dbu, max(box.yMax() for box in boxes) + margin_um * dbu)
    print(f"ECO 1: obstruction window ({window[0] / dbu:.2f}, {window[1] / dbu:.2f}) to "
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
    print(f"ECO 1: {held} nets near the change held as {obstructions} obstructions")
    with open(f"{build}/objects/5_eco_window.txt", "w") as stream:
        stream.write(" ".join(str(value) for value in window) + "\n")
    odb.write_def(block, scratch_def)
    print(f"ECO 1: {scratch_def} written for the router")

# Copy the two routed wires into the rewired database
elif step == "splice":
    db, block = open_db(rewired_db)
    routed, routed_block = open_db(routed_db)
    places = {inst.getName(): (inst.getLocation(), inst.getMaster().getName()) for inst in open_db(start)[1].getInsts()}
    window = [int(value) for value in open(f"{build}/objects/5_eco_window.txt").read().split()]
    dbu = block.getDbUnitsPerMicron()
    for name in touched_nets(block):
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
        print(f"ECO 1: {name} routed, {len(shapes)} shapes")

    # Check that no cell moved, changed or went
    changed = [name for name, (place, master) in places.items()
               if block.findInst(name) is None or block.findInst(name).getLocation() != place
               or block.findInst(name).getMaster().getName() != master]
    added = len(block.getInsts()) - len(places) + len([name for name in places if block.findInst(name) is None])
    if changed or added:
        fail(f"{len(changed)} cells moved, changed or removed, {added} added")
    odb.write_db(db, f"{build}/5_eco.odb")
    print(f"ECO 1: {build}/5_eco.odb written, two nets routed again, no cell changed")

else:
    fail(f"unknown step {step}")
