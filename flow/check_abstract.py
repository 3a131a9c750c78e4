#!/usr/bin/env python3
"""Usage: check_abstract.py CONFIG LEF DEF NETLIST TECH_LEF

Checks the block's abstract against the layout settings (CONFIG), the routed
DEF, the netlist and the technology LEF of the restricted platform.
"""
import re
import subprocess
import sys

import klayout.db as db

# Layout settings, read by the same Tcl that the flow reads
SETTINGS = """
source [lindex $argv 0]
puts "design $design"
puts "outline $die_width $die_height $notch_x $notch_y"
puts "layers $top_layer $pin_layer_horizontal $pin_layer_vertical"
foreach {edge spec} $pin_groups {
  puts "edge $edge [join [lindex $spec 1]]"
}
"""

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "PROPERTY",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ"}


def settings(config):
    tcl = subprocess.run(["tclsh", "/dev/stdin", config], input=SETTINGS, text=True,
                         capture_output=True)
    if tcl.returncode:
        raise SystemExit(f"check_abstract: cannot read {config}: {tcl.stderr.strip()}")
    found = {"edges": {}}
    for line in tcl.stdout.splitlines():
        key, *values = line.split()
        if key == "edge":
            found["edges"][values[0]] = values[1:]
        else:
            found[key] = values
    return found


def dbu(value):
    return round(float(value) * 1000)


def read_lef(path):
    """Macro statements, pins with their use and shapes, and obstructions"""
    macro = {"name": None, "pins": {}, "obs": [], "statements": {}}
    pin = None
    shapes = None
    layer = None
    with open(path) as text:
        lines = text.read().split("\n")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        where = f"{path}:{number}"
        if shapes is not None:
            if keyword == "END":
                shapes = None
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                numbers = [word for word in words[1:] if word not in (";", "MASK")]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                points = [db.Point(dbu(x), dbu(y)) for x, y in zip(numbers[0::2], numbers[1::2])]
                if layer is None or len(points) < 2 or (keyword == "RECT" and len(points) != 2):
                    raise SystemExit(f"check_abstract: unread shape at {where}: {line.strip()}")
                shape = db.Box(points[0], points[1]) if keyword == "RECT" else db.Polygon(points)
                shapes.append((layer, db.Polygon(shape) if keyword == "RECT" else shape))
            elif keyword == "CLASS" and pin is not None:
                continue
            else:
                raise SystemExit(f"check_abstract: unread line in a shape list at {where}: {line.strip()}")
        elif pin is not None:
            if keyword == "PORT":
                shapes = pin["shapes"]
            elif keyword == "END" and words[1:2] == [pin["name"]]:
                pin = None
            elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
                pin[keyword] = words[1]
            else:
                raise SystemExit(f"check_abstract: unread line in pin {pin['name']} at {where}: {line.strip()}")
        elif macro["name"] is not None:
            if keyword == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "OBS":
                shapes = macro["obs"]
            elif keyword == "END" and words[1:2] == [macro["name"]]:
                macro["name"] = "ended " + macro["name"]
            elif keyword in MACRO_STATEMENTS:
                macro["statements"][keyword] = [word for word in words[1:] if word != ";"]
            elif keyword == "END" and words[1:2] == ["LIBRARY"]:
                continue
            else:
                raise SystemExit(f"check_abstract: unread line in the macro at {where}: {line.strip()}")
        elif keyword == "MACRO":
            macro["name"] = words[1]
    if not macro["name"] or not macro["name"].startswith("ended "):
        raise SystemExit(f"check_abstract: no complete MACRO in {path}")
    macro["name"] = macro["name"][len("ended "):]
    return macro


def tech_layers(path):
    """Layers of the technology LEF in order, with their types"""
    with open(path) as text:
        found = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text.read(), re.M)
    if not found:
        raise SystemExit(f"check_abstract: no layers in {path}")
    return found


