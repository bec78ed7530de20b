#!/usr/bin/env python3
"""Copy one RTL file with a slice header fault planted, and print the design file list."""

import argparse
import pathlib
import re
import sys

# Fault: file name, pattern that must match exactly once, replacement
FAULTS = {
    # The packet buffer sees the counter one period ahead
    "crossing": ("readout_slice.v",
                 r"(packet_buffer\s+(?:#\s*\([^;]*?\)\s*)?u_\w+\s*\((?:(?!\);).)*?"
                 r"\.bx_count\s*\(\s*)bx_count(\s*\))",
                 r"\1bx_count + 32'd1\2"),
    # Symbols corrected of the slot table entry one too high on the way out, after the
    # checksum was made from the true value
    "count": ("header_builder.v",
              r"(symbols_corrected\s*=\s*)(header_slice\s*\[[^\]]+\])(\s*;)",
              r"\1\2 + 1'b1\3"),
    # The head row never counts as stale
    "stale": ("packet_framer.v",
              r"(head_age\s*>=\s*STALE_AGE)",
              r"1'b0 && \1"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("design", nargs="+")
    arguments = parser.parse_args()

    name, pattern, replacement = FAULTS[arguments.fault]
    sources = [path for path in arguments.design if pathlib.Path(path).name == name]
    if len(sources) != 1:
        sys.exit("plant: {} design files named {}".format(len(sources), name))
    text = pathlib.Path(sources[0]).read_text()
    if not pattern:
        sys.exit("plant: no pattern for {}".format(arguments.fault))
    planted, count = re.subn(pattern, replacement, text, flags=re.DOTALL)
    if count != 1:
        sys.exit("plant: pattern of {} found {} times in {}".format(arguments.fault, count, name))

    arguments.folder.mkdir(parents=True, exist_ok=True)
    copy = arguments.folder / name
    copy.write_text(planted)
    print(" ".join(str(copy) if path == sources[0] else path for path in arguments.design))


if __name__ == "__main__":
    main()
