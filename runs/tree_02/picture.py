#!/usr/bin/env python3
"""Run tree_02: picture of the merge tree's corner of a finished layout.

Usage: picture.py DEF PNG LEF...

Draws every placed cell in the window x 120 to 200 um, y 95 to 165 um at
0.1 um a pixel: cells grey, hold buffers (hold<N>) red, the merge tree's
clock gates and branch buffers blue, other clock tree buffers green. Stops
if the DEF holds no hold buffer or no merge tree gate.
"""
import re
import struct
import sys
import zlib

X0, Y0, X1, Y1, STEP = 120.0, 95.0, 200.0, 165.0, 0.1
ROW = 0.27


def sizes(lefs):
    found, macro = {}, None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+)", line)
                if match and macro:
                    found[macro] = (float(match.group(1)), float(match.group(2)))
    return found


def colour(name, master):
    if re.match(r"hold[0-9]+$", name):
        return (220, 30, 30)
    if re.match(r"(way|leaf|inner)_branch", name) or re.match(r"u_merger\.g_(way|leaf|inner).*u_icg$", name):
        return (30, 60, 230)
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return (30, 170, 60)
    return (200, 200, 200)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    size = sizes(sys.argv[3:])
    width, height = int((X1 - X0) / STEP), int((Y1 - Y0) / STEP)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    counts = {"hold": 0, "gate": 0}
    section, dbu = False, 1000.0
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = section and re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            w, h = size.get(master, (0.2, ROW))
            if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master.startswith("fakeram"):
                continue
            rgb = colour(name, master)
            if rgb == (220, 30, 30):
                counts["hold"] += 1
            elif rgb == (30, 60, 230):
                counts["gate"] += 1
            for py in range(int((y - Y0) / STEP), int((y + h - Y0) / STEP)):
                for px in range(int((x - X0) / STEP), int((x + w - X0) / STEP)):
                    if 0 <= px < width and 0 <= py < height:
                        pixels[height - 1 - py][px] = rgb
    if counts["hold"] == 0 or counts["gate"] == 0:
        sys.exit(f"picture: {counts['hold']} hold buffers and {counts['gate']} gates in {sys.argv[1]}")
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
    with open(sys.argv[2], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"picture: {counts['hold']} hold buffers, {counts['gate']} merge tree gates and branch buffers in the "
          f"layout; wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
