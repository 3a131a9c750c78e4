# README picture of the finished block: macros, cells, notch, M7 straps and pins
#
# klayout -zz -rd def_file=DEF -rd lefs="LEF ..." -rd out=PNG [-rd width=PIXELS]
#   -r flow/readme_picture.py
import os
import re
import sys

import pya


def fail(message):
    print(f"readme_picture: {message}", file=sys.stderr)
    sys.exit(1)


# Reader: cells, supply routing and pins, no signal routing
config = pya.LEFDEFReaderConfiguration()

# The reader looks for relative LEF paths next to the DEF, and a LEF it
# cannot find leaves its cells without a size, placed off by their width.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
missing = [path for path in config.lef_files if not os.path.isfile(path)]
if missing:
    fail(f"no LEF file {' '.join(missing)}")
config.dbu = 0.001
config.produce_routing = False
config.produce_via_geometry = False
config.produce_special_routing = True
config.special_routing_suffix = ".SPNET"
config.produce_pins = True
config.pins_suffix = ".PIN"
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.net_property_name = "net"
config.instance_property_name = "instance"
options = pya.LoadLayoutOptions()
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()


def shapes_on(name):
    for index in design.layer_indexes():
        if design.get_info(index).name == name:
            return list(top.shapes(index).each())
    return []


# Die and notch
outline = shapes_on("OUTLINE")
if len(outline) != 1:
    fail(f"expected one die area, found {len(outline)}")
die = outline[0].bbox()
# The notch is the blockage in the die's north-east corner; the soft box
# under its corner is left out.
blockages = [shape.bbox() for shape in shapes_on("PLACEMENT_BLK")]
notches = [box for box in blockages if box.right == die.right and box.top == die.top]
if len(notches) != 1:
    fail(f"expected one placement blockage in the north-east corner for the notch, found {len(notches)}")
notch = notches[0]

# Master sizes from the LEF files, since the reader keeps the cells empty
sizes = {}
for path in config.lef_files:
    with open(path) as text:
        for block in re.split(r"^MACRO\s+", text.read(), flags=re.MULTILINE)[1:]:
            name = block.split(None, 1)[0]
            found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block, re.MULTILINE)
            if found:
                sizes[name] = pya.Box(0, 0, round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000))

# Macros, cells, and the rows they share with the fillers
macros = []
taps = 0
cells = pya.Region()
rows = pya.Region()
spare_groups = {}
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    box = instance.trans * sizes[master]
    group = re.match(r"spare_(x\d+y\d+)_", instance.property("instance") or "")
    if group:
        spare_groups[group.group(1)] = spare_groups.get(group.group(1), box) + box
    if master.startswith("fakeram"):
        number = re.search(r"\[(\d+)\]", instance.property("instance") or "")
        macros.append((box, number.group(1) if number else ""))
    else:
        rows.insert(box)
        if not master.startswith("FILLER"):
            cells.insert(box)
            taps += master.startswith("TAPCELL")
rows.merge()
if not macros or cells.is_empty():
    fail(f"{len(macros)} macros and {cells.count()} cells placed")
stray = [number for box, number in macros if not box.inside(die) or box.overlaps(notch)]
if stray or not (rows - pya.Region(die)).is_empty() or not (rows & pya.Region(notch)).is_empty():
    fail(f"cells or macros off the L ({' '.join(stray)})")

# M7 straps by net
straps = {"VDD": pya.Region(), "VSS": pya.Region()}
for shape in shapes_on("M7.SPNET"):
    net = shape.property("net")
    if net in straps:
        straps[net].insert(shape.polygon)
for net, region in straps.items():
    if region.is_empty():
        fail(f"no M7 strap on {net}")

# Signal pins, drawn as ticks outside the die edge because the pin shapes
# themselves are smaller than a pixel
tick = 5000
pins = {"M4": pya.Region(), "M5": pya.Region()}
spans = {}
for layer in pins:
    for shape in shapes_on(f"{layer}.PIN"):
        if shape.property("net") in straps:
            continue
        box = shape.bbox()
        if box.left <= die.left:
            edge, mark = "west", pya.Box(die.left - tick, box.bottom, die.left, box.top)
        elif box.bottom <= die.bottom:
            edge, mark = "south", pya.Box(box.left, die.bottom - tick, box.right, die.bottom)
        elif box.top >= die.top:
            edge, mark = "north", pya.Box(box.left, die.top, box.right, die.top + tick)
        else:
            fail(f"pin {shape.property('net')} is off the die edge")
        pins[layer].insert(mark.enlarged(60, 0) if edge != "west" else mark.enlarged(0, 60))
        spans[edge] = spans.get(edge, mark) + mark
for layer, region in pins.items():
    if region.is_empty():
        fail(f"no signal pin on {layer}")

# Picture layout
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {}


def draw(name, region):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0, name)
    canvas.shapes(layers[name]).insert(region)


font = pya.TextGenerator.default_generator()


