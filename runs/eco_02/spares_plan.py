#!/usr/bin/env python3
"""Write the spare connections of release 1.4's metal change from release 1.3's netlist.

usage: spares_plan.py NETLIST OUT

The change is planned by hand (Release 1.4: null closing beat, section Metal change); this
script only looks up the nets that it reads in release 1.3's final netlist,
so that the list names them exactly. It fails when a register or a driver
that the plan relies on is missing or is another cell.
"""
import re
import sys

# Terms of release 1.3's 0000_FFFF decode that the change reads, by the cell
# that drives them: tlast low of the accepted entry, and the OR trees of its
# upper tkeep half (bits 16 to 31)
DECODE = {
    "_056883_": ("_111985_", "OA21x2_ASAP7_75t_L"),
    "_056899_": ("_112001_", "OR5x1_ASAP7_75t_SL"),
    "_056889_": ("_111991_", "OR4x1_ASAP7_75t_L"),
    "_056884_": ("_111986_", "OAI22x1_ASAP7_75t_L"),
}
# The error term of release 1.3, the AND3 in front of err_tkeep's D
ERROR_TERM = ("_072768_", "_127795_", "AND3x1_ASAP7_75t_L")
POINTER = "u_trace_in.accepted_ptr$_DFF_P_"
ENTRY = "u_trace_in.g_entry[{entry}].entry[{bit}]$_DFF_P_"
FIRST_KEEP_BIT = 194

# Groups: the four next to the entry flops make the eight four-bit zero
# tests, x1y9 (next to err_tkeep) and x1y7 the two 16-bit ones, x1y8 (next to
# accepted_ptr) the select, and x0y8 the OR of the decode's terms.
FOUR_BIT_GROUPS = [("x0y8", 0, 0), ("x0y9", 0, 8), ("x1y8", 1, 0), ("x0y7", 1, 8)]


class Failure(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        cells[name.lstrip("\\")] = (cell, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)})
    return cells


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        cells = read_netlist(argv[0])

        def pin_net(name, pin):
            if name not in cells or pin not in cells[name][1]:
                raise Failure(f"{name} {pin} is not in {argv[0]}")
            return cells[name][1][pin]

        def check_driver(net, name, master):
            if name not in cells or cells[name][0] != master or cells[name][1].get("Y") != net:
                raise Failure(f"{net} is not driven by {name} ({master}) in {argv[0]}")

        for net, (name, master) in DECODE.items():
            check_driver(net, name, master)
        check_driver(*ERROR_TERM)
        pointer_n = pin_net(POINTER, "QN")
        qn = {(entry, bit): pin_net(ENTRY.format(entry=entry, bit=FIRST_KEEP_BIT + bit), "QN")
              for entry in (0, 1) for bit in range(16)}

        out = ["# Spare pins that the metal change of release 1.4 connects: instance, pin and net.",
               "# Written by runs/eco_02/spares_plan.py from release 1.3's final netlist. Nets named eco_*",
               "# are new. Every other spare pin stays on its group's tie."]
        for group, entry, first in FOUR_BIT_GROUPS:
            bits = list(range(first, first + 8))
            net = f"eco_zero{entry}_{first // 4}"
            out.append(f"# {net}: tkeep bits {bits[0]} to {bits[3]} of entry {entry} all zero (their QN all high)")
            out += [f"spare_{group}_and4 {pin} {qn[(entry, bit)]}" for pin, bit in zip("ABCD", bits[:4])]
            out.append(f"spare_{group}_and4 Y {net}")
            net = f"eco_zero{entry}_{first // 4 + 1}"
            out.append(f"# {net}: tkeep bits {bits[4]} to {bits[7]} of entry {entry} all zero, "
                       "from NAND2, AOI22 as a NAND2 and NOR2")
            out += [f"spare_{group}_nand2 A {qn[(entry, bits[4])]}", f"spare_{group}_nand2 B {qn[(entry, bits[5])]}",
                    f"spare_{group}_nand2 Y {net}_ab",
                    f"spare_{group}_aoi22 A1 {qn[(entry, bits[6])]}", f"spare_{group}_aoi22 A2 {qn[(entry, bits[7])]}",
                    f"spare_{group}_aoi22 B1 spare_{group}_low", f"spare_{group}_aoi22 Y {net}_cd",
                    f"spare_{group}_nor2 A {net}_ab", f"spare_{group}_nor2 B {net}_cd", f"spare_{group}_nor2 Y {net}"]
        for entry, group in ((0, "x1y9"), (1, "x1y7")):
            out.append(f"# eco_lower_zero{entry}: the lower half of entry {entry}'s tkeep is zero")
            out += [f"spare_{group}_and4 {pin} eco_zero{entry}_{index}" for pin, index in zip("ABCD", range(4))]
            out.append(f"spare_{group}_and4 Y eco_lower_zero{entry}")
        out += ["# eco_accepted_ptr and its complement, taken next to the flop so that the decode's own",
                "# loads on accepted_ptr see one short wire each",
                f"spare_x1y8_inv A {pointer_n}", "spare_x1y8_inv Y eco_accepted_ptr",
                f"spare_x1y8_buf A {pointer_n}", "spare_x1y8_buf Y eco_accepted_ptr_n",
                "# eco_lower_nonzero: the accepted entry's lower half is not zero (accepted_ptr picks entry 1)",
                "spare_x1y9_aoi22 A1 eco_accepted_ptr", "spare_x1y9_aoi22 A2 eco_lower_zero1",
                "spare_x1y9_aoi22 B1 eco_accepted_ptr_n", "spare_x1y9_aoi22 B2 eco_lower_zero0",
                "spare_x1y9_aoi22 Y eco_lower_nonzero",
                "# eco_upper_or_open: tlast low or the upper half not zero, from the terms of the 0000_FFFF",
                "# decode, in the group next to their drivers"]
        out += [f"spare_x0y8_or4 {pin} {net}" for pin, net in zip("ABCD", DECODE)]
        out += ["spare_x0y8_or4 Y eco_upper_or_open",
                "# eco_not_null: the beat is no null closing beat",
                "spare_x1y9_or2 A eco_upper_or_open", "spare_x1y9_or2 B eco_lower_nonzero",
                "spare_x1y9_or2 Y eco_not_null",
                "# eco_tkeep_error: the error term of release 1.3 with the null closing beat taken out",
                f"spare_x1y9_and2 A {ERROR_TERM[0]}", "spare_x1y9_and2 B eco_not_null",
                "spare_x1y9_and2 Y eco_tkeep_error"]
        with open(argv[1], "w") as handle:
            handle.write("\n".join(out) + "\n")
    except (Failure, OSError) as error:
        print(f"spares_plan: {error}", file=sys.stderr)
        return 1
    print(f"spares_plan: wrote {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
