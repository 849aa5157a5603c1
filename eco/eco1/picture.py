"""ECO 1 layout picture: the two rewired nets before and after"""

import csv
import os
import sys

import pya

COLOURS = {
    ("before", "culled_event"): "#9467bd",
    ("before", "patch_culled"): "#ff7f0e",
    ("after", "culled_event"): "#1f77b4",
    ("after", "patch_culled"): "#d62728",
}


def main():
    rows = list(csv.reader(open(os.environ["CSV"])))
    dbu = int(rows[0][1])
    wires = [row for row in rows if row[0] == "wire"]
    xs = [int(row[4]) for row in wires] + [int(row[6]) for row in wires]
    ys = [int(row[5]) for row in wires] + [int(row[7]) for row in wires]
    margin = 3 * dbu
    window = pya.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)

    # draw cells, then the wires on one layer per stage and net
    layout = pya.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("eco1")
    layers = {"cell": layout.layer(1, 0), "flop": layout.layer(2, 0), "moved": layout.layer(3, 0)}
    for index, key in enumerate(COLOURS):
        layers[key] = layout.layer(10 + index, 0)
    for row in rows:
        if row[0] in ("cell", "flop", "moved"):
            box = pya.Box(*[int(value) for value in row[2:6]])
            if box.overlaps(window):
                top.shapes(layers[row[0]]).insert(box)
    for _, stage, label, _, *box in wires:
        top.shapes(layers[(stage, label)]).insert(pya.Box(*[int(value) for value in box]))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [("cell", "#e0e0e0", 0), ("flop", "#2ca02c", 0), ("moved", "#bcbd22", 0)]
    styles += [(key, colour, 1 if key[0] == "before" else 0) for key, colour in COLOURS.items()]
    for key, colour, hatched in styles:
        props = pya.LayerPropertiesNode()
        props.source_layer = layout.get_info(layers[key]).layer
        props.source_datatype = 0
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 5 if hatched else 0
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(pya.DBox(window.left / dbu, window.bottom / dbu, window.right / dbu, window.top / dbu))
    view.save_image(os.environ["IMAGE"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "900")))
    print(f"wrote {os.environ['IMAGE']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
