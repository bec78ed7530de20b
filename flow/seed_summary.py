#!/usr/bin/env python3
"""Side-by-side clock results of place-and-route runs on several seeds.

The first directory is the committed seed. It must meet every clock, hold
too, and so must at least one of the others. A missing or unfinished log
counts as a failed seed. nextpnr prints its hold (min-delay) violations only
when there are some, so a routed log without that line has none.
"""

import os
import re
import sys

FREQUENCY = re.compile(
    r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"([0-9]+) Hold/min time violations")


def read_run(directory):
    log = os.path.join(directory, "pnr.log")
    if not os.path.exists(log):
        return None, "no log"
    clocks = {}
    with open(log) as handle:
        text = handle.read()
    # nextpnr prints the table after placement and again after routing
    for match in FREQUENCY.finditer(text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not clocks:
        return None, "no timing table"
    if "Info: Routing complete." not in text:
        return clocks, "not routed"
    hold = HOLD.search(text)
    if hold:
        return clocks, f"{hold.group(1)} hold violations"
    if not os.path.exists(os.path.join(directory, "fpga_top.bit")):
        return clocks, "no bitstream"
    return clocks, "ok"


def main(directories):
    if len(directories) < 2:
        print("usage: seed_summary.py COMMITTED_SEED_DIR OTHER_DIR...", file=sys.stderr)
        return 2
    runs = [(directory, *read_run(directory)) for directory in directories]
    names = sorted({name for _, clocks, _ in runs if clocks for name in clocks})

    width = max([len("clock")] + [len(name) for name in names])
    header = f"{'clock':<{width}}" + "".join(f"  {os.path.basename(d):>16}" for d, _, _ in runs)
    print(header)
    for name in names:
        row = f"{name:<{width}}"
        for _, clocks, _ in runs:
            if clocks and name in clocks:
                achieved, verdict, target = clocks[name]
                row += f"  {achieved:7.2f}/{target:<6.2f}{verdict[0]}"
            else:
                row += f"  {'-':>16}"
        print(row)

    passed = []
    for directory, clocks, state in runs:
        good = (state == "ok" and clocks is not None
                and all(verdict == "PASS" for _, verdict, _ in clocks.values()))
        passed.append(good)
        print(f"{os.path.basename(directory)}: {'pass' if good else 'fail'} ({state})")

    if not passed[0]:
        print("committed seed fails")
        return 1
    if not any(passed[1:]):
        print("no other seed passes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
