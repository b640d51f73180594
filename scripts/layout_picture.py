# Run as: $PYTHON_EXE scripts/layout_picture.py GEOMETRY GDS PNG, with GEOMETRY the JSON that
# scripts/layout_geometry.py writes from the routed database of the level whose GDS is drawn.
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

# The view's font at default-font-size 3 takes about 13.3 px a character and 16 px a line, whatever the
# text's size, so labels are measured in pixels.
width = 900
margin = 14
font_size = 3
char_width = 13.5
line_height = 16
cell_boundary = db.LayerInfo(100, 0)
physical_only = ("FILLER", "DECAP", "TAPCELL")

# fill, frame, dither pattern and ring width in pixels
style = {
    "cells": (0xd9d9d9, 0xd9d9d9, 0, 0),
    "fakeram_256x64": (0xaecbee, 0x2a5d9f, 0, 0),
    "fakeram7_64x21": (0xf5c98c, 0xa65f0c, 0, 0),
    "fakeregfile_64x64": (0xb6dfb1, 0x34813a, 0, 0),
    "macro": (0xe3c6ea, 0x7a3f8c, 0, 0),
    "keepout": (0xd23a3a, 0xd23a3a, 5, 0),
    "keepout edge": (0xc02020, 0xc02020, 0, 2),
    "straps": (0x6a3d9a, 0x6a3d9a, 0, 0),
    "spares": (0xffd400, 0x1a1a1a, 0, 0),
    "blocks": (0x202020, 0x202020, 0, 2),
    "die": (0x000000, 0x000000, 0, 1),
    "halo": (0xffffff, 0xffffff, 0, 0),
    "text": (0x1a1a1a, 0x1a1a1a, 0, 0),
}

geometry = json.load(open(sys.argv[1]))
die = db.DBox(*geometry["die"])
blocks = [(block["name"], db.DBox(*block["box"])) for block in geometry["blocks"]]
macros = [(macro["name"], macro["master"], db.DBox(*macro["box"])) for macro in geometry["macros"]]
areas = {master: box.area() for _, master, box in macros}
masters = sorted(areas, key=lambda master: -areas[master])

# logic cells
# Fill, decap and tap cells are left out, so the background shows where the logic stands.
options = db.LoadLayoutOptions()
options.layer_map.map(cell_boundary, 0)
options.create_other_layers = False
source = db.Layout()
source.read(sys.argv[2], options)
cells = db.Region()
shapes = source.top_cell().begin_shapes_rec(source.find_layer(cell_boundary))
while not shapes.at_end():
    if not shapes.cell().name.startswith(physical_only):
        cells.insert(shapes.shape().polygon.transformed(shapes.trans()))
    shapes.next()
cells.merge()

# scale and frame
scale = (width - 2 * margin) / die.width()
pixel = 1 / scale


# a group is a few microns wide, so it is marked by a square of fixed size at its centre
spares = [db.DBox(*group["box"]).center() for group in geometry.get("spare_groups", [])]
spares = [db.DBox(point, point).enlarged(3.5 * pixel, 3.5 * pixel) for point in spares]


def text_box(text, centre):
    half_width = (len(text) * char_width + 4) * pixel / 2
    half_height = (line_height + 2) * pixel / 2
    return db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width,
                   centre.y + half_height)


# layers
layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell(geometry["design"])
layers = {}
order = ["cells"] + masters + ["keepout", "keepout edge", "straps", "blocks", "die", "halo", "spares", "text"]
for number, name in enumerate(order):
    layers[name] = layout.layer(number + 1, 0, name)
    style.setdefault(name, style["macro"])


# Outlines are drawn as rings a few pixels wide, since the view draws frames one pixel wide whatever
# the layer's width once the image is oversampled.
def draw(name, box):
    if name == "keepout":
        draw("keepout edge", box)
    ring = style[name][3] * pixel
    if ring:
        outer = db.Region(box.enlarged(ring / 2, ring / 2).to_itype(layout.dbu))
        inner = db.Region(box.enlarged(-ring / 2, -ring / 2).to_itype(layout.dbu))
        top.shapes(layers[name]).insert(outer - inner)
    else:
        top.shapes(layers[name]).insert(box)


def write(name, text, x, y, halign=db.HAlign.HAlignCenter):
    shape = db.DText(text, db.DTrans(x, y), line_height * pixel, 0)
    shape.halign, shape.valign = halign, db.VAlign.VAlignCenter
    top.shapes(layers[name]).insert(shape)


# Each label is drawn over eight white copies a pixel off, which keep it readable across the straps.
labels = []