def label(text, x, y, size, name="text", anchor="left", angle=0):
    glyphs = font.text(text, picture.dbu, size / 700)
    box = glyphs.bbox()
    dx = -box.center().x if anchor == "center" else -box.left
    glyphs.transform(pya.Trans(dx, -box.center().y))
    glyphs.transform(pya.Trans(angle // 90, False, x, y))
    draw(name, glyphs)


block = pya.Region(die) - pya.Region(notch)
draw("block", block)
draw("rows", rows)
draw("cells", cells)
# Each spare group as a square mark, large enough to see at this scale
for box in spare_groups.values():
    draw("spares", pya.Region(pya.Box(box.center(), box.center()).enlarged(2200, 2200)))
draw("notch", pya.Region(notch))
# Abutting macros are drawn a little smaller to keep a gap between them
for box, number in macros:
    draw("macros", pya.Region(box.enlarged(-300, -300)))
draw("VDD", straps["VDD"])
draw("VSS", straps["VSS"])
draw("M4 pins", pins["M4"])
draw("M5 pins", pins["M5"])
draw("outline", block)

# Labels
for box, number in macros:
    label(number, box.center().x, box.center().y, 7000, "macro text", "center")
label("notch", notch.center().x, notch.center().y + 6000, 9000, "notch text", "center")
label("left to the neighbouring block", notch.center().x, notch.center().y - 8000, 6000, "notch text", "center")
edge_text = {
    "west": "trace input, clocks, scan (M4)",
    "south": "row output (M5)",
    "north": "AHB, irq (M5)",
}
for edge, span in spans.items():
    if edge == "west":
        label(edge_text[edge], span.left - 7000, span.center().y, 6500, anchor="center", angle=90)
    elif edge == "south":
        label(edge_text[edge], span.center().x, span.bottom - 6000, 6500, anchor="center")
    else:
        label(edge_text[edge], span.center().x, span.top + 6000, 6500, anchor="center")

# Detail of the notch corner, blown up beside the block
window = pya.Box(notch.left - 15000, notch.bottom - 15000, notch.left + 15000, notch.bottom + 15000)
zoom = 4.5
column = die.right + 16000
inset_top = die.top - 145000
magnify = pya.ICplxTrans(zoom, 0, False, pya.Vector(column - window.left * zoom, inset_top - window.top * zoom))
for name in ("block", "rows", "cells", "spares", "notch", "macros", "VDD", "VSS", "outline"):
    clipped = pya.Region(canvas.shapes(layers[name])) & pya.Region(window)
    draw(name, clipped.transformed(magnify))
draw("detail", pya.Region(window))
draw("detail", pya.Region(window.transformed(magnify)))
inset = window.transformed(magnify)
label(f"notch corner at {zoom:g}x", inset.left, inset.bottom - 7000, 6500)

# Legend
legend = [
    ("macros", "SRAM macro, numbered"),
    ("cells", "standard cells"),
    ("spares", "spare cell group"),
    ("rows", "rows, filler cells only"),
    ("notch", "notch, no cells or metal"),
    ("VDD", "M7 strap, VDD"),
    ("VSS", "M7 strap, VSS"),
    ("M4 pins", "signal pins, M4"),
    ("M5 pins", "signal pins, M5"),
]
row_y = die.top - 4000
for name, text in legend:
    draw(name, pya.Region(pya.Box(column, row_y - 3500, column + 11000, row_y + 3500)))
    label(text, column + 15000, row_y, 6500)
    row_y -= 12500

# Scale
draw("text", pya.Region(pya.Box(column, row_y - 1000, column + 50000, row_y + 1000)))
label("50 um", column + 54000, row_y, 6500)
label("signal routing not drawn", column, row_y - 12500, 6500)

# Colours: fill, frame, stipple
styles = {
    "block": (0xffffff, 0x9a9a9a, 0),
    "rows": (0xe4e4e4, 0xe4e4e4, 0),
    "cells": (0x8fb98b, 0x8fb98b, 0),
    "spares": (0x202020, 0x202020, 0),
    "notch": (0x9a9a9a, 0x8c8c8c, 5),
    "macros": (0x8c7bb5, 0x3f3269, 0),
    "VDD": (0xd62728, 0xd62728, 0),
    "VSS": (0x1f4fd0, 0x1f4fd0, 0),
    "M4 pins": (0xe07b00, 0xe07b00, 0),
    "M5 pins": (0x0f9d9a, 0x0f9d9a, 0),
    "outline": (0xffffff, 0x303030, 1),
    "detail": (0xffffff, 0x303030, 1),
    "macro text": (0xffffff, 0xffffff, 0),
    "notch text": (0x505050, 0x505050, 0),
    "text": (0x202020, 0x202020, 0),
}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0@1"
    node.fill_color, node.frame_color, node.dither_pattern = styles[name]
    node.width = 2 if name in ("outline", "detail", "macros") else 1
    view.insert_layer(view.end_layers(), node)

area = canvas.bbox().enlarged(6000, 6000)
width = int(globals().get("width", 1400))
height = round(width * area.height() / area.width())
view.save_image_with_options(out, width, height, 0, 2, 0, area.to_dtype(picture.dbu), False)
print(f"readme_picture: wrote {out}, {width} x {height} px, {len(macros)} macros, "
      f"{cells.count() - taps} cells and {taps} taps, {len(spare_groups)} spare groups, "
      f"{straps['VDD'].count()} VDD and {straps['VSS'].count()} VSS straps on M7, "
      f"{pins['M4'].count()} pins on M4 and {pins['M5'].count()} on M5")
