#!/usr/bin/env python3
"""Copy a Yosys JSON netlist with one bit of a named net tied to a constant."""

import argparse
import json
import sys

TOP = "fpga_top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("net")
    parser.add_argument("bit", type=int)
    parser.add_argument("value", choices=["0", "1"])
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as source:
        design = json.load(source)
    module = design["modules"][TOP]
    net = module["netnames"].get(args.net)
    if net is None or not 0 <= args.bit < len(net["bits"]):
        print(f"plant_fault: no bit {args.bit} of {args.net} in {TOP}", file=sys.stderr)
        return 1
    victim = net["bits"][args.bit]
    if isinstance(victim, str):
        print(f"plant_fault: {args.net}[{args.bit}] is already constant", file=sys.stderr)
        return 1

    for port in module["ports"].values():
        if victim in port["bits"]:
            print(f"plant_fault: {args.net}[{args.bit}] is a port of {TOP}", file=sys.stderr)
            return 1

    # The driver keeps a new net of its own, and every reader sees the constant
    used = [bit for cell in module["cells"].values() for bits in cell["connections"].values()
            for bit in bits]
    used += [bit for name in module["netnames"].values() for bit in name["bits"]]
    used += [bit for port in module["ports"].values() for bit in port["bits"]]
    spare = 1 + max(bit for bit in used if not isinstance(bit, str))
    readers = 0
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            output = cell.get("port_directions", {}).get(port) == "output"
            for index, bit in enumerate(bits):
                if bit == victim:
                    bits[index] = spare if output else args.value
                    readers += 0 if output else 1
    if readers == 0:
        print(f"plant_fault: no cell reads {args.net}[{args.bit}]", file=sys.stderr)
        return 1
    for name in module["netnames"].values():
        name["bits"] = [args.value if bit == victim else bit for bit in name["bits"]]

    with open(args.target, "w", encoding="utf-8") as target:
        json.dump(design, target)
    print(f"{args.net}[{args.bit}] tied to {args.value}, {readers} cell inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