def label(text, centre):
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            if dx or dy:
                write("halo", text, centre.x + dx * pixel, centre.y + dy * pixel)
    write("text", text, centre.x, centre.y)
    labels.append(text_box(text, centre))


def place(text, box, inside=True, avoid=()):
    size = text_box(text, db.DPoint(0, 0))
    gap = 4 * pixel
    centre = box.center()
    candidates = [centre] if inside and box.width() > size.width() and box.height() > size.height() else []
    candidates += [db.DPoint(box.right + gap + size.width() / 2, centre.y),
                   db.DPoint(box.left - gap - size.width() / 2, centre.y),
                   db.DPoint(centre.x, box.bottom - gap - size.height() / 2),
                   db.DPoint(centre.x, box.top + gap + size.height() / 2)]
    for candidate in candidates:
        area = text_box(text, candidate)
        clear = die.contains(area.p1) and die.contains(area.p2)
        clear = clear and not any(area.overlaps(other) for other in labels)
        clear = clear and not any(area.overlaps(other) for _, _, other in macros if other != box)
        clear = clear and not any(area.overlaps(other) for other in avoid)
        if clear:
            label(text, candidate)
            return
    label(text, candidates[0])


def short_name(name):
    group = re.search(r"g_([a-z]+)\[(\d+)\]", name)
    if group:
        return f"{group.group(1)} {group.group(2)}"
    leaf = re.sub(r"^u_", "", name.split("/")[0])
    return re.sub(r"(\D)(\d+)$", r"\1 \2", leaf).replace("_", " ")


# floorplan
top.shapes(layers["cells"]).insert(cells)
for name, master, box in macros:
    draw(master, box)
for blockage in geometry["placement_blockages"]:
    draw("keepout", db.DBox(*blockage["box"]))
for strap in geometry["straps"]:
    draw("straps", db.DBox(*strap["box"]))
for marker in spares:
    draw("spares", marker)
for name, box in blocks:
    draw("blocks", box)
draw("die" if blocks else "blocks", die)

# labels
if blocks:
    for name, box in blocks:
        place(short_name(name), box)
    if geometry["spine"]:
        spine = db.DBox(*geometry["spine"])
        label("spine", db.DPoint(spine.center().x, spine.bottom + spine.height() * 0.75))
    for blockage in geometry["placement_blockages"]:
        place("keep-out", db.DBox(*blockage["box"]), inside=False)
else:
    for name, master, box in sorted(macros, key=lambda macro: macro[2].width(), reverse=True):
        place(short_name(name), box, avoid=spares)

# legend
entries = [("blocks", f"{geometry['blocks'][0]['master'] if blocks else geometry['design']} outline")]
entries += [(master, master) for master in masters]
if geometry["straps"]:
    nets = "/".join(sorted({strap["net"] for strap in geometry["straps"]}))
    metal = "/".join(sorted({strap["layer"] for strap in geometry["straps"]}))
    entries.append(("straps", f"{nets} strap pairs on {metal}"))
if geometry["placement_blockages"]:
    routed = sorted({blockage["layer"] for blockage in geometry["routing_blockages"]})
    blocked = f", {routed[0]}-{routed[-1]} routing" if routed else ""
    entries.append(("keepout", f"keep-out (placement{blocked} blockage)"))
if spares:
    entries.append(("spares", "spare cell groups"))
entries.append(("cells", "logic cells"))

swatch = db.DVector(20 * pixel, 11 * pixel)
x = die.left
y = die.bottom - (margin + line_height / 2) * pixel
for name, text in entries:
    span = (swatch.x / pixel + 6 + len(text) * char_width + 28) * pixel
    if x + span > die.right and x > die.left:
        x = die.left
        y -= (line_height + 8) * pixel
    draw(name, db.DBox(x, y - swatch.y / 2, x + swatch.x, y + swatch.y / 2))
    write("text", text, x + swatch.x + 6 * pixel, y, db.HAlign.HAlignLeft)
    x += span
frame = db.DBox(die.left - margin * pixel, y - (line_height / 2 + margin) * pixel,
                die.right + margin * pixel, die.top + margin * pixel)

# view
view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                   "text-point-mode": "false", "default-font-size": str(font_size), "apply-text-trans": "false",
                   "cell-box-visible": "false"}.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.clear_layers()
for name, index in layers.items():
    fill, outline, pattern, _ = style[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = fill
    properties.frame_color = outline
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
size = (round(frame.width() * scale), round(frame.height() * scale))
view.save_image_with_options(sys.argv[3], size[0], size[1], 0, 3, 0, frame, False)
print(f"{sys.argv[3]}: {size[0]} x {size[1]} px, {len(macros)} macros, {len(labels)} labels")
