#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by class, and place its inverters."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

# Classes by instance name, from the names each layout stage gives its cells.
# Repair builds some of its trees from inverter pairs, which carry the
# rebuffer names and so count as repair buffers, not as inverters.
NAME_CLASSES = [
    ("hold buffer", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts)")),
    ("scan and reset tree", re.compile(r"^tree\d")),
    ("port buffer", re.compile(r"^(input\d|output\d|port_buffer)")),
    ("repair buffer", re.compile(r"^(rebuffer|split|load_slew|max_length|wire\d)")),
]
CLASS_ORDER = [
    "inverter", "buffer", "repair buffer", "port buffer", "flop", "clock gate",
    "clock tree", "scan and reset tree", "hold buffer", "macro", "other logic", "tie", "tap",
]


def cell_class(instance, master):
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap" if master.startswith("TAPCELL") else "fill"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    name = instance.lstrip("\\")
    for label, pattern in NAME_CLASSES:
        if pattern.match(name):
            return label
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    return "other logic"


def read_directions(lib_dir):
    """Pin directions of every cell in the slow corner libraries."""
    directions = defaultdict(dict)
    files = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    files += glob.glob(os.path.join(lib_dir, "fakeram*.lib"))
    if not files:
        sys.exit(f"no Liberty files in {lib_dir}")
    token = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)|\bdirection\s*:\s*(\w+)")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
            elif kind in ("pin", "bus"):
                pin = name
            elif direction and cell and pin:
                directions[cell].setdefault(pin, direction)
    return directions


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_verilog(path):
    """Instances, pin connections and ports of a flat gate-level netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    connections = []
    ports = {}
    aliases = []
    instance_head = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", re.S)
    port_pattern = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    for statement in text.split(";"):
        statement = re.sub(r"^endmodule\s*", "", statement.strip())
        if not statement or statement.startswith(("module", "wire")):
            continue
        match = port_pattern.match(statement)
        if match:
            direction, _, high, low, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((left.strip(), right.strip()))
            continue
        match = instance_head.match(statement)
        if not match:
            sys.exit(f"{path}: unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        instances[name] = master
        for pin, expression in pin_pattern.findall(body):
            for net in split_bits(expression):
                connections.append((name, pin, net))
    return instances, connections, ports, aliases


def read_def(path):
    """Instances, pin connections and ports of a DEF."""
    instances = {}
    connections = []
    ports = {}
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS", "PINS", "NETS")) and stripped.endswith(";") and section is None:
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            record.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(record).split()
            record = []
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                instances[words[1]] = words[2]
            elif section == "PINS":
                if "DIRECTION" in words:
                    ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1].lower()
            elif section == "NETS":
                net = words[1]
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    connections.append((words[index + 1], words[index + 2], net))
                    index += 4
    return instances, connections, ports, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat gate-level Verilog (.v) or DEF (.def)")
    parser.add_argument("--lib-dir", default="build/platform/asap7_m7/lib/NLDM")
    parser.add_argument("--inverters", action="store_true", help="also class every inverter by what drives and reads it")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    if args.design.endswith(".def"):
        instances, connections, ports, aliases = read_def(args.design)
    else:
        instances, connections, ports, aliases = read_verilog(args.design)
    if not instances:
        sys.exit(f"no instances read from {args.design}")

    lines = []
    counts = Counter(cell_class(name, master) for name, master in instances.items())
    placed = sum(count for label, count in counts.items() if label not in ("tap", "fill"))
    lines.append(f"{'class':<22} {'cells':>8}")
    for label in CLASS_ORDER:
        lines.append(f"{label:<22} {counts.get(label, 0):>8}")
    lines.append(f"{'instances':<22} {placed:>8}   (without taps and fill)")

    if args.inverters:
        lines.extend(place_inverters(instances, connections, ports, aliases, read_directions(args.lib_dir)))

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)


def place_inverters(instances, connections, ports, aliases, directions):
    """Class each inverter by the kind of its driver and of its loads."""
    # Nets joined by assign statements are one net
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    drivers = {}
    loads = defaultdict(list)
    pins_of = defaultdict(dict)
    missing = set()
    for instance, pin, net in connections:
        net = find(net.replace("\\", "").strip())
        if instance == "PIN":
            if ports.get(pin, "") == "input":
                drivers[net] = ("port", pin)
            else:
                loads[net].append(("port", pin))
            continue
        master = instances[instance]
        pins = directions.get(master, {})
        direction = pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))
        if direction is None:
            missing.add(f"{master}/{pin}")
            continue
        pins_of[instance][pin] = net
        if direction == "output":
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))
    for port, direction in ports.items():
        net = find(port)
        if direction == "input":
            drivers.setdefault(net, ("port", port))
        else:
            loads[net].append(("port", port))
    if missing:
        sys.exit(f"no direction for pins: {sorted(missing)[:10]}")

    def source_kind(net):
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return "port"
        label = cell_class(instance, instances[instance])
        if label == "flop":
            return "flop QN"
        if label == "macro":
            return "macro"
        if label == "inverter":
            return "inverter"
        return "logic"

    def sink_kind(instance, pin):
        if instance == "port":
            return "port"
        label = cell_class(instance, instances[instance])
        if label == "flop":
            return "flop D" if pin == "D" else f"flop {pin}"
        if label == "clock gate":
            return "gate enable" if pin == "ENA" else f"gate {pin}"
        if label == "macro":
            return "macro"
        if label == "inverter":
            return "inverter"
        return "logic"

    table = Counter()
    for instance, master in instances.items():
        if cell_class(instance, master) != "inverter":
            continue
        pins = pins_of[instance]
        source = source_kind(pins.get("A"))
        sinks = {sink_kind(*load) for load in loads.get(pins.get("Y"), [])}
        if not sinks:
            sink = "nothing"
        elif len(sinks) == 1:
            sink = sinks.pop()
        elif "port" in sinks:
            sink = "port and more"
        elif "macro" in sinks:
            sink = "macro and more"
        elif "gate enable" in sinks:
            sink = "gate enable and more"
        elif "flop D" in sinks:
            sink = "flop D and logic"
        else:
            sink = "mixed"
        table[(source, sink)] += 1

    lines = ["", f"{'inverter from':<12} {'to':<22} {'cells':>8}"]
    for (source, sink), count in sorted(table.items(), key=lambda item: -item[1]):
        lines.append(f"{source:<12} {sink:<22} {count:>8}")
    by_source = Counter()
    for (source, _), count in table.items():
        by_source[source] += count
    lines.append("")
    for source, count in by_source.most_common():
        lines.append(f"from {source:<17} {count:>8}")
    lines.append(f"{'inverters':<22} {sum(table.values()):>8}")
    return lines


if __name__ == "__main__":
    main()
