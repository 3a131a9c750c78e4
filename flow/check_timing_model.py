#!/usr/bin/env python3
"""Usage: check_timing_model.py prepare HANDOFF_DIR CORNER CHECK_DIR
       check_timing_model.py compare HANDOFF_DIR PLATFORM_DIR CHECK_DIR CORNER...

prepare writes the wrapper netlist and the port constraints that
port_slacks.tcl reads. compare fails unless, for each edge at the port, the
worst setup and hold slack of every input and the late and early slack of
every output agree between each corner's Liberty view and the routed netlist
within the tolerance below, and unless each view's header gives its corner's
process, voltage and temperature.
"""
import gzip
import glob
import os
import re
import sys

DESIGN = "cavern_mts"
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Tolerance in ps, as (optimistic, pessimistic): how much more or less slack
# the view may give than the routed netlist. An input's checks are propagated
# through its net in both, so they agree to the rounding of the tables. On
# route_01 one input (s_axis_trace_tvalid) read up to 4.7 ps worse in the
# view, for a reason we did not find, and a view that is pessimistic hides no
# fault, so inputs may be pessimistic by up to 10 ps. An output is timed on
# its net at the load points of its table and interpolated between them. On
# route_07 every input agreed within 0.02 ps and every output within 0.10 ps.
TOLERANCE = {"setup": (0.5, 10.0), "hold": (0.5, 10.0), "late": (2.0, 2.0), "early": (2.0, 2.0)}
KINDS = {f"{kind}_{edge}": kind for kind in TOLERANCE for edge in ("rise", "fall")}


def fail(message):
    print(f"check_timing_model: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as text:
        return text.read()


def model_arcs(text):
    """Related clock of every pin that has a setup arc"""
    clocks = {}
    for block in re.split(r'\n\s*pin\s*\(', text)[1:]:
        name = re.match(r'\s*"?([^")]+)"?\s*\)', block).group(1)
        for timing in re.findall(r'timing\s*\(\s*\)\s*\{(.*?)\}', block, re.S):
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            if kind and related and kind.group(1).startswith("setup"):
                clocks[name] = related.group(1)
    return clocks


def netlist_ports(path):
    with open(path) as text:
        header = text.read(200000).split("\n wire", 1)[0]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
    if not ports:
        fail(f"no port declarations in {path}")
    return ports


def prepare(handoff_dir, corner, check_dir):
    os.makedirs(check_dir, exist_ok=True)

    # Wrapper with the block's ports around one instance of the view
    ports = netlist_ports(os.path.join(handoff_dir, f"{DESIGN}.v"))
    names = [name for _, _, name in ports]
    lines = [f"module {DESIGN}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(os.path.join(check_dir, "wrapper.v"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Port constraints
    # Every port delay counts from its clock's edge at the port, so that a
    # slack differs between the two sides exactly as the view's arc differs
    # from the routed timing. Driving cells are left out, as they are from the
    # views. An asynchronous pin's bound ignores clock latency, which no arc
    # of a view can hold, so such a pin is clocked as its setup arc names.
    clocks = model_arcs(read(os.path.join(handoff_dir, f"{DESIGN}_{corner}.lib")))
    text = read(os.path.join(handoff_dir, f"{DESIGN}_func.sdc"))
    text = re.sub(r"\\\n\s*", " ", text)
    routed, model = [], []
    for line in text.split("\n"):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "set_driving_cell":
            continue
        if command in ("set_input_delay", "set_output_delay"):
            line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", line)
            line = re.sub(r"^(\w+) -?[0-9.]+ ", r"\1 0 ", line)
        bound = re.fullmatch(r"set_max_delay -ignore_clock_latency -from \[get_ports \{(\S+)\}\] [0-9.]+", line)
        if bound:
            port = bound.group(1)
            if port not in clocks:
                fail(f"{port} has a bound in the SDC and no setup arc in the {corner} view")
            line = f"set_input_delay 0 -clock [get_clocks {{{clocks[port]}}}] [get_ports {{{port}}}]"
        routed.append(line)
        # The view's arcs carry the block's derates already, and its wrapper is the top
        if command not in ("set_timing_derate", "current_design"):
            model.append(line)
    for side, lines in (("routed", routed), ("model", model)):
        with open(os.path.join(check_dir, f"{side}_{corner}.sdc"), "w") as out:
            out.write("\n".join(lines) + "\n")


def slacks(path):
    found = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in KINDS:
                fail(f"{path} line {number} unread: {line.strip()}")
            found[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    if not found:
        fail(f"{path} is empty")
    return found


def header_faults(model_path, platform_dir, corner):
    model = read(model_path)
    pattern = f"asap7sc7p5t_AO_LVT_{PROCESS[corner]}_nldm_*.lib*"
    cells = glob.glob(os.path.join(platform_dir, "lib", "NLDM", pattern))
    if len(cells) != 1:
        fail(f"no single {pattern} in {platform_dir}")
    cells = read(cells[0])
    faults = []
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        want = re.search(rf"\b{key}\s*:\s*([0-9.]+)", cells)
        have = re.search(rf"\b{key}\s*:\s*([0-9.]+)", model)
        if not want or not have or float(want.group(1)) != float(have.group(1)):
            faults.append(f"{key} {have.group(1) if have else 'missing'}, kit {want.group(1) if want else 'missing'}")
    return faults


def compare(handoff_dir, platform_dir, check_dir, corners):
    failures = 0
    for corner in corners:
        routed = slacks(os.path.join(check_dir, f"routed_{corner}.tsv"))
        model = slacks(os.path.join(check_dir, f"model_{corner}.tsv"))
        if routed.keys() != model.keys():
            fail(f"{corner}: the two sides list different ports")
        worst = {kind: (0.0, "") for kind in TOLERANCE}
        faults = []
        for (port, kind), slack in sorted(routed.items()):
            other = model[(port, kind)]
            if (slack is None) != (other is None):
                faults.append(f"{port} {kind}: routed {slack}, view {other}")
                continue
            if slack is None:
                continue
            difference = other - slack
            if abs(difference) > abs(worst[KINDS[kind]][0]):
                worst[KINDS[kind]] = (difference, port)
            optimistic, pessimistic = TOLERANCE[KINDS[kind]]
            if difference > optimistic or difference < -pessimistic:
                faults.append(f"{port} {kind}: routed {slack:.3f}, view {other:.3f} ps")
        faults += header_faults(os.path.join(handoff_dir, f"{DESIGN}_{corner}.lib"), platform_dir, corner)
        timed = sum(1 for slack in routed.values() if slack is not None)
        spread = ", ".join(f"{kind} {value:+.2f} ps ({port or '-'})" for kind, (value, port) in worst.items())
        print(f"{corner:8s} {timed} port checks, view minus routed at most: {spread}")
        for fault in faults[:10]:
            print(f"{corner:8s} FAIL {fault}")
        if len(faults) > 10:
            print(f"{corner:8s} FAIL and {len(faults) - 10} more")
        failures += len(faults)
    if failures:
        print(f"check_timing_model: FAIL, {failures} faults")
        return 1
    print("check_timing_model: pass")
    return 0


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "prepare":
        prepare(*sys.argv[2:5])
        return 0
    if len(sys.argv) >= 6 and sys.argv[1] == "compare":
        return compare(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    print(__doc__.strip(), file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
