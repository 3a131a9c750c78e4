#!/usr/bin/env python3
"""Usage: macro_bound.py scale POINTS PLATFORM_DIR MACRO_LIB OUT_DIR
       macro_bound.py report OUT_DIR REPORT
"""
import gzip
import re
import sys
from pathlib import Path

CORNERS = {"typical": "TT", "slow": "SS", "fast": "FF"}
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"


class Failure(Exception):
    pass


# Liberty groups

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!*&|\']+|[(){}:;,]', text)


def parse_group(items, at):
    """Group starting at items[at] (its name), returns (group, next index)."""
    name = items[at]
    if items[at + 1] != "(":
        raise Failure(f"group {name} without arguments")
    at += 2
    args = []
    while items[at] != ")":
        if items[at] != ",":
            args.append(items[at].strip('"'))
        at += 1
    if items[at + 1] != "{":
        raise Failure(f"group {name} without a body")
    at += 2
    group = {"type": name, "args": args, "attrs": {}, "lists": {}, "groups": []}
    while items[at] != "}":
        key = items[at]
        if items[at + 1] == ":":
            value = items[at + 2].strip('"')
            at += 3
            if items[at] == ";":
                at += 1
            group["attrs"][key] = value
        elif items[at + 1] == "(":
            close = at + 2
            while items[close] != ")":
                close += 1
            if items[close + 1] == "{":
                child, at = parse_group(items, at)
                group["groups"].append(child)
            else:
                group["lists"][key] = [item.strip('"') for item in items[at + 2:close] if item != ","]
                at = close + 1
                if items[at] == ";":
                    at += 1
        else:
            raise Failure(f"unparsed Liberty item {key} {items[at + 1]}")
    return group, at + 1


def numbers(strings):
    return [float(value) for text in strings for value in re.findall(NUMBER, text)]


class Library:
    def __init__(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as channel:
            self.text = channel.read()
        self.path = path
        self.templates = {}
        for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", self.text):
            variables = dict(re.findall(r"(variable_[12])\s*:\s*(\w+)", body))
            indices = {key: numbers([value]) for key, value in re.findall(r'(index_[12])\s*\(\s*"([^"]*)"', body)}
            self.templates[name] = (variables, indices)
        self.cells = {}

    def has(self, cell):
        return re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", self.text) is not None

    def cell(self, cell):
        if cell not in self.cells:
            match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", self.text)
            if not match:
                raise Failure(f"{cell} not in {self.path.name}")
            depth, end = 0, match.end() - 1
            for end in range(match.end() - 1, len(self.text)):
                depth += {"{": 1, "}": -1}.get(self.text[end], 0)
                if depth == 0:
                    break
            group, _ = parse_group(tokens(self.text[match.start():end + 1]), 0)
            self.cells[cell] = group
        return self.cells[cell]


def lookup(library, table, values):
    """Bilinear lookup with linear extrapolation, as static timing does."""
    variables, indices = library.templates[table["args"][0]]
    if "grid" not in table:
        table["axes"] = [(numbers(table["lists"].get(f"index_{key}", [])) or indices[f"index_{key}"],
                          variables[f"variable_{key}"]) for key in ("1", "2") if f"variable_{key}" in variables]
        table["grid"] = numbers(table["lists"]["values"])
    axes = [(index, values[variable]) for index, variable in table["axes"]]
    grid = table["grid"]

    def span(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, sum(1 for point in index if point <= x) - 1))
        return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

    if len(axes) == 1:
        low, high, t = span(*axes[0])
        return grid[low] + t * (grid[high] - grid[low])
    (rows, x), (columns, y) = axes
    width = len(columns)
    i0, i1, u = span(rows, x)
    j0, j1, v = span(columns, y)
    top = grid[i0 * width + j0] + v * (grid[i0 * width + j1] - grid[i0 * width + j0])
    bottom = grid[i1 * width + j0] + v * (grid[i1 * width + j1] - grid[i1 * width + j0])
    return top + u * (bottom - top)


