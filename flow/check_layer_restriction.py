#!/usr/bin/env python3
"""Usage: check_layer_restriction.py KIT_TECH_LEF PLATFORM_DIR TOP_LAYER LAYOUT_FILE...

Fails if the restricted platform, or a DEF or LEF routed on it, names a layer
that the unrestricted kit defines above TOP_LAYER. The GDS is checked by
check_layers.py.
"""
import os
import re
import sys

TECH_LEF = os.path.join("lef", "asap7_tech_1x_201209.lef")

# Files of the platform that no step of ours reads, with the reason
UNREAD = {
    "SOURCE": "the stamp of the copy, which lists the removed layers",
    os.path.join("KLayout", "asap7.lyp"): "layer colours for viewing",
    os.path.join("drc", "asap7.lydrc"): "the kit's DRC deck, whose upper-metal rules find no shapes",
    "openlane": "settings of another flow",
}
SKIPPED_SUFFIXES = (".gds", ".gz")


def layers_above(tech_lef, top_layer):
    with open(tech_lef) as text:
        names = re.findall(r"^LAYER\s+(\S+)\s*$", text.read(), re.M)
    if top_layer not in names:
        raise SystemExit(f"check_layer_restriction: {tech_lef} has no layer {top_layer}")
    return names[names.index(top_layer) + 1:]


def routing_layers(tech_lef):
    with open(tech_lef) as text:
        return re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text.read(), re.M)


def hits(path, pattern):
    with open(path, "rb") as handle:
        data = handle.read()
    found = []
    for match in pattern.finditer(data):
        line = data.count(b"\n", 0, match.start()) + 1
        found.append(f"{path}:{line} {match.group(1).decode()}")
        if len(found) == 3:
            break
    return found


def main():
    if len(sys.argv) < 5:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    kit_tech, platform_dir, top_layer, *layout_files = sys.argv[1:]
    forbidden = layers_above(kit_tech, top_layer)
    if not forbidden:
        raise SystemExit(f"check_layer_restriction: {kit_tech} defines nothing above {top_layer}")
    pattern = re.compile(rb"(?<![\w.])(" + b"|".join(re.escape(name).encode() for name in forbidden)
                         + rb")(?![\w.])")
    failures = 0

    # Technology LEF
    kit_routing = routing_layers(kit_tech)
    wanted = kit_routing[:kit_routing.index(top_layer) + 1]
    restricted = routing_layers(os.path.join(platform_dir, TECH_LEF))
    ok = restricted == wanted
    failures += not ok
    print(f"tech       {'ok  ' if ok else 'FAIL'} routing layers {' '.join(restricted)}")

    # Every file of the platform that the flow reads
    scanned = 0
    found = []
    for folder, _, files in os.walk(platform_dir):
        for name in sorted(files):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, platform_dir)
            if relative.split(os.sep)[0] in UNREAD or relative in UNREAD or name.endswith(SKIPPED_SUFFIXES):
                continue
            scanned += 1
            found += hits(path, pattern)
    failures += bool(found)
    print(f"platform   {'FAIL' if found else 'ok  '} {scanned} files, "
          + (f"layers above {top_layer} named at {', '.join(found[:5])}" if found
             else f"none names {' '.join(forbidden)}"))
    for name, reason in UNREAD.items():
        print(f"platform   not read: {name}, {reason}")
    print(f"platform   not read: *.gds and *.gz (cell layouts, checked in the merged GDS, and Liberty)")

    # Layout
    for path in layout_files:
        found = hits(path, pattern)
        failures += bool(found)
        print(f"layout     {'FAIL' if found else 'ok  '} "
              + (f"layers above {top_layer} named at {', '.join(found)}" if found
                 else f"{path} names none of {' '.join(forbidden)}"))

    if failures:
        print(f"layer restriction: FAIL ({failures})")
        return 1
    print(f"layer restriction: PASS, nothing above {top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
