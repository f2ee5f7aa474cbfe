#!/usr/bin/env python3
"""Draw the worst path of each geometry report over the SRAM rows.

usage: path_picture.py OUT.png WIDTH LABEL=REPORT [LABEL=REPORT ...]
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = [0xD62728, 0x1F77B4, 0x2CA02C, 0xFF7F0E, 0x9467BD, 0x8C564B]
POINT = re.compile(r"^  (\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s")


def read_report(file_name):
    core = None
    srams = []
    points = []
    in_first_path = False
    with open(file_name) as report:
        for line in report:
            fields = line.split()
            if line.startswith("core "):
                core = [float(value) for value in fields[1:5]]
            elif line.startswith("sram "):
                srams.append((fields[1], [float(value) for value in fields[2:6]]))
            elif line.startswith("path "):
                if points:
                    break
                in_first_path = True
            elif in_first_path:
                match = POINT.match(line)
                if match:
                    points.append((float(match.group(3)), float(match.group(4))))
    if core is None or not srams or len(points) < 2:
        sys.exit(f"{file_name}: no outline, SRAMs or path")
    return core, srams, points


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out_file = sys.argv[1]
    width = int(sys.argv[2])
    reports = [argument.split("=", 1) for argument in sys.argv[3:]]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("paths")
    outline_layer = layout.layer(1, 0, "core")
    sram_layer = layout.layer(2, 0, "SRAM")
    label_layer = layout.layer(3, 0, "bank")
    path_layers = []

    core, srams, _ = read_report(reports[0][1])
    llx, lly, urx, ury = core
    corners = [db.DPoint(llx, lly), db.DPoint(urx, lly), db.DPoint(urx, ury), db.DPoint(llx, ury), db.DPoint(llx, lly)]
    top.shapes(outline_layer).insert(db.DPath(corners, 2.0))
    for bank, box in srams:
        top.shapes(sram_layer).insert(db.DBox(*box))
        top.shapes(label_layer).insert(db.DText(f"bank {bank}", db.DTrans((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))

    # each path as a wire from point to point, with a legend in the west zone
    for index, (label, file_name) in enumerate(reports):
        _, _, points = read_report(file_name)
        layer = layout.layer(10 + index, 0, label)
        path_layers.append(layer)
        top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], 6.0))
        x = llx + 20
        y = ury - 40 - 45 * index
        top.shapes(layer).insert(db.DPath([db.DPoint(x, y), db.DPoint(x + 40, y)], 6.0))
        top.shapes(layer).insert(db.DText(label, db.DTrans(x + 50, y - 12)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("default-text-size", "30")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [(outline_layer, 0x000000, 0), (sram_layer, 0xD0D0D0, 0), (label_layer, 0x404040, 0)]
    styles += [(layer, COLORS[index % len(COLORS)], 0) for index, layer in enumerate(path_layers)]
    for layer, color, dither in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = color
        properties.frame_color = color
        properties.text_color = color
        properties.dither_pattern = dither
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*core).enlarged(20, 20))
    height = int(width * (ury - lly + 40) / (urx - llx + 40))
    view.save_image(out_file, width, height)


if __name__ == "__main__":
    main()
