#!/usr/bin/env python3
"""Hand-off abstract and Liberty pins against the GDS"""

import re
import sys

import klayout.db as db

# Edge of each interface, as the floorplan places the pins
SIDES = [
    (r"patch_", "west"),
    (r"(point|tri)_", "east"),
    (r"(apb_|scan_|test_mode$|core_clk$|core_rst_n$)", "south"),
]
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLIES = {"VDD", "VSS"}
TOLERANCE = 0.001


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def layer_numbers(lyt):
    """GDS layer and datatype of each LEF layer's pins and labels, from the kit's layer map."""
    with open(lyt) as stream:
        text = stream.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(M\d)\.(?:PIN|LABEL) : (\d+)/(\d+)'", text):
        numbers.setdefault(name, set()).add((int(layer), int(datatype)))
    if not numbers:
        fail(f"no pin layers in {lyt}")
    return numbers


def read_gds(path, lyt):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None or top.name != "tessellator":
        fail(f"{path} has no single top cell tessellator")
    scale = layout.dbu
    pins, labels = {}, {}
    for name, pairs in layer_numbers(lyt).items():
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    position = shape.text_pos
                    labels.setdefault(shape.text_string, []).append((name, position.x * scale, position.y * scale))
                elif datatype != 2:
                    box = shape.bbox()
                    pins.setdefault(name, []).append((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
    outline = layout.find_layer(235, 0)
    if outline is None or top.shapes(outline).is_empty():
        fail(f"{path} has no die area shape (235/0)")
    box = top.shapes(outline).each().__next__().bbox()
    return (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale), pins, labels


def read_dump(path):
    size, obstructions, lef, liberty = None, [], {}, {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "size":
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin":
                name, direction, use, layer = fields[1:5]
                rect = tuple(float(value) for value in fields[5:9])
                lef.setdefault(name.strip("{}"), []).append((direction, use, layer, rect))
            elif fields[0] == "obs":
                obstructions.append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif fields[0] == "lib":
                liberty.setdefault(fields[1], {})[fields[2].strip("{}")] = fields[3]
            elif fields[0] != "class":
                fail(f"unparsed line in {path}: {line.strip()}")
    if size is None or not lef:
        fail(f"{path} holds no abstract")
    return size, obstructions, lef, liberty


def side(rect, width, height):
    left, bottom, right, top = rect
    if left <= TOLERANCE:
        return "west"
    if right >= width - TOLERANCE:
        return "east"
    if bottom <= TOLERANCE:
        return "south"
    if top >= height - TOLERANCE:
        return "north"
    return "inside"


def expected_side(name):
    for pattern, edge in SIDES:
        if re.match(pattern, name):
            return edge
    return None


def near(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def check_lef(size, obstructions, lef, outline, pins, labels):
    problems = []
    width, height = size
    if not near((0, 0, width, height), outline):
        problems.append(f"abstract size {width} x {height} differs from the GDS outline {outline}")

    signals = {name for name, shapes in lef.items() if shapes[0][1] == "SIGNAL"}
    gds_signals = set(labels) - SUPPLIES
    for name in sorted(signals - gds_signals):
        problems.append(f"{name} is in the abstract but has no label in the GDS")
    for name in sorted(gds_signals - signals):
        problems.append(f"{name} is labelled in the GDS but not in the abstract")

    # Compare each signal pin's layer, shape and side
    for name in sorted(signals & gds_signals):
        shapes = lef[name]
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} shapes in the abstract")
            continue
        direction, use, layer, rect = shapes[0]
        label_layer, x, y = labels[name][0]
        if label_layer != layer:
            problems.append(f"{name} is on {layer} in the abstract and on {label_layer} in the GDS")
            continue
        drawn = [box for box in pins.get(layer, []) if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
                 and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]
        if not drawn:
            problems.append(f"{name}: no {layer} pin shape under its GDS label at ({x:.3f}, {y:.3f})")
            continue
        if not any(near(rect, box) for box in drawn):
            problems.append(f"{name}: abstract {layer} {rect} differs from the GDS pin {drawn[0]}")
        lef_side = side(rect, width, height)
        gds_side = side(drawn[0], outline[2], outline[3])
        want = expected_side(name)
        if lef_side != gds_side:
            problems.append(f"{name} is on the {lef_side} edge in the abstract and the {gds_side} edge in the GDS")
        if want is None:
            problems.append(f"{name} belongs to no interface with a known edge")
        elif lef_side != want:
            problems.append(f"{name} is on the {lef_side} edge, its interface is on the {want} edge")
        if direction not in ("INPUT", "OUTPUT"):
            problems.append(f"{name} has direction {direction}")

    # Supply pins are the GDS pin shapes of their layer, and each net's label lies on its own shapes
    for supply in sorted(SUPPLIES):
        shapes = lef.get(supply, [])
        if not shapes:
            problems.append(f"{supply} is not a pin of the abstract")
            continue
        for direction, use, layer, rect in shapes:
            if use not in ("POWER", "GROUND"):
                problems.append(f"{supply} has use {use}")
            if not any(near(rect, box) for box in pins.get(layer, [])):
                problems.append(f"{supply} {layer} {rect} is not a pin shape in the GDS")
        for label_layer, x, y in labels.get(supply, []):
            if not any(layer == label_layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for _, _, layer, rect in shapes):
                problems.append(f"the GDS label {supply} at ({x:.3f}, {y:.3f}) lies on none of its abstract shapes")
        if supply not in labels:
            problems.append(f"{supply} has no label in the GDS")
    supply_shapes = sum(len(lef.get(supply, [])) for supply in SUPPLIES)
    supply_layers = {layer for supply in SUPPLIES for _, _, layer, _ in lef.get(supply, [])}
    drawn_supply = sum(len(pins.get(layer, [])) for layer in supply_layers)
    if supply_shapes != drawn_supply:
        problems.append(f"the abstract has {supply_shapes} supply shapes, the GDS {drawn_supply} pin shapes on {sorted(supply_layers)}")

    # Obstructions cover M1 to M7 over the outline
    blocked = {}
    for layer, rect in obstructions:
        blocked.setdefault(layer, []).append(rect)
    if sorted(blocked) != ROUTING:
        problems.append(f"obstructions are on {sorted(blocked)}, not on {ROUTING}")
    for layer in ROUTING:
        if not any(near(rect, (0, 0, width, height)) for rect in blocked.get(layer, [])):
            problems.append(f"the {layer} obstruction does not cover the outline")
    return problems, len(signals)


def check_liberty(lef, liberty, labels):
    problems = [] if liberty else ["the dump holds no Liberty"]
    signals = {name: shapes[0][0].lower() for name, shapes in lef.items() if shapes[0][1] == "SIGNAL"}
    supplies = {name for name, shapes in lef.items() if shapes[0][1] in ("POWER", "GROUND")}
    for library, pins in liberty.items():
        if not pins:
            problems.append(f"{library} has no pins")
        # write_timing_model lists the supplies as plain input pins
        for name in sorted(supplies - set(pins)):
            problems.append(f"supply {name} is in the abstract but not in {library}")
        for name in sorted(set(labels) - set(pins)):
            problems.append(f"{name} is labelled in the GDS but not in {library}")
        for name in sorted(set(pins) - set(labels)):
            problems.append(f"{name} is in {library} but has no label in the GDS")
        pins = {name: direction for name, direction in pins.items() if name not in supplies}
        for name in sorted(set(signals) - set(pins)):
            problems.append(f"{name} is in the abstract but not in {library}")
        for name in sorted(set(pins) - set(signals)):
            problems.append(f"{name} is in {library} but not in the abstract")
        for name in sorted(set(pins) & set(signals)):
            if pins[name] != signals[name]:
                problems.append(f"{name} is {pins[name]} in {library} and {signals[name]} in the abstract")
    return problems


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("lef", "liberty"):
        sys.exit("usage: check_handoff_pins.py lef|liberty DUMP GDS LYT")
    view, dump, gds, lyt = sys.argv[1:]
    size, obstructions, lef, liberty = read_dump(dump)
    print(f"check_handoff_pins: reading {gds}")
    outline, pins, labels = read_gds(gds, lyt)
    print(f"check_handoff_pins: GDS outline {outline[2]:.3f} x {outline[3]:.3f} um, {len(labels)} labels")
    if view == "lef":
        problems, count = check_lef(size, obstructions, lef, outline, pins, labels)
        summary = f"{count} signal pins and the supply straps of the abstract match the GDS in name, layer, shape and edge"
    else:
        problems = check_liberty(lef, liberty, labels)
        counts = ", ".join(f"{library} {len(pins)}" for library, pins in sorted(liberty.items()))
        summary = f"the pins of each Liberty file ({counts}) match the GDS labels by name and the abstract by direction"
    for problem in problems[:40]:
        print(f"FAIL: {problem}")
    if len(problems) > 40:
        print(f"FAIL: and {len(problems) - 40} more")
    if problems:
        sys.exit(1)
    print(f"PASS: {summary}")


main()
