import sys

import pya

boxes_file = boxes  # noqa: F821 (set by klayout -rd boxes=...)
image_file = image  # noqa: F821 (set by klayout -rd image=...)
mode = globals().get("mode", "cells")

# UNIT COLOURS
colours = {
    "macro": 0x606060,
    "tap": 0xd0d0d0,
    "added": 0xc8c8c8,
    "spare": 0x000000,
    "used": 0xffd700,
    "pin": 0x000000,
    "outline": 0x000000,
    "M5": 0x1f77b4,
    "M6": 0xd62728,
    "M8": 0x2ca02c,
    "M9": 0x9467bd,
}
palette = [0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("chengde_fdi")
layers = {}
labels = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def add(name, values):
    x0, y0, x1, y1 = (float(v) for v in values)
    top.shapes(layer(name)).insert(pya.DBox(x0, y0, x1, y1))
    return x0, y0, x1, y1


with open(boxes_file) as lines:
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind in ("die", "core"):
            x0, y0, x1, y1 = (float(v) for v in fields[1:5])
            top.shapes(layer("outline")).insert(pya.DPath(
                [pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                 pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.3))
        elif kind == "cell" and mode == "cells":
            unit = fields[1]
            x0, y0, x1, y1 = add(unit, fields[2:6])
            if unit == "used":
                grow = 0.6
                top.shapes(layer(unit)).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
            total = labels.setdefault(unit, [0.0, 0.0, 0])
            total[0] += (x0 + x1) / 2
            total[1] += (y0 + y1) / 2
            total[2] += 1
        elif kind == "cell" and fields[1] == "macro":
            add("macro", fields[2:6])
        elif kind == "pin":
            x0, y0, x1, y1 = (float(v) for v in fields[2:6])
            grow = 0.4
            top.shapes(layer("pin")).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        elif kind == "strap" and mode == "grid":
            if fields[1] in ("M5", "M6", "M8", "M9"):
                add(fields[1], fields[2:6])

# Unit names at the centre of their cells
for unit, (sum_x, sum_y, count) in labels.items():
    if unit in ("tap", "macro", "added", "spare", "used") or count < 50:
        continue
    top.shapes(layer("label")).insert(pya.DText(unit, sum_x / count, sum_y / count))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "chengde_fdi"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")

units = sorted(name for name in layers if name not in colours and name != "label")
for position, name in enumerate(units):
    colours[name] = palette[position % len(palette)]

order = ["tap", "added"] + units + ["spare", "used", "macro", "M5", "M6", "M8", "M9", "pin", "outline", "label"]
for name in order:
    if name not in layers:
        continue
    info = layout.get_info(layers[name])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    colour = colours.get(name, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("outline", "label", "M8", "M9") else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1800, 1200)
print(f"wrote {image_file}: {', '.join(units)}")
sys.stdout.flush()
