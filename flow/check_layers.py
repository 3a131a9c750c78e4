#!/usr/bin/env python3
"""Usage: check_layers.py GDS KIT_LYT [TOP_LAYER]

Fails if the GDS holds a shape on any layer above TOP_LAYER (default M7).
"""
import re
import sys

import klayout.db as db


def forbidden_layers(lyt_path, top_metal):
    # The unrestricted kit's technology still names M8, M9 and their vias.
    # Metals above the top one, and vias from it upwards, are forbidden in
    # every datatype.
    with open(lyt_path) as text:
        entries = re.findall(r"'([A-Za-z0-9_]+)(?:\.[A-Z]+)? : (\d+)/(\d+)'", text.read())
    layers = {}
    for name, number, _ in entries:
        metal = re.fullmatch(r"M(\d+)", name)
        via = re.fullmatch(r"V(\d+)", name)
        if (metal and int(metal.group(1)) > top_metal) or (via and int(via.group(1)) >= top_metal):
            layers[int(number)] = name
    return layers


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    gds_path, lyt_path = sys.argv[1:3]
    top_metal = int((sys.argv[3] if len(sys.argv) == 4 else "M7").lstrip("M"))

    forbidden = forbidden_layers(lyt_path, top_metal)
    if not forbidden:
        print(f"check_layers: {lyt_path} names no layer above M{top_metal}", file=sys.stderr)
        return 1

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"check_layers: cannot read {gds_path}: {error}", file=sys.stderr)
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check_layers: {gds_path} has {len(tops)} top cells, expected one", file=sys.stderr)
        return 1
    top = tops[0]

    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in forbidden:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if count:
            print(f"{forbidden[info.layer]} ({info.layer}/{info.datatype}): {count} shapes")
            found += count
    names = ", ".join(sorted(set(forbidden.values())))
    if found:
        print(f"check_layers: FAIL, {found} shapes above M{top_metal} in {gds_path} ({names})")
        return 1
    print(f"check_layers: pass, no shape on {names} in {gds_path} ({top.name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
