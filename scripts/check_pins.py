#!/usr/bin/env python3
"""Check the LPF files against the top level's ports and the pin and bank plan."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# Bank plan: port name pattern, banks, I/O types allowed
PLAN = [
    (r"grpa_", {6}, {"LVDS"}),
    (r"grpb_", {3}, {"LVDS"}),
    (r"sdram_", {0, 1}, {"LVCMOS33"}),
    (r"(rgmii_|mdc|mdio|phy_reset_n)", {2}, {"LVCMOS25"}),
    (r"osc_", {2}, {"LVCMOS25"}),
    (r"spi_", {7}, {"LVCMOS33"}),
    (r"(reset_|rst_|led)", {7}, {"LVCMOS33"}),
]

BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 3.3}
TYPE_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

# Internal clocks of the clock plan, constrained on their nets
NET_CLOCKS = {
    "core_clk": 50.0,
    "grpa_link_clk": 50.0,
    "grpb_link_clk": 50.0,
    "rgmii_tx_clock": 125.0,
    "sdram_clock": 125.0,
    "sdram_pin_clock": 125.0,
}

# Clock inputs: pin function and frequency of the clock plan
CLOCKS = {
    "grpa_fwd_clk": ("LLC_GPLL0T_IN", 200.0),
    "grpb_fwd_clk": ("LRC_GPLL0T_IN", 200.0),
    "osc_25m": ("URC_GPLL0T_IN", 25.0),
    "rgmii_rx_clk": ("PCLKT2_0", 125.0),
    "spi_sclk": ("PCLKT7_0", 20.0),
}


def top_ports(sources, top):
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "ports.json")
        others = [path for path in sources if not path.endswith(top + ".v")]
        mine = [path for path in sources if path.endswith(top + ".v")]
        if len(mine) != 1:
            raise SystemExit(f"top file {top}.v not found among the sources")
        script = f"read_verilog -lib {' '.join(others)}; read_verilog {mine[0]}; " \
                 f"hierarchy -top {top}; write_json {out}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit("yosys could not read the top level:\n" + result.stderr)
        netlist = json.load(open(out))
    ports = {}
    for name, port in netlist["modules"][top]["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports[name] = port["direction"]
        else:
            for bit in range(width):
                ports[f"{name}[{bit}]"] = port["direction"]
    return ports


def read_lpf(paths):
    locate, iotype, frequency, net_frequency = {}, {}, {}, {}
    errors = []
    for path in paths:
        for number, raw in enumerate(open(path), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            if not line.endswith(";"):
                errors.append(f"{path}:{number}: unparsed line '{raw.strip()}'")
                continue
            match = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+\d+)"\s*;$', line)
            if match:
                locate.setdefault(match.group(1), []).append(match.group(2))
                continue
            match = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$', line)
            if match:
                attributes = dict(item.split("=", 1) for item in match.group(2).split())
                iotype[match.group(1)] = attributes.get("IO_TYPE")
                continue
            match = re.match(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$', line)
            if match:
                table = frequency if match.group(1) == "PORT" else net_frequency
                table[match.group(2)] = float(match.group(3))
                continue
            if re.match(r"(BLOCK|SYSCONFIG|COMMERCIAL|INPUT_SETUP|CLOCK_TO_OUT)\b", line):
                continue
            errors.append(f"{path}:{number}: unparsed line '{raw.strip()}'")
    return locate, iotype, frequency, net_frequency, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="fpga_top")
    parser.add_argument("--lpf", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    args = parser.parse_args()

    if not os.path.exists(IODB):
        print(f"Trellis database not found: {IODB}")
        print("0 passed, 1 failed")
        return 1
    pins = json.load(open(IODB))
    package = pins["packages"][PACKAGE]
    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in pins["pio_metadata"]}

    ports = top_ports(args.sources, args.top)
    locate, iotype, frequency, net_frequency, errors = read_lpf(args.lpf)

    used = {}
    checked = 0
    for port in sorted(ports):
        checked += 1
        sites = locate.get(port, [])
        if len(sites) != 1:
            errors.append(f"{port}: {len(sites)} LOCATE constraints")
            continue
        site = sites[0]
        if site in used:
            errors.append(f"{port}: ball {site} already used by {used[site]}")
        used[site] = port
        if site not in package:
            errors.append(f"{port}: ball {site} is not a {PACKAGE} I/O")
            continue
        location = package[site]
        entry = metadata.get((location["row"], location["col"], location["pio"]))
        if entry is None:
            errors.append(f"{port}: no metadata for ball {site}")
            continue
        bank = entry["bank"]
        kind = iotype.get(port)
        if kind is None:
            errors.append(f"{port}: no IO_TYPE")
            continue
        rule = next((rule for rule in PLAN if re.match(rule[0], port)), None)
        if rule is None:
            errors.append(f"{port}: no bank rule in the pin plan")
            continue
        if bank not in rule[1]:
            errors.append(f"{port}: ball {site} is in bank {bank}, plan says {sorted(rule[1])}")
        if kind not in rule[2]:
            errors.append(f"{port}: IO_TYPE {kind}, plan says {sorted(rule[2])}")
        if TYPE_VCCIO.get(kind) != BANK_VCCIO.get(bank):
            errors.append(f"{port}: IO_TYPE {kind} does not suit bank {bank} at "
                          f"{BANK_VCCIO.get(bank)} V")
        if kind == "LVDS" and location["pio"] not in ("A", "C"):
            errors.append(f"{port}: LVDS on ball {site}, which is not the true side of a pair")
        base = port.split("[")[0]
        if base in CLOCKS:
            function, mhz = CLOCKS[base]
            if entry.get("function", "").split("/")[0] != function and function not in entry.get("function", ""):
                errors.append(f"{port}: ball {site} has function '{entry.get('function')}', "
                              f"plan says {function}")
            if frequency.get(port) != mhz:
                errors.append(f"{port}: FREQUENCY {frequency.get(port)} MHz, plan says {mhz}")

    for name in set(locate) | set(iotype):
        if name not in ports:
            errors.append(f"constraint for '{name}', which is not a port of {args.top}")
    for base in CLOCKS:
        if base not in ports:
            errors.append(f"clock input {base} missing from {args.top}")
    for net, mhz in NET_CLOCKS.items():
        if net_frequency.get(net) != mhz:
            errors.append(f"net {net}: FREQUENCY {net_frequency.get(net)} MHz, plan says {mhz}")
    for net in net_frequency:
        if net not in NET_CLOCKS:
            errors.append(f"FREQUENCY on net {net}, which the clock plan does not list")

    for error in errors:
        print(error)
    print(f"{checked} ports and {len(NET_CLOCKS)} clock nets checked against {len(args.lpf)} LPF files")
    print(f"{0 if errors else 1} passed, {1 if errors else 0} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
