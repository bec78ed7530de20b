#!/usr/bin/env python3
"""Region of each unit in a placement dump, as the table of the floorplan document.

Reads the placement dump that make pnr writes before routing (placement.json,
cell name -> [x, y]) and prints, for each unit, the number of cells whose
names lie in it and the middle 80% of their positions in both directions (the
10th to the 90th percentile of X and of Y, nearest rank). A cell belongs to
the first unit whose pattern matches its name. Cells that nextpnr names after
a net ($nextpnr_...) or after a top-level port belong to no unit and are only
counted. The block RAM sites of the shell's buffers are listed after the
table. Fails when the dump is missing or empty, or when a unit has no cell.
"""

import argparse
import json
import re
import sys

UNITS = [
    ("group A capture and decoders", r"^group_a\.(?!fifo_memory)|^slice\.lane\[[0-3]\]\.(?!u_fifo)"),
    ("group B capture and decoders", r"^group_b\.(?!fifo_memory)|^slice\.lane\[[4-7]\]\.(?!u_fifo)"),
    ("link FIFOs 0 to 3", r"^group_a\.fifo_memory|^slice\.lane\[[0-3]\]\.u_fifo"),
    ("link FIFOs 4 to 7", r"^group_b\.fifo_memory|^slice\.lane\[[4-7]\]\.u_fifo"),
    ("framers", r"^slice\.u_packet_buffer\.framers"),
    ("packer", r"^slice\.u_packet_buffer\.u_packer"),
    ("buffer RAM wrapper", r"^slice\.u_packet_buffer\.u_ram"),
    ("read pipeline and header", r"^slice\.u_packet_buffer\.(u_read|u_header)"),
    ("MAC port", r"^slice\.u_packet_buffer\.u_port"),
    ("register bus", r"^slice\.u_register_bus"),
    ("reset_ctrl", r"^slice\.u_reset_ctrl"),
    ("SPI target", r"^slice\.u_spi_target"),
    ("trace mux", r"^slice\.u_trace_mux"),
    ("speed bridge", r"^bridge\."),
    ("forward path", r"^forward\."),
    ("gigabit port", r"^port\."),
    ("trace store", r"^store\."),
]

# Shell block RAMs whose sites the floorplan document names. The wrapper of a
# block RAM names its DP16KD instance "block" under "ram[i]".
BUFFERS = [
    ("forward FIFO", r"^forward\.fifo_ram\.ram\[\d+\]\.block$"),
    ("trace record FIFO", r"^store\.fifo\.ram\.ram\[\d+\]\.block$"),
    ("gigabit buffers", r"^port\..*\.ram\[\d+\]\.block$"),
]


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[round(fraction * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="placement dump of make pnr (placement.json)")
    arguments = parser.parse_args()

    try:
        with open(arguments.placement) as handle:
            placement = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"unit_regions: {arguments.placement}: {error}")
    if not placement:
        sys.exit(f"unit_regions: {arguments.placement} holds no cell")

    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    positions = {name: [] for name, _ in UNITS}
    unassigned = 0
    for cell, (x, y) in placement.items():
        for name, pattern in patterns:
            if pattern.search(cell):
                positions[name].append((x, y))
                break
        else:
            unassigned += 1

    empty = [name for name, cells in positions.items() if not cells]
    if empty:
        sys.exit("unit_regions: no cell in " + ", ".join(empty))

    rows = [("Unit", "Cells", "X", "Y")]
    for name, cells in positions.items():
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        rows.append((name, f"{len(cells):,}",
                     f"{percentile(xs, 0.1)} to {percentile(xs, 0.9)}",
                     f"{percentile(ys, 0.1)} to {percentile(ys, 0.9)}"))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print(f"{sum(len(cells) for cells in positions.values()):,} cells in the units, "
          f"{unassigned:,} named after a net or a port")

    print()
    for label, pattern in BUFFERS:
        sites = sorted(tuple(xy) for name, xy in placement.items() if re.search(pattern, name))
        if not sites:
            sys.exit(f"unit_regions: no block RAM of the {label} in the placement dump")
        print(f"{label}: {len(sites)} blocks at " + ", ".join(f"({x}, {y})" for x, y in sites))

if __name__ == "__main__":
    main()
