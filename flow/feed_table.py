#!/usr/bin/env python3
"""Table of the static drop on each rail for each feed of the supply study."""

import json
import re
import sys

NETS = ("VDD", "VSS")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: feed_table.py FEED_DIR FEED ...")
    feed_dir, feeds = sys.argv[1], sys.argv[2:]
    print(f"{'feed':<10} {'points':>7} " + " ".join(f"{net + ' drop':>22}" for net in NETS) + "  worst point")
    for feed in feeds:
        path = f"{feed_dir}/run_{feed}/report.json"
        try:
            with open(path) as handle:
                check = json.load(handle)["checks"]["ir"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"feed_table: no IR result in {path}: {error}")
        points = re.search(r"VDD at the (\d+) points of power.sources", " ".join(check.get("notes", [])))
        if not points:
            sys.exit(f"feed_table: {path} does not say how many feed points VDD had")
        items = {item["name"]: item for item in check.get("items", [])}
        cells = []
        worst = ""
        for net in NETS:
            item = items.get(f"drop/{net}")
            found = item and re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                                      item["text"])
            if not found:
                sys.exit(f"feed_table: no drop on {net} in {path}")
            percent, limit, millivolts, where, x, y = found.groups()
            cells.append(f"{float(percent):5.2f}% {float(millivolts):5.1f} mV {item['status']:>4}")
            worst = f"({float(x):.0f}, {float(y):.0f}) um"
        print(f"{feed:<10} {points.group(1):>7} " + " ".join(f"{cell:>22}" for cell in cells) + f"  {worst}")


if __name__ == "__main__":
    main()
