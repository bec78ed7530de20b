#!/usr/bin/env python3
"""Choose every non-LVDS pin of fpga_top from the Trellis database.

Writes fpga/pins/other.lpf and doc/pins.rst. The LVDS pins are read from
fpga/pins/lvds.lpf, checked against the chosen balls, and listed in the
document as well.
"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "3.3"}
BANK_TYPE = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS25", 7: "LVCMOS33"}

# Fixed balls by pin function
FIXED = {
    "osc_25m": "URC_GPLL0T_IN",
    "rgmii_rx_clk": "PCLKT2_0",
    "spi_sclk": "PCLKT7_0",
}

# Clocks: (kind, name, MHz)
CLOCKS = [
    ("PORT", "osc_25m", 25),
    ("NET", "core_clk", 50),
    ("NET", "rgmii_tx_clock", 125),
    ("NET", "sdram_clock", 125),
    ("NET", "sdram_pin_clock", 125),
    ("PORT", "rgmii_rx_clk", 125),
    ("PORT", "spi_sclk", 20),
    ("PORT", "grpa_fwd_clk", 200),
    ("PORT", "grpb_fwd_clk", 200),
    ("NET", "grpa_link_clk", 50),
    ("NET", "grpb_link_clk", 50),
]


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


SDRAM = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
         + bus("sdram_ba", 2) + bus("sdram_a", 13) + bus("sdram_dqm", 4) + bus("sdram_dq", 32))
RGMII = (["rgmii_rx_clk", "rgmii_rx_ctl"] + bus("rgmii_rxd", 4)
         + ["rgmii_tx_clk", "rgmii_tx_ctl"] + bus("rgmii_txd", 4) + ["mdc", "mdio", "phy_reset_n"])
CONTROL = ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "reset_button_n"] + bus("led", 8)

# Interface groups: (title, ports, banks, fixed anchor)
GROUPS = [
    ("Board clock", ["osc_25m"], [2], None),
    ("RGMII, MDIO and PHY reset", RGMII, [2], "rgmii_rx_clk"),
    ("SPI, reset and LEDs", CONTROL, [7], "spi_sclk"),
    ("SDRAM", SDRAM, [0, 1], None),
]


def fail(message):
    print(f"pins_other.py: {message}", file=sys.stderr)
    sys.exit(1)


def load_balls(database):
    path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    try:
        with open(path) as handle:
            iodb = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    balls = {}
    for ball, site in iodb["packages"][PACKAGE].items():
        info = meta.get((site["row"], site["col"], site["pio"]))
        if info is None:
            continue
        balls[ball] = {
            "bank": info["bank"],
            "function": info.get("function", ""),
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
        }
    return balls


def read_lpf(path):
    locate = {}
    iotype = {}
    frequency = {}
    pattern_locate = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
    pattern_iobuf = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$')
    pattern_frequency = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;$', re.I)
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line or line.startswith("BLOCK") or line.startswith("SYSCONFIG"):
                continue
            match = pattern_locate.match(line)
            if match:
                locate[match.group(1)] = match.group(2)
                continue
            match = pattern_iobuf.match(line)
            if match:
                settings = dict(item.split("=", 1) for item in match.group(2).split())
                if "IO_TYPE" not in settings:
                    fail(f"{path}:{number}: IOBUF without IO_TYPE")
                iotype[match.group(1)] = settings["IO_TYPE"]
                continue
            match = pattern_frequency.match(line)
            if match:
                frequency[match.group(2)] = float(match.group(3))
                continue
            fail(f"{path}:{number}: line not understood: {line}")
    return locate, iotype, frequency


def top_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+fpga_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no fpga_top header in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)")
    for line in header.group(1).splitlines():
        match = declaration.match(line)
        if not match:
            continue
        direction, name = match.group(1), match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    return ports


def choose(balls, lvds_balls):
    by_function = {info["function"]: ball for ball, info in balls.items() if info["function"]}
    taken = set(lvds_balls)
    chosen = {}
    for title, ports, banks, anchor in GROUPS:
        for port in ports:
            if port in FIXED:
                ball = by_function.get(FIXED[port])
                if ball is None:
                    fail(f"no ball with function {FIXED[port]}")
                if ball in taken:
                    fail(f"{port}: ball {ball} is already used")
                if balls[ball]["bank"] not in banks:
                    fail(f"{port}: {ball} is in bank {balls[ball]['bank']}, not {banks}")
                chosen[port] = ball
                taken.add(ball)

        # Plain balls only, nearest to the anchor along the edge, else in order
        free = [b for b, info in balls.items()
                if info["bank"] in banks and not info["function"] and b not in taken]
        if anchor is not None:
            row = balls[chosen[anchor]]["row"]
            free.sort(key=lambda b: (abs(balls[b]["row"] - row), balls[b]["row"], balls[b]["pio"]))
        else:
            free.sort(key=lambda b: (banks.index(balls[b]["bank"]), balls[b]["col"],
                                     balls[b]["row"], balls[b]["pio"]))
        remaining = [port for port in ports if port not in chosen]
        if len(remaining) > len(free):
            fail(f"{title}: {len(remaining)} ports but {len(free)} free balls in banks {banks}")
        for port, ball in zip(remaining, free):
            chosen[port] = ball
            taken.add(ball)
    return chosen


def write_lpf(path, chosen, balls, lvds_frequency):
    lines = ["# Generated by scripts/pins_other.py from the Trellis database, do not edit.",
             f"# {DEVICE} {PACKAGE}, every pin of fpga_top except the LVDS groups.",
             "",
             "# Clocks"]
    for kind, name, mhz in CLOCKS:
        if name in lvds_frequency:
            continue
        lines.append(f'FREQUENCY {kind} "{name}" {mhz:.1f} MHZ;')
    for title, ports, _, _ in GROUPS:
        lines += ["", f"# {title}"]
        for port in ports:
            ball = chosen[port]
            bank = balls[ball]["bank"]
            lines.append(f'LOCATE COMP "{port}" SITE "{ball}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={BANK_TYPE[bank]};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Sections of the pin tables, by port name prefix, in this order
INTERFACES = [
    ("LVDS group A", ("grpa_",)),
    ("LVDS group B", ("grpb_",)),
    ("SDRAM", ("sdram_",)),
    ("RGMII, MDIO and PHY reset", ("rgmii_", "mdc", "mdio", "phy_reset_n")),
    ("SPI, reset and LEDs", ("spi_", "reset_button_n", "led")),
    ("Board clock", ("osc_25m",)),
]

TYPE_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
DIRECTION = {"input": "in", "output": "out", "inout": "inout"}


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def pin_rows(ports, chosen, balls, lvds_locate, lvds_type, lvds_partner):
    """One row per port: interface, port, dir, ball, complement, bank, type, VCCIO, function"""
    rows = []
    for port, direction in ports.items():
        interface = next((title for title, prefixes in INTERFACES if port.startswith(prefixes)), None)
        if interface is None:
            fail(f"{port} belongs to no interface of the pin tables")
        if port in lvds_locate:
            ball = lvds_locate[port]
            kind = lvds_type.get(port, "")
            complement = lvds_partner.get(port, "-")
        else:
            ball = chosen[port]
            kind = BANK_TYPE[balls[ball]["bank"]]
            complement = "-"
        bank = balls[ball]["bank"]
        rows.append((interface, port, DIRECTION[direction], ball, complement, str(bank), kind,
                     BANK_VCCIO[bank], balls[ball]["function"] or "-"))
    return rows


def check_document(text, ports, rows):
    """Every top-level port in exactly one table row, on a bank whose VCCIO suits its type"""
    errors = []
    seen = {}
    for line in text.splitlines():
        cells = line.split()
        if cells and cells[0] in ports:
            seen[cells[0]] = seen.get(cells[0], 0) + 1
    for port in ports:
        if seen.get(port, 0) != 1:
            errors.append(f"{port} appears in {seen.get(port, 0)} rows of the pin tables")
    for _, port, _, ball, _, bank, kind, vccio, _ in rows:
        if TYPE_VCCIO.get(kind) != vccio:
            errors.append(f"{port}: {kind} on ball {ball} in bank {bank} at {vccio} V")
    return errors


def write_rst(path, ports, chosen, balls, lvds_locate, lvds_type, lvds_partner):
    rows = pin_rows(ports, chosen, balls, lvds_locate, lvds_type, lvds_partner)

    used = {}
    interfaces = {}
    for interface, _, _, ball, complement, bank, _, _, _ in rows:
        used[int(bank)] = used.get(int(bank), 0) + (1 if complement == "-" else 2)
        interfaces.setdefault(int(bank), [])
        if interface not in interfaces[int(bank)]:
            interfaces[int(bank)].append(interface)
    totals = {}
    for info in balls.values():
        totals[info["bank"]] = totals.get(info["bank"], 0) + 1

    out = [".. Generated by scripts/pins_other.py from the Trellis database and the",
           ".. LVDS constraints, do not edit.",
           "",
           "Pin and bank plan",
           "=================",
           "",
           f"The prototype uses the {DEVICE} in the {PACKAGE} package. Each emulator",
           "cable lands on one side at 2.5 V: group A in bank 6 on the left edge and",
           "group B in bank 3 on the right edge, each with its forwarded clock on the",
           "corner PLL input. The SDRAM takes the top banks 0 and 1 at 3.3 V. Bank 2,",
           "on the right edge, holds the RGMII port at 2.5 V, with the receive clock",
           "on PCLKT2_0 and the 25 MHz board oscillator on the URC PLL input. Bank 7,",
           "on the left edge, holds SPI, with SCLK on PCLKT7_0, the reset button and",
           "the LEDs at 3.3 V. Bank 8 is left to configuration and bank 4 is spare.",
           "",
           "Apart from the fixed clock pins, balls with a clock, PLL or reference",
           "function are left free, and the plain balls of each interface are taken",
           "in order along the edge, starting next to its clock pin.",
           "",
           "Banks",
           "-----",
           "",
           "The board sets each bank's VCCIO, which must be the voltage in the table.",
           "Banks 4 and 8 hold no pin of the design, and bank 8 is the configuration",
           "bank.",
           ""]
    bank_rows = []
    for bank in sorted(totals):
        vccio = BANK_VCCIO.get(bank, "-")
        count = used.get(bank, 0)
        bank_rows.append((str(bank), vccio, str(count), str(totals[bank] - count),
                          ", ".join(interfaces.get(bank, [])) or "-"))
    out += table(("Bank", "VCCIO", "Used", "Free", "Interfaces"), bank_rows)
    total_used = sum(used.values())
    out += ["",
            f"In all {total_used} of the package's {len(balls)} I/O balls are used, counting",
            "both balls of each LVDS pair.",
            "",
            "The constraints set the I/O standard only, so drive strength, slew rate",
            "and pull mode are the tools' defaults. No on-chip differential",
            "termination (DIFFRESISTOR) is set, so every LVDS pair, the forwarded",
            "clocks too, needs its 100 ohm termination on the board. What each port",
            "carries is in the interface specification (Device pins).",
            ""]

    for interface, _ in INTERFACES:
        entries = [row for row in rows if row[0] == interface]
        lvds = any(row[4] != "-" for row in entries)
        out += [interface, "-" * len(interface), ""]
        if lvds:
            header = ("Port", "Dir", "Ball", "Complement", "Bank", "I/O type", "VCCIO", "Ball function")
            cells = [row[1:] for row in entries]
        else:
            header = ("Port", "Dir", "Ball", "Bank", "I/O type", "VCCIO", "Ball function")
            cells = [row[1:4] + row[5:] for row in entries]
        out += table(header, cells) + [""]

    text = "\n".join(out)
    errors = check_document(text, ports, rows)
    if errors:
        for error in errors:
            print(f"pins_other.py: {error}", file=sys.stderr)
        fail("the pin plan does not cover every port")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=os.environ.get(
        "TRELLIS_DB", "/usr/local/share/trellis/database"))
    parser.add_argument("--top", default=os.path.join(ROOT, "fpga", "fpga_top.v"))
    parser.add_argument("--lvds", default=os.path.join(ROOT, "fpga", "pins", "lvds.lpf"))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "fpga", "pins", "other.lpf"))
    parser.add_argument("--rst", default=os.path.join(ROOT, "doc", "pins.rst"))
    args = parser.parse_args()

    balls = load_balls(args.database)
    if not os.path.exists(args.lvds):
        fail(f"{args.lvds} is missing, so clashes cannot be checked")
    lvds_locate, lvds_type, lvds_frequency = read_lpf(args.lvds)
    for port, ball in lvds_locate.items():
        if ball not in balls:
            fail(f"LVDS port {port} on unknown ball {ball}")
        if balls[ball]["bank"] not in (3, 6):
            fail(f"LVDS port {port} on {ball} in bank {balls[ball]['bank']}")

    # A differential input takes the complement ball of its pair as well
    partner_pio = {"A": "B", "C": "D"}
    by_site = {(info["row"], info["col"], info["pio"]): ball for ball, info in balls.items()}
    lvds_partner = {}
    for port, ball in lvds_locate.items():
        if lvds_type.get(port, "").startswith("LVDS"):
            info = balls[ball]
            pio = partner_pio.get(info["pio"])
            partner = by_site.get((info["row"], info["col"], pio)) if pio else None
            if partner is None:
                fail(f"LVDS port {port} on {ball} is not the true side of a pair")
            lvds_partner[port] = partner

    chosen = choose(balls, list(lvds_locate.values()) + list(lvds_partner.values()))

    # Every top-level port placed exactly once
    ports = top_ports(args.top)
    placed = set(chosen) | set(lvds_locate)
    missing = [port for port in ports if port not in placed]
    extra = [port for port in placed if port not in ports]
    if missing:
        fail(f"ports without a pin: {', '.join(missing)}")
    if extra:
        fail(f"pins for ports fpga_top does not have: {', '.join(sorted(extra))}")
    used = list(chosen.values()) + list(lvds_locate.values()) + list(lvds_partner.values())
    if len(used) != len(set(used)):
        fail("a ball is used twice")
    for port, ball in chosen.items():
        if BANK_TYPE.get(balls[ball]["bank"]) is None:
            fail(f"{port} landed in bank {balls[ball]['bank']}")

    os.makedirs(os.path.dirname(os.path.abspath(args.lpf)), exist_ok=True)
    write_lpf(args.lpf, chosen, balls, lvds_frequency)
    write_rst(args.rst, ports, chosen, balls, lvds_locate, lvds_type, lvds_partner)
    print(f"{len(chosen)} pins written to {os.path.relpath(args.lpf, ROOT)}, "
          f"{len(lvds_locate)} LVDS pins checked")


if __name__ == "__main__":
    main()
