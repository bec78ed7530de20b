#!/usr/bin/env python3
"""Draw a small PNG of a routed design's placement, coloured by unit."""

import argparse
import json
import re
import struct
import sys
import zlib

# Unit colours, first match on the cell's hierarchical name wins
UNITS = [
    ("link FIFOs", re.compile(r"u_fifo"), (30, 170, 170)),
    ("group A capture and decoders", re.compile(r"group_a|lane\[[0-3]\]"), (220, 60, 60)),
    ("group B capture and decoders", re.compile(r"group_b|lane\[[4-7]\]"), (60, 90, 220)),
    ("packet buffer", re.compile(r"u_packet_buffer"), (40, 170, 70)),
    ("speed bridge", re.compile(r"bridge"), (200, 140, 30)),
    ("registers and resets", re.compile(r"u_register_bus|u_reset_ctrl|u_spi_target"), (150, 60, 180)),
]
OTHER = (120, 120, 120)
BACKGROUND = (250, 250, 250)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width]
                                    for channel in pixel) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed_json", help="routed JSON of nextpnr, or the output of dump_placement.py")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    netlist = json.load(open(args.routed_json))
    placed = []
    if "modules" in netlist:
        top = next(iter(m for m in netlist["modules"].values() if m.get("cells")), None)
        for name, cell in (top or {}).get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if match:
                placed.append((int(match.group(1)), int(match.group(2)), name))
    else:
        # written by scripts/dump_placement.py before routing
        placed = [(x, y, name) for name, (x, y) in netlist.items()]
    if not placed:
        print("no placed cells (NEXTPNR_BEL missing)")
        return 1

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    counts = {}
    for x, y, name in placed:
        colour = next((colour for _, pattern, colour in UNITS if pattern.search(name)), OTHER)
        tile = counts.setdefault((x, y), {})
        tile[colour] = tile.get(colour, 0) + 1

    width, height = columns * args.scale, rows * args.scale
    pixels = [BACKGROUND] * (width * height)
    for (x, y), tile in counts.items():
        colour = max(tile, key=tile.get)
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                pixels[(y * args.scale + dy) * width + x * args.scale + dx] = colour
    write_png(args.png, width, height, pixels)

    legend = ", ".join(f"{label} {colour}" for label, _, colour in UNITS)
    print(f"{len(placed)} placed cells on a {columns} x {rows} grid, {args.png}")
    print(f"colours (RGB): {legend}, other {OTHER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
