#!/usr/bin/env python3
"""Spare cells of the finished layout, by group, against placement and the list of used spares

Usage: check_spares.py CONFIG PLACED_DEF FINAL_DEF USED_LIST --spares LIST --lef CELL_LEF [--report FILE]
"""
import argparse
import re
import subprocess
import sys

# Layout settings, read by the same Tcl that the flow reads
SETTINGS = """
source [lindex $argv 0]
puts "outline $die_width $die_height $notch_x $notch_y"
puts "macro $macro_master $macro_halo $macro_width $macro_height"
puts "grid [join $spare_pitch] [join $spare_origin] [join $spare_box]"
foreach {cell master value} $spare_ties {
  puts "tie $cell $master $value"
}
foreach {cell master value} $spare_cells {
  puts "cell $cell $master $value"
}
"""

ROW_HEIGHT = 270
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$")
PIN = re.compile(r"\( (\S+) (\S+) \)")
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")


def settings(config):
    tcl = subprocess.run(["tclsh", "/dev/stdin", config], input=SETTINGS, text=True, capture_output=True)
    if tcl.returncode:
        raise SystemExit(f"check_spares: FAIL, cannot read {config}: {tcl.stderr.strip()}")
    found = {"ties": [], "cells": []}
    for line in tcl.stdout.splitlines():
        key, *values = line.split()
        if key == "tie":
            found["ties"].append(values)
        elif key == "cell":
            found["cells"].append(values)
        else:
            found[key] = values
    for key in ("outline", "macro", "grid"):
        if key not in found:
            raise SystemExit(f"check_spares: FAIL, {config} gives no {key}")
    return found


def dbu(value):
    return round(float(value) * 1000)


