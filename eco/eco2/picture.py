"""ECO 2 layout pictures: the changed nets before and after, and the spares"""

import csv
import os
import sys

import pya

# Windows in um, one picture each
WINDOWS = {
    "patch_ready": (-1, 40, 24, 56),
    "apb_pready": (85, -1, 135, 22),
}
CELLS = {"cell": "#e0e0e0", "spare": "#98df8a", "used": "#2ca02c"}
BEFORE = "#9467bd"
AFTER = ["#d62728", "#1f77b4", "#ff7f0e", "#8c564b"]


def main():
    rows = list(csv.reader(open(os.environ["CSV"])))
    dbu = int(rows[0][1])
    wires = [row for row in rows if row[0] == "wire"]
    names = list(dict.fromkeys(row[2] for row in wires if row[1] == "after"))

    # draw cells, the old wires hatched, the new wires one colour a net
    layout = pya.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco2")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(CELLS)}
    layers["before"] = layout.layer(9, 0)
    for index, name in enumerate(names):
        layers[name] = layout.layer(10 + index, 0)
    for row in rows:
        if row[0] in CELLS:
            top.shapes(layers[row[0]]).insert(pya.Box(*[int(value) for value in row[2:6]]))
    for _, stage, name, _, *box in wires:
        top.shapes(layers["before" if stage == "before" else name]).insert(pya.Box(*[int(value) for value in box]))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(kind, colour, 0) for kind, colour in CELLS.items()] + [("before", BEFORE, 1)]
    styles += [(name, AFTER[index % 4], 0) for index, name in enumerate(names)]
    for key, colour, hatched in styles:
        props = pya.LayerPropertiesNode()
        props.source_layer = layout.get_info(layers[key]).layer
        props.source_datatype = 0
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 5 if hatched else 0
        props.width = 1
        props.name = key
        view.insert_layer(view.end_layers(), props)
    view.max_hier()

    # save one picture a port
    for port, (x1, y1, x2, y2) in WINDOWS.items():
        view.zoom_box(pya.DBox(x1, y1, x2, y2))
        image = os.path.join(os.environ["IMAGES"], f"eco2-{port}.png")
        width = int(900 * (x2 - x1) / max(x2 - x1, y2 - y1)) + 100
        height = int(900 * (y2 - y1) / max(x2 - x1, y2 - y1)) + 100
        view.save_image(image, width, height)
        print(f"wrote {image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