class Kit:
    def __init__(self, platform_dir):
        self.folder = Path(platform_dir) / "lib" / "NLDM"
        self.libraries = {}
        self.found = {}

    def library(self, corner, cell):
        if (corner, cell) not in self.found:
            self.found[(corner, cell)] = self.search(corner, cell)
        return self.found[(corner, cell)]

    def search(self, corner, cell):
        flavor = FLAVORS.get(cell.rsplit("_", 1)[-1])
        if flavor is None:
            raise Failure(f"no threshold flavor in the name {cell}")
        for group in GROUPS:
            found = sorted(self.folder.glob(f"asap7sc7p5t_{group}_{flavor}_{CORNERS[corner]}_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {group} {flavor} {CORNERS[corner]} library in {self.folder}")
            key = found[0]
            if key not in self.libraries:
                self.libraries[key] = Library(key)
            if self.libraries[key].has(cell):
                return self.libraries[key]
        raise Failure(f"{cell} is in no {flavor} {CORNERS[corner]} library")

    def arcs(self, corner, cell, from_pin, to_pin):
        library = self.library(corner, cell)
        found = []
        for pin in library.cell(cell)["groups"]:
            if pin["type"] != "pin" or pin["args"][0] != to_pin:
                continue
            for timing in pin["groups"]:
                if timing["type"] == "timing" and timing["attrs"].get("related_pin") == from_pin:
                    found.append(timing)
        if not found:
            raise Failure(f"no arc {from_pin} to {to_pin} of {cell} at {corner}")
        return library, found

    def figures(self, corner, cell, from_pin, to_pin, slew, load):
        """Worst delay and transition of each output edge over the arc's timing groups."""
        library, timings = self.arcs(corner, cell, from_pin, to_pin)
        values = {"input_net_transition": slew, "total_output_net_capacitance": load}
        result = {}
        for timing in timings:
            if timing["attrs"].get("timing_type", "combinational") not in ("combinational", "rising_edge", "falling_edge"):
                continue
            for table in timing["groups"]:
                if table["type"] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    value = lookup(library, table, values)
                    result[table["type"]] = max(result.get(table["type"], value), value)
        if len(result) != 4:
            raise Failure(f"{cell} {from_pin} to {to_pin} at {corner} lacks a delay or transition table")
        return result

    def constraint(self, corner, cell, pin_name, kind, related_slew, slew):
        library = self.library(corner, cell)
        values = {"related_pin_transition": related_slew, "constrained_pin_transition": slew}
        worst = None
        for pin in library.cell(cell)["groups"]:
            if pin["type"] != "pin" or pin["args"][0] != pin_name:
                continue
            for timing in pin["groups"]:
                if timing["type"] == "timing" and timing["attrs"].get("timing_type") == kind:
                    for table in timing["groups"]:
                        if table["type"] in ("rise_constraint", "fall_constraint"):
                            value = lookup(library, table, values)
                            worst = value if worst is None else max(worst, value)
        if worst is None:
            raise Failure(f"no {kind} on {cell}/{pin_name} at {corner}")
        return worst


# Ratios

def read_points(path):
    points = []
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "point" or len(fields) != 10 or fields[7] not in ("rise", "fall"):
                raise Failure(f"unparsed point line: {line.strip()}")
            points.append(tuple(fields[1:8]) + (float(fields[8]), float(fields[9])))
    if not points:
        raise Failure(f"no operating points in {path}")
    return points


def measure(kit, points):
    """Ratio of the delay and transition at SS and FF to TT, for each output edge at its point."""
    rows = []
    seen = set()
    for role, group, pin, cell, from_pin, to_pin, edge, slew, load in points:
        key = (cell, from_pin, to_pin, edge, round(slew, 1), round(load, 2))
        if key in seen:
            continue
        seen.add(key)
        figures = {corner: kit.figures(corner, cell, from_pin, to_pin, slew, load) for corner in CORNERS}
        for corner in ("slow", "fast"):
            for kind in (f"cell_{edge}", f"{edge}_transition"):
                rows.append((role, cell, f"{from_pin}->{to_pin}", corner, kind, slew, load,
                             figures["typical"][kind], figures[corner][kind] / figures["typical"][kind]))
    return rows


def flop_constraints(kit, points):
    """The port registers' own D checks at the three corners, for the direction of the SRAM's hold."""
    lines = []
    slews = {}
    for point in points:
        if point[0] == "driver" and point[4] == "CLK":
            slews[point[3]] = max(slews.get(point[3], 0.0), point[7])
    for cell, related_slew in sorted(slews.items()):
        for kind in ("setup_rising", "hold_rising"):
            figures = {corner: kit.constraint(corner, cell, "D", kind, related_slew, 20.0) for corner in CORNERS}
            lines.append(f"flop  {cell:24s} D {kind:12s} TT {figures['typical']:7.2f}  SS {figures['slow']:7.2f}"
                         f"  FF {figures['fast']:7.2f} ps (clock slew {related_slew:.1f} ps, data slew 20 ps)")
    return lines


# Scaled SRAM views

def scale_macro(text, factors, library_name):
    """Scales the clock-to-output arcs and the setup and hold tables of the typical view."""
    counts = {}

    def scale_values(body, factor):
        def scaled(match):
            return f"{float(match.group(0)) * factor:.4f}"
        return re.sub(NUMBER, scaled, body)

    def timing(match):
        block = match.group(0)
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        kind = kind.group(1) if kind else "combinational"
        tables = {"rising_edge": {"cell_rise": "delay", "cell_fall": "delay",
                                  "rise_transition": "transition", "fall_transition": "transition"},
                  "setup_rising": {"rise_constraint": "setup", "fall_constraint": "setup"},
                  "hold_rising": {"rise_constraint": "hold", "fall_constraint": "hold"}}.get(kind)
        if tables is None:
            raise Failure(f"SRAM view has a timing group of type {kind}")

        def table(inner):
            name = inner.group(1)
            if name not in tables:
                return inner.group(0)
            counts[name + " " + kind] = counts.get(name + " " + kind, 0) + 1
            return inner.group(1) + inner.group(2) + scale_values(inner.group(3), factors[tables[name]]) + inner.group(4)
        head = block.index("{") + 1
        return block[:head] + re.sub(r"(\w+)(\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))", table, block[head:])

    text, renamed = re.subn(r"^library\s*\(\s*[\w]+\s*\)", f"library({library_name})", text, count=1, flags=re.M)
    if renamed != 1:
        raise Failure("no library statement in the SRAM view")
    text = re.sub(r"timing\s*\(\s*\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", timing, text)
    expected = {"cell_rise rising_edge": 1, "cell_fall rising_edge": 1, "rise_transition rising_edge": 1,
                "fall_transition rising_edge": 1, "rise_constraint setup_rising": 4, "fall_constraint setup_rising": 4,
                "rise_constraint hold_rising": 4, "fall_constraint hold_rising": 4}
    if counts != expected:
        raise Failure(f"SRAM view tables scaled {counts}, expected {expected}")
    return text


def macro_figures(text):
    """Clock to output, output transition range, setup and hold of the view (ps)."""
    def table(kind, name):
        found = re.search(rf"timing_type\s*:\s*{kind}\s*;.*?{name}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(([^)]*)\)",
                          text, flags=re.S)
        if not found:
            raise Failure(f"no {name} of {kind} in the SRAM view")
        return [1000 * value for value in numbers([found.group(1)])]
    return {"delay": max(table("rising_edge", "cell_rise")), "transition": table("rising_edge", "rise_transition"),
            "setup": max(table("setup_rising", "rise_constraint")), "hold": max(table("hold_rising", "rise_constraint"))}


def scale(points_file, platform_dir, macro_lib, out_dir):
    kit = Kit(platform_dir)
    points = read_points(points_file)
    rows = measure(kit, points)
    out = Path(out_dir)
    lines = ["ratios", f"operating points {len(points)} pins, {len(rows) // 4} distinct arcs, edges and points "
             "(input slew and load at the typical corner)"]

    # By cell and arc
    summary = {}
    for role, cell, arc, corner, kind, slew, load, typical, ratio in rows:
        entry = summary.setdefault((role, cell, arc), {"slew": [], "load": []})
        entry.setdefault((corner, kind.split("_")[-1] if kind.startswith("cell") else "transition"), []).append(ratio)
        entry["slew"].append(slew)
        entry["load"].append(load)
    for (role, cell, arc), entry in sorted(summary.items()):
        def span(key):
            values = entry.get(key)
            return f"{min(values):.3f}-{max(values):.3f}" if values else "none"
        lines.append(f"arc   {role:6s} {cell:26s} {arc:10s} slew {min(entry['slew']):5.1f}-{max(entry['slew']):5.1f} ps"
                     f"  load {min(entry['load']):5.2f}-{max(entry['load']):5.2f} fF"
                     f"  SS delay {span(('slow', 'rise'))} / {span(('slow', 'fall'))}"
                     f"  transition {span(('slow', 'transition'))}"
                     f"  FF delay {span(('fast', 'rise'))} / {span(('fast', 'fall'))}"
                     f"  transition {span(('fast', 'transition'))}")

    def values(corner, delay):
        return [row for row in rows if row[3] == corner and row[4].startswith("cell") == delay]
    factors = {}
    for corner, pick, choose in (("slow", "largest", max), ("fast", "smallest", min)):
        factors[corner] = {}
        for kind, delay in (("delay", True), ("transition", False)):
            measured = values(corner, delay)
            role, cell, arc, _, edge, slew, load, _, ratio = choose(measured, key=lambda row: row[8])
            factors[corner][kind] = ratio
            lines.append(f"range {corner:5s} {kind:10s} {min(row[8] for row in measured):.3f} to "
                         f"{max(row[8] for row in measured):.3f}, taken {ratio:.3f} ({pick}, {cell} {arc} {edge}"
                         f" at {slew:.1f} ps and {load:.2f} fF)")
    lines += flop_constraints(kit, points)

    # Scaled views
    # Setup grows with the delays at SS. Hold is divided by the FF ratio, so it
    # grows at FF as well, because the typical view tells nothing of how the
    # macro's internal clock and data paths shrink against each other.
    typical_text = Path(macro_lib).read_text()
    typical = macro_figures(typical_text)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", typical_text, flags=re.M)
    if len(cells) != 1:
        raise Failure(f"expected one cell in {macro_lib}, found {len(cells)}")
    factors["slow"].update(setup=factors["slow"]["delay"], hold=1.0)
    factors["fast"].update(setup=factors["fast"]["delay"], hold=1.0 / factors["fast"]["delay"])
    lines.append(f"view  typical clock to rd_out {typical['delay']:6.1f} ps  transition {typical['transition'][0]:5.1f}"
                 f" to {typical['transition'][-1]:5.1f} ps  setup {typical['setup']:5.1f} ps  hold {typical['hold']:5.1f} ps")
    for corner in ("slow", "fast"):
        text = scale_macro(typical_text, factors[corner], f"{cells[0]}_{corner}_bound")
        (out / f"{cells[0]}_{corner}.lib").write_text(text)
        figures = macro_figures(text)
        lines.append(f"view  {corner:7s} clock to rd_out {figures['delay']:6.1f} ps  transition "
                     f"{figures['transition'][0]:5.1f} to {figures['transition'][-1]:5.1f} ps  setup "
                     f"{figures['setup']:5.1f} ps  hold {figures['hold']:5.1f} ps  (delay x{factors[corner]['delay']:.3f}, "
                     f"transition x{factors[corner]['transition']:.3f}, setup x{factors[corner]['setup']:.3f}, "
                     f"hold x{factors[corner]['hold']:.3f})")
        (out / f"expected_{corner}.txt").write_text(f"{figures['delay']:.3f} {figures['setup']:.3f} {figures['hold']:.3f}\n")
    hold_up = typical["hold"] * factors["fast"]["hold"]
    hold_down = typical["hold"] * factors["fast"]["delay"]
    lines.append(f"hold  fast {hold_up:.1f} ps is the typical hold divided by the FF delay ratio. Multiplied by it,"
                 f" the hold would be {hold_down:.1f} ps and every fast hold slack at a macro input"
                 f" {hold_up - hold_down:.1f} ps larger")
    (out / "ratios.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("arc")))


# Report

CHECKS = (("slow", "setup"), ("fast", "hold"))

# Least slack of each check in ps. Flat timing at the top level reads hold
# inside a block 4 to 6 ps worse than the block alone, so the block keeps 6 ps
# of hold for the top level at every macro path too.
LEAST_SLACK = {"setup": 0.0, "hold": 6.0}
VIEWS = (("signoff", ", sign-off view"), ("bound", ""))
PIN_GROUPS = ("address", "enable", "write_data", "read_data")


def report(out_dir, report_file):
    out = Path(out_dir)
    parts = {}
    for name in ["ratios"] + [f"{corner}_{view}" for corner, _ in CHECKS for view, _ in VIEWS]:
        path = out / f"{name}.txt"
        if not path.exists():
            raise Failure(f"{path} missing: a step of the bound did not run")
        parts[name] = path.read_text()
    lines = "".join(parts.values()).splitlines()
    sections = ["ratios"] + [f"{corner} {check}{label} {part}" for corner, check in CHECKS for _, label in VIEWS
                             for part in ("by group", "by macro", "worst", "worst path")]
    for section in sections:
        if section not in lines:
            raise Failure(f"section '{section}' missing from the bound")

    # Worst slack of each view, check and group
    worst = {}
    for line in lines:
        if not line.startswith("group "):
            continue
        match = re.match(rf"^group (\w+)\s+(\w+)\s+(\w+)\s+(\w+)\s+pins\s+(\d+)\s+timed\s+(\d+)\s+open\s+(\d+)"
                         rf"\s+worst\s+({NUMBER}) ps\s+at (\S+)$", line)
        if not match:
            raise Failure(f"unparsed line: {line}")
        view, corner, check, group, pins, timed, _, slack, pin = match.groups()
        if int(pins) == 0 or int(timed) != int(pins):
            raise Failure(f"{view} {corner} {check} {group}: {timed} of {pins} pins timed")
        worst[(view, corner, check, group)] = (float(slack), pin)
    missing = [" ".join(key) for key in ((view, corner, check, group) for view, _ in VIEWS for corner, check in CHECKS
                                         for group in PIN_GROUPS) if key not in worst]
    if missing:
        raise Failure(f"no worst slack for {', '.join(missing)}")

    summary = ["summary", f"{'check':12s} {'group':10s} {'sign-off view':>14s} {'bound':>8s}  worst pin (bound)"]
    for corner, check in CHECKS:
        for group in PIN_GROUPS:
            before, _ = worst[("signoff", corner, check, group)]
            after, pin = worst[("bound", corner, check, group)]
            summary.append(f"{corner + ' ' + check:12s} {group:10s} {before:11.1f} ps {after:6.1f} ps  {pin}")
    failing = []
    for corner, check in CHECKS:
        slack, pin = min(worst[("bound", corner, check, group)] for group in PIN_GROUPS)
        summary.append(f"bound {corner} {check} worst {slack:.1f} ps at {pin}")
        if slack < LEAST_SLACK[check]:
            failing.append(f"{corner} {check} {slack:.1f} ps, under {LEAST_SLACK[check]:.1f} ps")
    summary.append("macro_bound " + ("FAIL: " + ", ".join(failing) if failing else "PASS"))
    Path(report_file).write_text("\n".join(summary + [""] + lines) + "\n")
    print("\n".join(summary))
    return 1 if failing else 0


def main(argv):
    try:
        if len(argv) == 5 and argv[0] == "scale":
            scale(*argv[1:])
            return 0
        if len(argv) == 3 and argv[0] == "report":
            return report(*argv[1:])
        print(__doc__, file=sys.stderr)
        return 2
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"macro_bound: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