def read_lef(paths, masters):
    """Size and pins (name to direction and use) of every master, which must include the given ones"""
    cells = {}
    macro = pin = None
    path = " and ".join(paths)
    for line in (line for name in paths for line in open(name)):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"size": None, "pins": {}}
        elif macro and words[0] == "SIZE":
            cells[macro]["size"] = (dbu(words[1]), dbu(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
            cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif macro and pin and words[0] == "DIRECTION":
            cells[macro]["pins"][pin]["direction"] = words[1]
        elif macro and pin and words[0] == "USE":
            cells[macro]["pins"][pin]["use"] = words[1]
        elif macro and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
    for master in masters:
        if master not in cells or cells[master]["size"] is None:
            raise SystemExit(f"check_spares: FAIL, {path} has no {master}")
    for master in cells:
        for name, pin in cells[master]["pins"].items():
            if pin["direction"] is None:
                raise SystemExit(f"check_spares: FAIL, {master} pin {name} has no direction in {path}")
    return cells


def read_def(path, macro_master, spares, connectivity):
    """Die area, spare and macro components and, with connectivity, every net, master and port direction"""
    layout = {"die": None, "components": {}, "macros": [], "nets": {}, "pins": {}, "masters": {}, "ports": {}}
    section = None
    record = None
    port = None

    def close(record):
        if record is None:
            return
        name, text = record
        pins = PIN.findall(text.split(" + ")[0])
        use = re.search(r"\+ USE (\w+)", text)
        layout["nets"][name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}
        for inst, pin in pins:
            layout["pins"][(inst, pin)] = name

    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if section is None:
                if line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = values[:4]
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS ") and connectivity:
                    section = "ports"
                elif line.startswith("NETS ") and connectivity:
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                words = line.split()
                if len(words) < 3 or words[0] != "-":
                    continue
                if connectivity:
                    layout["masters"][words[1]] = words[2]
                if not (words[1] in spares or words[2] == macro_master):
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise SystemExit(f"check_spares: FAIL, unread component at {path}:{number}: {line}")
                name, master, status, x, y, orient = match.groups()
                if master == macro_master:
                    layout["macros"].append((int(x), int(y)))
                else:
                    layout["components"][name] = {"master": master, "status": status,
                                                  "x": int(x), "y": int(y), "orient": orient}
            elif section == "ports":
                if line.startswith("END PINS"):
                    section = None
                    continue
                if line.startswith("- "):
                    port = line.split()[1]
                direction = DIRECTION.search(line)
                if direction and port:
                    layout["ports"][port] = direction.group(1)
            elif section == "nets":
                if line.startswith("END NETS"):
                    close(record)
                    record = None
                    section = None
                    continue
                if line.startswith("- "):
                    close(record)
                    name = line.split()[1]
                    record = (name, line[2 + len(name):])
                elif record is not None:
                    record = (record[0], record[1] + " " + line)
                else:
                    continue
                if "+ ROUTED" in record[1] or record[1].endswith(";"):
                    close(record)
                    record = None
    if layout["die"] is None or section is not None:
        raise SystemExit(f"check_spares: FAIL, {path} is cut short or has no DIEAREA")
    return layout


def anchors(found, macros, macro_size):
    """The groups that placement makes, by the rule of the flow's spare script"""
    die_width, die_height, notch_x, notch_y = (dbu(value) for value in found["outline"])
    halo = dbu(found["macro"][1])
    pitch_x, pitch_y, origin_x, origin_y, box_width, box_height = (float(value) for value in found["grid"])
    half_width = round(box_width * 1000 / 2)
    half_height = round(box_height * 1000 / 2)
    keep_outs = [(notch_x, notch_y, die_width, die_height)]
    for x, y in macros:
        keep_outs.append((x - halo, y - halo, x + macro_size[0] + halo, y + macro_size[1] + halo))
    groups = {}
    column = 0
    while origin_x + column * pitch_x < die_width / 1000:
        line = 0
        while origin_y + line * pitch_y < die_height / 1000:
            x = round((origin_x + column * pitch_x) * 1000)
            y = round((origin_y + line * pitch_y) * 1000)
            box = (x - half_width, y - half_height, x + half_width, y + half_height)
            inside = (box[0] >= 0 and box[1] >= ROW_HEIGHT and box[2] <= die_width
                      and box[3] <= die_height - ROW_HEIGHT)
            clear = all(not (box[2] > left and box[0] < right and box[3] > bottom and box[1] < top)
                        for left, bottom, right, top in keep_outs)
            if inside and clear:
                groups[f"x{column}y{line}"] = {"anchor": (x, y), "box": box}
            line += 1
        column += 1
    return groups


def read_list(path):
    """Spare instances that placement made: name to group, cell and master"""
    spares = {}
    try:
        with open(path) as text:
            lines = text.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SystemExit(f"check_spares: FAIL, cannot read the spare list {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4:
            raise SystemExit(f"check_spares: FAIL, unread line {path}:{number}: {line.strip()}")
        if words[0] in spares:
            raise SystemExit(f"check_spares: FAIL, {path}:{number} lists {words[0]} again")
        spares[words[0]] = tuple(words[1:])
    if not spares:
        raise SystemExit(f"check_spares: FAIL, {path} lists no spares")
    return spares


def read_used(path, spares):
    """Connections that committed changes made to spares: instance, pin and net"""
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in spares:
                raise SystemExit(f"check_spares: FAIL, unread line or unlisted spare {path}:{number}: {line.strip()}")
            used[(words[0], words[1])] = words[2]
    return used


def trace_clock(layout, cells, inst, pin):
    """Drivers from a clock pin back to a top-level port, and what stops the trace short of core_clk"""
    path = []
    inverters = 0
    while len(path) < 64:
        net = layout["pins"].get((inst, pin))
        if net is None:
            return path, f"{inst} {pin} is on no net"

        # The LEF holds only some of the design's masters. A pin of another
        # master is taken as a load once the net has a driver in the LEF, and
        # a net with no such driver fails.
        drivers = []
        unknown = []
        for other, term in layout["nets"][net]["pins"]:
            if other == "PIN":
                if layout["ports"].get(term) in ("INPUT", "INOUT"):
                    drivers.append((other, term, None))
                continue
            master = layout["masters"].get(other)
            if master not in cells:
                unknown.append(f"{other} ({master})")
            elif cells[master]["pins"].get(term, {}).get("direction") in ("OUTPUT", "INOUT"):
                drivers.append((other, term, master))
        if not drivers and unknown:
            return path, f"{net} has no driver of a master in the LEF, which lacks {', '.join(unknown[:3])}"
        if len(drivers) != 1:
            return path, f"{net} has {len(drivers)} drivers"

        other, term, master = drivers[0]
        path.append((net, term if other == "PIN" else other, master))
        if other == "PIN":
            if term != "core_clk":
                return path, f"its clock comes from the port {term}, not core_clk"
            if inverters % 2:
                return path, f"core_clk arrives inverted, through {inverters} inverters"
            return path, None
        inputs = [name for name, spec in cells[master]["pins"].items()
                  if spec["direction"] == "INPUT" and spec["use"] not in ("POWER", "GROUND")]
        if any(cells[master]["pins"][name]["use"] == "CLOCK" for name in inputs):
            return path, f"its clock comes through the clock gate {other} ({master}), off the ungated core_clk tree"
        if len(inputs) != 1:
            return path, f"{net} is driven by {other} ({master}), which is no clock buffer or inverter"
        if master.startswith("INV"):
            inverters += 1
        inst, pin = other, inputs[0]
    return path, f"no top-level port within {len(path)} stages"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("placed_def")
    parser.add_argument("final_def")
    parser.add_argument("used_list")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    found = settings(arguments.config)
    mix = {cell: (master, value) for cell, master, value in found["ties"] + found["cells"]}
    tie_cells = {cell for cell, _, _ in found["ties"]}
    macro_master = found["macro"][0]
    spares = read_list(arguments.spares)
    cells = read_lef(arguments.lef, {master for master, _ in mix.values()})
    macro_size = (dbu(found["macro"][2]), dbu(found["macro"][3]))
    placed = read_def(arguments.placed_def, macro_master, spares, False)
    final = read_def(arguments.final_def, macro_master, spares, True)
    used = read_used(arguments.used_list, spares)
    groups = anchors(found, final["macros"], macro_size)

    failures = []
    lines = []

    def fail(text):
        failures.append(text)

    # Listed spares against the grid and the cell mix
    members = {}
    for name, (group, cell, master) in spares.items():
        if group not in groups:
            fail(f"{name} is listed in {group}, which is no group of the grid")
        elif cell not in mix:
            fail(f"{name} is listed as {cell}, which the cell mix lacks")
        elif master != mix[cell][0]:
            fail(f"{name} is listed as a {master}, where {cell} is a {mix[cell][0]}")
        elif (group, cell) in members:
            fail(f"{name} is listed as the {cell} of {group}, as is {members[(group, cell)]}")
        else:
            members[(group, cell)] = name

    listed = set()
    total = 0
    for group in sorted(groups, key=lambda name: [int(part) for part in re.findall(r"\d+", name)]):
        anchor = groups[group]["anchor"]
        left, bottom, right, top = groups[group]["box"]
        present = 0
        group_used = 0
        cell_lines = []
        group_failures = len(failures)
        own = {name for (owner, _), name in members.items() if owner == group}

        # Tie nets, by the output of each tie cell
        tie_nets = {}
        for cell in tie_cells:
            name = members.get((group, cell))
            master, value = mix[cell]
            outputs = [pin for pin, spec in cells[master]["pins"].items() if spec["direction"] == "OUTPUT"]
            tie_nets[value] = final["pins"].get((name, outputs[0])) if name and outputs else None
        if tie_nets.get("high") and tie_nets.get("high") == tie_nets.get("low"):
            fail(f"the ties of {group} drive one net, {tie_nets['high']}")

        for cell, (master, value) in mix.items():
            name = members.get((group, cell))
            if name is None:
                fail(f"{group} has no {cell} in {arguments.spares}")
                cell_lines.append(f"  {cell:28s} not listed")
                continue
            where = final["components"].get(name)
            before = placed["components"].get(name)
            if where is None:
                fail(f"{name} is missing from the final layout")
                cell_lines.append(f"  {name:28s} missing")
                continue
            present += 1
            total += 1
            if before is None:
                fail(f"{name} is missing from placement")
            elif (before["x"], before["y"], before["orient"]) != (where["x"], where["y"], where["orient"]):
                fail(f"{name} moved from ({before['x'] / 1000:.3f}, {before['y'] / 1000:.3f}) {before['orient']}"
                     f" to ({where['x'] / 1000:.3f}, {where['y'] / 1000:.3f}) {where['orient']}")
            if where["master"] != master:
                fail(f"{name} is a {where['master']}, not a {master}")
            if where["status"] != "FIXED":
                fail(f"{name} is {where['status']}, not fixed")
            width, height = cells[master]["size"]
            if where["x"] < left or where["y"] < bottom or where["x"] + width > right or where["y"] + height > top:
                fail(f"{name} at ({where['x'] / 1000:.3f}, {where['y'] / 1000:.3f}) lies outside the box of {group}")

            # Connections
            states = []
            clock_lines = []
            for pin, spec in cells[master]["pins"].items():
                if spec["use"] in ("POWER", "GROUND"):
                    continue
                net = final["pins"].get((name, pin))
                if (name, pin) in used:
                    listed.add((name, pin))
                    group_used += 1
                    if net != used[(name, pin)]:
                        fail(f"{name} {pin} is on {net or 'no net'}, the list of used spares names {used[(name, pin)]}")
                    states.append(f"{pin} used on {net}")
                    continue
                if spec["direction"] == "INPUT" and spec["use"] == "CLOCK":
                    path, problem = trace_clock(final, cells, name, pin)
                    if problem:
                        fail(f"{name} {pin}: {problem}")
                    chain = " < ".join(f"{driver} ({kind or 'port'})" for _, driver, kind in path)
                    clock_lines.append(f"  {'':28s} {pin} < {chain}")
                elif spec["direction"] == "INPUT" or cell in tie_cells:
                    if net is None or net != tie_nets.get(value):
                        fail(f"{name} {pin} is on {net or 'no net'}, not on the {value} tie net of {group}")
                elif net is not None:
                    fail(f"{name} {pin} drives {net}, which no committed change names")
                    states.append(f"{pin} on {net}")
            state = "; ".join(states) if states else "tied"
            cell_lines.append(f"  {name:28s} {master:22s} ({where['x'] / 1000:8.3f}, {where['y'] / 1000:8.3f}) "
                         f"{where['orient']:2s} {state}")
            cell_lines += clock_lines

        # Tie nets hold the group's own spares and listed pins alone
        for value, tie_net in tie_nets.items():
            net = final["nets"].get(tie_net)
            for inst, pin in net["pins"] if net else []:
                if inst not in own and used.get((inst, pin)) != tie_net:
                    fail(f"{tie_net} reaches {inst} {pin}, which no committed change names")
                elif inst not in own:
                    listed.add((inst, pin))
        verdict = "ok" if len(failures) == group_failures else "FAIL"
        summary = (f"{group:7s} anchor ({anchor[0] / 1000:7.3f}, {anchor[1] / 1000:7.3f})  cells {present:2d} of "
                   f"{len(mix)}  {'used pins ' + str(group_used) if group_used else 'free'}  {verdict}")
        print(summary)
        lines += [summary] + cell_lines

    for key in sorted(set(used) - listed):
        fail(f"the list of used spares names {key[0]} {key[1]} on {used[key]}, which the layout lacks")

    print(f"spares {total} instances in {len(groups)} groups")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
            report.write(f"spares {total} instances in {len(groups)} groups\n")
            for text in failures:
                report.write(f"FAIL {text}\n")
    for text in failures[:20]:
        print(f"check_spares: FAIL {text}")
    if len(failures) > 20:
        print(f"check_spares: and {len(failures) - 20} more failures")
    if failures or not groups:
        print(f"check_spares: FAIL ({len(failures)})")
        sys.exit(1)
    print(f"check_spares: PASS, {len(groups)} groups as placed, tied, clocked from core_clk "
          f"and unused but for the list of used spares")


if __name__ == "__main__":
    main()
