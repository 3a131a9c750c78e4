# GDS of the finished block: the final DEF with the cells' own layouts
#
# klayout -zz -rd def_file=DEF -rd lyt=LYT -rd cells="GDS ..." -rd top=NAME
#   -rd allow_empty=REGEX -rd out=GDS -r flow/merge_gds.py
# The technology file is the restricted platform's, so its LEF files and
# layer map know nothing above M7.
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# Standard cells and macros, by name
macro_names = set()
for lef in options.lefdef_config.lef_files:
    with open(lef) as text:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# The DEF reader draws each cell from its LEF. Those views are emptied and
# the cell libraries' layouts read in their place, by name.
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.clear()
for path in cells.split():
    layout.read(path)

# Cells still empty need a layout, unless they are black boxes by name
allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.name in macro_names:
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

# Only the block's own tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
# Without a write time in the library header, a rebuild of the same layout
# gives the same file, which the metal-only change of release 1.4 checks.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(out, options)
print(f"merge_gds: wrote {out} with {result.cells()} cells")
