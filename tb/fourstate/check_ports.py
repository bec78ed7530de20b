#!/usr/bin/env python3
"""Every output and inout port of fpga_top must have been checked in a four-state run."""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire|reg)?\s*(?:\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
# A port row of the pin plan: port, direction, ball, then further columns
PIN_ROW = re.compile(r"^(\w+)(?:\[\d+\])?\s+(?:in|out|inout)\s+[A-Z]+[0-9]+\s")
CHECKED = re.compile(r"^checked (\w+) (\d+) unknown (\d+)$")


def top_ports(path):
    """Port name to direction, from the ANSI header of fpga_top."""
    ports = {}
    with open(path) as source:
        text = source.read()
    header = re.search(r"module\s+fpga_top\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no fpga_top port list found")
    for line in header.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        match = PORT.match(line)
        if not match:
            sys.exit(f"{path}: cannot parse port line: {line.strip()}")
        ports[match.group(2)] = match.group(1)
    return ports


def pin_ports(path):
    """Port names of the ball tables of the pin plan."""
    names = set()
    with open(path) as source:
        for line in source:
            match = PIN_ROW.match(line.strip())
            if match:
                names.add(match.group(1))
    if not names:
        sys.exit(f"{path}: no ball table rows found")
    return names


def checked_signals(path):
    """Signal name to (checks, unknown) from the summary of a run log."""
    checked = {}
    with open(path) as log:
        for line in log:
            match = CHECKED.match(line.strip())
            if match:
                checked[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    ports = top_ports(args.top)
    pins = pin_ports(args.pins)
    checked = checked_signals(args.log)
    problems = []

    for name in sorted(pins - set(ports)):
        problems.append(f"{name} is in the pin plan but not a port of fpga_top")
    for name in sorted(set(ports) - pins):
        problems.append(f"{name} is a port of fpga_top but not in the pin plan")

    outputs = sorted(name for name, direction in ports.items() if direction != "input")
    for name in outputs:
        if name not in checked:
            problems.append(f"{ports[name]} {name} was not checked")
        elif checked[name][0] == 0:
            problems.append(f"{ports[name]} {name} has no checks")
        elif checked[name][1] != 0:
            problems.append(f"{ports[name]} {name} was unknown in {checked[name][1]} checks")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"{len(outputs)} output and inout ports of {len(ports)} checked, "
          f"{sum(checked[name][0] for name in outputs)} checks")


if __name__ == "__main__":
    main()
