#!/usr/bin/env python3
"""Run tree_01: how high in the core clock tree each merge tree leaf node's
clock gates part, and how many hold buffers lie in front of each leaf node.

Usage: leaf_branches.py TREE_DEF FINAL_DEF [SETUP_ENDS]

TREE_DEF is a DEF with the clock tree (6_cts.def), FINAL_DEF the finished
layout. For leaf node i the gates are its head gate and, for ways 2i and
2i+1, each way's head gate and its four entry gates. Each gate's clock is
traced through buffers, inverters and clock gates to the port; the shared
levels are the buffers that all eleven gates have in common, counted from the
port. A hold buffer (an instance whose name starts with "hold") is counted
for the leaf node whose cells it reaches first, walking at most six cells
downstream; this is a heuristic and leaves about two thirds unassigned.
SETUP_ENDS, if given, is the hold stage's list of ends at SS
(8_hold_setup_after.endpoints), from which the worst setup slack of each leaf
node's head registers is read.
"""
import collections
import re
import sys


def read_def(path):
    masters, net_pins, pin_net = {}, {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                    net_pins[net] = []
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if net:
                        net_pins[net].append((inst, pin))
                        pin_net[(inst, pin)] = net
    if not masters or not net_pins:
        sys.exit(f"leaf_branches: no components or nets in {path}")
    return masters, net_pins, pin_net


def clock_driver(masters, net_pins, net):
    for inst, pin in net_pins.get(net, []):
        if inst == "PIN":
            return "PORT"
        master = masters.get(inst, "")
        if (master.startswith(("BUF", "INV")) and pin == "Y") or (master.startswith("ICG") and pin == "GCLK"):
            return inst
    return None


def path_to_port(masters, net_pins, pin_net, inst):
    found = []
    while True:
        net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
        if net is None:
            sys.exit(f"leaf_branches: {inst} has no clock input net")
        driver = clock_driver(masters, net_pins, net)
        if driver is None:
            sys.exit(f"leaf_branches: no clock driver on {net}")
        if driver == "PORT":
            return found[::-1]
        found.append(driver)
        inst = driver


def leaf_gates(leaf):
    gates = [rf"u_merger.g_leaf\[{leaf}\].u_node.u_head_gate.u_icg"]
    for way in (2 * leaf, 2 * leaf + 1):
        gates.append(rf"u_merger.g_way\[{way}\].u_way.u_head_gate.u_icg")
        gates += [rf"u_merger.g_way\[{way}\].u_way.g_entry\[{entry}\].u_gate.u_icg" for entry in range(4)]
    return gates


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    masters, net_pins, pin_net = read_def(sys.argv[1])
    for leaf in range(4):
        paths = []
        for gate in leaf_gates(leaf):
            if gate not in masters:
                sys.exit(f"leaf_branches: {gate} is not in {sys.argv[1]}")
            paths.append(path_to_port(masters, net_pins, pin_net, gate))
        shared = 0
        while all(len(p) > shared for p in paths) and len({p[shared] for p in paths}) == 1:
            shared += 1
        depths = sorted({len(p) for p in paths})
        print(f"leaf {leaf}: gates {len(paths)}, depth {depths[0]} to {depths[-1]} buffers and gates, "
              f"shared {shared} from the port")

    masters, net_pins, pin_net = read_def(sys.argv[2])
    output_net = {}
    for net, pins in net_pins.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in ("Y", "Q", "QN"):
                output_net.setdefault(inst, net)
    counts = collections.Counter()
    holds = [inst for inst in masters if inst.startswith("hold")]
    for hold in holds:
        frontier, seen, found = [hold], {hold}, None
        for _ in range(6):
            following = []
            for inst in frontier:
                for load, _pin in net_pins.get(output_net.get(inst), []):
                    match = re.match(r"u_merger\.g_leaf\\\[(\d)\\\]\.u_node", load)
                    if match:
                        found = f"leaf {match.group(1)}"
                        break
                    if load != "PIN" and load not in seen:
                        seen.add(load)
                        following.append(load)
                if found:
                    break
            if found or not following:
                break
            frontier = following
        counts[found or "not assigned"] += 1
    print(f"hold buffers {len(holds)}: " + ", ".join(f"{key} {counts[key]}" for key in sorted(counts)))

    if len(sys.argv) == 4:
        worst = {}
        with open(sys.argv[3]) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                end, slack = line.split()[:2]
                match = re.match(r"u_merger\.g_leaf\[(\d)\]\.u_node\.head_q", end)
                if match:
                    leaf = int(match.group(1))
                    worst[leaf] = min(worst.get(leaf, float("inf")), float(slack))
        for leaf in range(4):
            text = f"{worst[leaf]:.1f} ps" if leaf in worst else "not listed (more than the list's window)"
            print(f"leaf {leaf}: worst setup at SS of its head registers {text}")


if __name__ == "__main__":
    main()
