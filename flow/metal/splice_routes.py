#!/usr/bin/env python3
"""Put the wiring of the ECO's nets from a routed DEF into the patched DEF.

usage: splice_routes.py PATCHED_DEF ROUTED_DEF NETS_FILE OUT_DEF

Every line of the patched DEF is kept, except the entries of the listed nets
in its NETS section, which are taken whole from the routed DEF. A listed net
that either file lacks, or that the routed DEF leaves without wiring, fails
the splice.
"""
import re
import sys


class Failure(Exception):
    pass


def net_entries(lines):
    """Start and end line of each net in the NETS section, by name."""
    entries = {}
    inside = False
    name = None
    start = 0
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if name is not None:
                raise Failure(f"net {name} has no closing semicolon")
            return entries
        if not inside:
            continue
        if name is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                raise Failure(f"unparsed line {number + 1} in NETS: {line.strip()}")
            name = match.group(1)
            start = number
        if line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            name = None
    raise Failure("no NETS section")


def main(argv):
    if len(argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    patched_file, routed_file, nets_file, out_file = argv
    try:
        with open(patched_file) as handle:
            patched = handle.readlines()
        with open(routed_file) as handle:
            routed = handle.readlines()
        with open(nets_file) as handle:
            wanted = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        if not wanted:
            raise Failure(f"{nets_file} names no net")
        patched_entries = net_entries(patched)
        routed_entries = net_entries(routed)
        replacements = {}
        for name in wanted:
            if name not in patched_entries:
                raise Failure(f"net {name} is not in {patched_file}")
            if name not in routed_entries:
                raise Failure(f"net {name} is not in {routed_file}")
            start, end = routed_entries[name]
            entry = routed[start:end]
            if not any("ROUTED" in line for line in entry):
                raise Failure(f"net {name} has no wiring in {routed_file}")
            replacements[patched_entries[name][0]] = (patched_entries[name][1], entry)
        out = []
        number = 0
        while number < len(patched):
            if number in replacements:
                end, entry = replacements[number]
                out.extend(entry)
                number = end
            else:
                out.append(patched[number])
                number += 1
        with open(out_file, "w") as handle:
            handle.writelines(out)
    except (Failure, OSError) as error:
        print(f"splice_routes: {error}", file=sys.stderr)
        return 1
    print(f"splice_routes: {len(wanted)} nets from {routed_file} into {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