def def_straps(path, layer):
    """Vertical stripes of each special net on one layer, as boxes"""
    straps = {}
    net = None
    inside = False
    pattern = re.compile(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = pattern.search(line)
                if match:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2:
                        half = int(width) // 2
                        low, high = sorted((int(y1), int(y2)))
                        straps.setdefault(net, set()).add((int(x1) - half, low, int(x1) + half, high))
    if not inside:
        raise SystemExit(f"check_abstract: no SPECIALNETS in {path}")
    return straps


def def_special_wires(path):
    """Every wire of the special nets, as (net, layer, box); vias are left out"""
    wires = []
    net = None
    inside = False
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = pattern.search(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    half = int(width) // 2
                    if x1 == x2:
                        box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    wires.append((net, layer, box))
    if not wires:
        raise SystemExit(f"check_abstract: no special wires in {path}")
    return wires


def netlist_ports(path):
    with open(path) as text:
        header = text.read(200000).split("\n wire", 1)[0]
    ports = []
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M):
        if width:
            high, low = map(int, width[1:-1].split(":"))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    if not ports:
        raise SystemExit(f"check_abstract: no ports in {path}")
    return set(ports)


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    config, lef_path, def_path, netlist_path, tech_path = sys.argv[1:]
    found = settings(config)
    design = found["design"][0]
    width, height, notch_x, notch_y = (dbu(value) for value in found["outline"])
    top_layer, horizontal, vertical = found["layers"]
    macro = read_lef(lef_path)
    results = []

    def result(name, ok, text):
        results.append(ok)
        print(f"{name:10s} {'ok  ' if ok else 'FAIL'} {text}")

    outline = db.Region(db.Box(0, 0, width, height))
    notch = db.Region(db.Box(notch_x, notch_y, width, height))
    l_shape = outline - notch

    # Size
    size = macro["statements"].get("SIZE", [])
    origin = macro["statements"].get("ORIGIN", ["0", "0"])
    size_ok = (macro["name"] == design and len(size) == 3 and size[1] == "BY"
               and (dbu(size[0]), dbu(size[2])) == (width, height)
               and [dbu(value) for value in origin] == [0, 0]
               and macro["statements"].get("CLASS", [""])[0] == "BLOCK")
    result("size", size_ok, f"MACRO {macro['name']} CLASS {' '.join(macro['statements'].get('CLASS', []))} "
           f"SIZE {' '.join(size)}, outline {width / 1000} by {height / 1000} um")

    # Layers
    layers = tech_layers(tech_path)
    names = [name for name, _ in layers]
    if top_layer not in names:
        raise SystemExit(f"check_abstract: {top_layer} is not in {tech_path}")
    allowed = names[:names.index(top_layer) + 1]
    routing = [name for name, kind in layers if kind == "ROUTING" and name in allowed]
    used = {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
    used |= {layer for layer, _ in macro["obs"]}
    above = sorted(used - set(allowed))
    result("layers", not above, f"shapes on {', '.join(sorted(used))}; "
           f"{'none' if not above else ', '.join(above)} above {top_layer} or unknown")

    # Obstructions over the L
    obstructions = {}
    for layer, shape in macro["obs"]:
        obstructions.setdefault(layer, db.Region()).insert(shape)
    gaps = []
    for layer in routing:
        uncovered = l_shape - obstructions.get(layer, db.Region())
        if not uncovered.is_empty():
            gaps.append(f"{layer} {uncovered.area() / 1e6:.3f} um2")
    result("cover", not gaps, f"obstructions over the L on {routing[0]} to {routing[-1]}; "
           f"uncovered: {', '.join(gaps) if gaps else 'none'}")

    # Notch
    intruders = []
    for layer, shape in macro["obs"]:
        if not (db.Region(shape) & notch).is_empty():
            intruders.append(f"OBS {layer}")
    for pin in macro["pins"].values():
        for layer, shape in pin["shapes"]:
            if not (db.Region(shape) & notch).is_empty():
                intruders.append(f"{pin['name']} {layer}")
    result("notch", not intruders, f"{len(intruders)} shapes inside the notch "
           f"(x > {notch_x / 1000}, y > {notch_y / 1000})" + "".join(f" {name}" for name in sorted(set(intruders))[:5]))

    # Overlap shape
    overlap = db.Region()
    for layer, shape in macro["obs"]:
        if layer == "OVERLAP":
            overlap.insert(shape)
    overlap.merge()
    difference = overlap ^ l_shape
    result("overlap", not overlap.is_empty() and difference.is_empty(),
           "no OVERLAP shape" if overlap.is_empty() else
           f"OVERLAP shape of {overlap.area() / 1e6:.3f} um2 against the L of {l_shape.area() / 1e6:.3f} um2, "
           f"{difference.area() / 1e6:.3f} um2 apart")

    # Shapes past the outline
    outside = []
    for layer, shape in macro["obs"]:
        if not (db.Region(shape) - l_shape).is_empty():
            outside.append(f"OBS {layer} {shape.bbox()}")
    for pin in macro["pins"].values():
        for layer, shape in pin["shapes"]:
            if not (db.Region(shape) - l_shape).is_empty():
                outside.append(f"{pin['name']} {layer} {shape.bbox()}")
    wires = def_special_wires(def_path)
    for net, layer, box in wires:
        if not (db.Region(box) - l_shape).is_empty():
            outside.append(f"DEF {net} {layer} {box}")
    result("outline", not outside, f"{len(outside)} of the abstract's shapes and the DEF's "
           f"{len(wires)} supply wires reach past the L" + "".join(f"; {name}" for name in outside[:4]))

    # Signal pins
    edge_of = {}
    ports = netlist_ports(netlist_path)
    for edge, patterns in found["edges"].items():
        for pattern in patterns:
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$")
            for port in ports:
                if regex.match(port):
                    edge_of[port] = edge
    supplies = {name for name, pin in macro["pins"].items() if pin.get("USE") in ("POWER", "GROUND")}
    signals = set(macro["pins"]) - supplies
    misplaced = []
    for name in sorted(signals):
        shapes = macro["pins"][name]["shapes"]
        edge = edge_of.get(name)
        if edge is None or not shapes:
            misplaced.append(f"{name} (no edge)" if edge is None else f"{name} (no shape)")
            continue
        for layer, shape in shapes:
            box = shape.bbox()
            if edge == "west":
                ok = layer == horizontal and box.left == 0 and box.top <= height
            elif edge == "south":
                ok = layer == vertical and box.bottom == 0 and box.right <= width
            elif edge == "north":
                ok = layer == vertical and box.top == height and box.right <= notch_x
            else:
                ok = False
            if not ok:
                misplaced.append(f"{name} ({layer} {box.left / 1000},{box.bottom / 1000} on {edge})")
                break
    missing = sorted(ports - signals)
    extra = sorted(signals - ports)
    counts = ", ".join(f"{edge} {sum(1 for port in signals if edge_of.get(port) == edge)}"
                       for edge in found["edges"])
    def listed(count, text, names):
        return f"{count} {text}" + (f" ({' '.join(names[:4])})" if names else "")

    result("pins", not misplaced and not missing and not extra,
           f"{len(signals)} signal pins ({counts}); " + "; ".join([
               listed(len(misplaced), "off their edge or layer", misplaced),
               listed(len(missing), "ports without a pin", missing),
               listed(len(extra), "pins without a port", extra)]))

    # Supply pins
    straps = def_straps(def_path, top_layer)
    faults = []
    for name in ("VDD", "VSS"):
        pin = macro["pins"].get(name)
        if pin is None or pin.get("USE") != ("POWER" if name == "VDD" else "GROUND"):
            faults.append(f"{name} missing or not a supply")
            continue
        boxes = set()
        for layer, shape in pin["shapes"]:
            box = shape.bbox()
            if layer != top_layer or not shape.is_box():
                faults.append(f"{name} shape on {layer}")
            boxes.add((box.left, box.bottom, box.right, box.top))
        wanted = straps.get(name, set())
        if not wanted:
            faults.append(f"{name} has no {top_layer} straps in the DEF")
        elif boxes != wanted:
            faults.append(f"{name} {len(boxes - wanted)} shapes off the straps, {len(wanted - boxes)} straps without a shape")
    result("supplies", not faults and supplies == {"VDD", "VSS"},
           f"VDD {len(straps.get('VDD', ()))} and VSS {len(straps.get('VSS', ()))} {top_layer} straps in the DEF; "
           f"{'; '.join(faults) if faults else 'every pin shape is a strap and every strap a pin shape'}")

    if all(results):
        print("abstract check: PASS")
        return 0
    print(f"abstract check: FAIL ({results.count(False)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
