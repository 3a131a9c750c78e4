#!/usr/bin/env python3
"""Functional Verilog models of the standard cells, for gate-level simulation."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
GATING = re.compile(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;")
MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)

GATE_ROLES = {
    "clock_gate_clock_pin": "clock",
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_out_pin": "out",
}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def clock_gates(text):
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    gates = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        kind = GATING.search(body)
        if not kind:
            continue
        if kind.group(1) not in ("latch_posedge", "latch_posedge_precontrol"):
            sys.exit(f"{name}: no model for clock gate type {kind.group(1)}")
        pins = {}
        marks = list(PIN.finditer(body))
        for position, mark in enumerate(marks):
            stop = marks[position + 1].start() if position + 1 < len(marks) else len(body)
            for attribute, role in GATE_ROLES.items():
                if re.search(attribute + r"\s*:\s*true", body[mark.end():stop]):
                    pins[role] = mark.group(1)
        if set(pins) != {"clock", "enable", "out"} and set(pins) != set(GATE_ROLES.values()):
            sys.exit(f"{name}: clock gate pins not recognized ({pins})")
        gates[name] = pins
    return gates


def gate_model(name, pins):
    enables = pins["enable"] + (f" | {pins['test']}" if "test" in pins else "")
    ports = ", ".join(pins[role] for role in ("out", "clock", "enable", "test") if role in pins)
    inputs = ", ".join(pins[role] for role in ("clock", "enable", "test") if role in pins)
    return (
        f"module {name} ({ports});\n"
        f"  output {pins['out']};\n"
        f"  input {inputs};\n"
        f"  reg open;\n"
        f"  always @*\n"
        f"    if (!{pins['clock']})\n"
        f"      open = {enables};\n"
        f"  assign {pins['out']} = {pins['clock']} & open;\n"
        f"endmodule\n"
    )


def physical_cells(path):
    names = []
    for macro in MACRO.finditer(read_text(path)):
        uses = [re.search(r"USE\s+(\w+)", pin.group(2)) for pin in LEF_PIN.finditer(macro.group(2))]
        if all(use and use.group(1) in ("POWER", "GROUND") for use in uses):
            names.append(macro.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="Liberty files, plain or gzipped")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for cells without signal pins")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Cells with a function
    # Yosys cannot read a statetable and leaves the integrated clock gates out.
    # Their latch models are written below.
    output = os.path.abspath(arguments.output)
    with tempfile.TemporaryDirectory(dir=os.path.dirname(output)) as work:
        functional = os.path.join(work, "functional.v")
        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in arguments.liberty)
        script += f"write_verilog -noattr {functional}\n"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(run.stdout + run.stderr)
        with open(functional) as stream:
            models = stream.read()
    modeled = set(re.findall(r"^module\s+(\w+)", models, re.M))

    # Clock gates
    gates = {}
    for path in arguments.liberty:
        gates.update(clock_gates(read_text(path)))
    extra = [gate_model(name, pins) for name, pins in sorted(gates.items()) if name not in modeled]
    modeled.update(gates)

    # Taps, fillers and other cells without signal pins
    for path in arguments.lef:
        for name in physical_cells(path):
            if name not in modeled:
                extra.append(f"module {name};\nendmodule\n")
                modeled.add(name)

    with open(output, "w") as stream:
        stream.write(models)
        stream.write("\n" + "\n".join(extra))
    print(f"scan_models: {len(modeled)} cells, {len(gates)} clock gates, written to {arguments.output}")


if __name__ == "__main__":
    main()
