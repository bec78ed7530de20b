#!/usr/bin/env python3
"""Check every clock crossing of the crossing list against a routed nextpnr report.

The crossings and their synchronizers come from scan_crossings.py. Each
crossing input is looked up in the report's detailed net timings, where
nextpnr gives the arrival time from the launching clock edge, and the
largest arrival of a row is held against the row's skew or data bound.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_crossings  # noqa: E402

# Clock names of the report as the crossing table names them
REPORT_CLOCKS = [
    (r"\$glbnet\$core_clk$", "core"),
    (r"\$glbnet\$grpa_link_clk$", "A link"),
    (r"\$glbnet\$grpb_link_clk$", "B link"),
    (r"\$glbnet\$group_a\.gear_clk$", "A gear"),
    (r"\$glbnet\$group_b\.gear_clk$", "B gear"),
    (r"\$glbnet\$spi_sclk\$TRELLIS_IO_IN$", "spi"),
    (r"\$glbnet\$rgmii_rx_clk\$TRELLIS_IO_IN$", "rgmii_rx"),
    (r"\$glbnet\$rgmii_tx_clock$", "rgmii_tx"),
    (r"\$glbnet\$sdram_clock$", "sdram"),
    (r"^<async>$", "async"),
]

# Report ports of a netlist port: a flop's data input is DI or M once packed
REPORT_PORTS = {"DI": ("DI", "M")}


def report_domain(event):
    for pattern, name in REPORT_CLOCKS:
        if re.search(pattern, event or ""):
            return name
    return None


capture_domains = defaultdict(set)


def load_report(path):
    """Arrivals by (cell, port), each (largest delay in ns, launch clock of the net)"""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    nets = report.get("detailed_net_timings")
    if not nets:
        return None, "the report has no detailed_net_timings section"
    arrivals = defaultdict(list)
    capture_domains.clear()
    for net in nets:
        launch = report_domain(net.get("event"))
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            if isinstance(delay, list):
                delay = max(delay)
            if not isinstance(delay, (int, float)) or "cell" not in endpoint or "port" not in endpoint:
                return None, f"unreadable endpoint in net {net.get('net', '?')}: {endpoint}"
            arrivals[(endpoint["cell"], endpoint["port"])].append((float(delay), launch, net.get("net", "?")))
            capture_domains[(endpoint["cell"], endpoint["port"])].add(report_domain(endpoint.get("event")))
    return arrivals, None


def pad_of(netlist, cell):
    """Pin behind a DELAYF or an input DDR cell, whose I/O logic nextpnr names after the pin"""
    for _ in range(2):
        port = "A" if netlist.cells[cell]["type"] == "DELAYF" else "D"
        bit = netlist.bit(cell, port)
        if bit in netlist.pin_of:
            return netlist.pin_of[bit]
        if bit not in netlist.driver:
            return None
        cell = netlist.driver[bit][0]
    return None


def sink_ports(netlist, crossing):
    """Report (cell, port) names of one crossing input"""
    if crossing.kind == "pin":
        return [(f"{crossing.sink}$tr_io", "I"), (f"{crossing.sink}$tr_io", "T")]
    if netlist.cells[crossing.sink]["type"] in ("DELAYF", "IDDRX2F", "IDDRX1F"):
        pad = pad_of(netlist, crossing.sink)
        port = "LSR" if crossing.port == "RST" else crossing.port
        return [(f"{pad}$tr_io$IOL", port)] if pad else []
    return [(crossing.sink, port) for port in REPORT_PORTS.get(crossing.port, (crossing.port,))]


def instance_of(name):
    """Synchronizer instance of a first-stage flop, to group the bits of one bus"""
    return re.sub(r"(\.cdc_stage1|_meta|\.cflag_sync|\.lock_sync).*$", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--netlist", default="build/flow/fpga_top.json",
                        help="the synthesized netlist that was placed and routed")
    parser.add_argument("--table", default="doc/clocks_resets.rst")
    args = parser.parse_args()

    arrivals, error = load_report(args.report)
    if error:
        print(error)
        print("0 rows checked, 1 failed")
        return 1
    netlist, table, matched, failures = scan_crossings.scan(args.netlist, args.table)

    print(f"{'row':>4}  {'signal':30} {'inputs':>6} {'largest ns':>10} {'skew ns':>8} {'bound':>14}  result")
    failed_rows = set()
    for number in sorted(table):
        kind, bound = scan_crossings.parse_bound(table[number]["bound"])
        items = matched.get(number, [])
        checked = {"skew": ("sync",), "data": ("held",)}.get(kind, ("sync", "held", "reset", "static", "gated"))
        delays = []
        missing = []
        mixed = 0
        seen = set()
        for crossing, _, entry in items:
            if entry["scheme"] not in checked or entry["scheme"] == "memory":
                continue
            key = (crossing.sink, crossing.port)
            if key in seen:
                continue
            seen.add(key)
            found = [item for port in sink_ports(netlist, crossing) for item in arrivals.get(port, [])]
            if not found:
                missing.append(crossing)
                continue
            # nextpnr lists one arrival per launch clock without naming it, so
            # an input also reached from another clock is taken at its largest.
            if crossing.kind != "pin" and len(netlist.domains(netlist.bit(crossing.sink, crossing.port))) > 1:
                mixed += 1
            label = netlist.label(netlist.bit(crossing.sink, "Q")) if crossing.kind == "data" \
                and crossing.sink in netlist.cells else f"{crossing.sink}.{crossing.port}"
            delays.append((max(item[0] for item in found), label))
        result = []
        largest = max(delays)[0] if delays else None
        skew = None
        if kind == "skew" and delays:
            groups = defaultdict(list)
            for delay, label in delays:
                groups[instance_of(label)].append(delay)
            skew = max(max(group) - min(group) for group in groups.values())
        if missing and (bound is not None):
            failed_rows.add(number)
            example = missing[0]
            result.append(f"FAIL, {len(missing)} inputs not in the report (e.g. {example.sink}.{example.port})")
        elif bound is not None and not delays:
            failed_rows.add(number)
            result.append("FAIL, no routed figure for the bound")
        elif bound is not None and largest >= bound:
            failed_rows.add(number)
            worst = max(delays)
            result.append(f"FAIL, {worst[1]} at {worst[0]:.2f} ns")
        elif bound is not None:
            result.append("pass")
        else:
            result.append("reported")
            if missing:
                result.append(f"{len(missing)} inputs without an arrival")
        if mixed:
            result.append(f"{mixed} reached from two clocks")
        if any(entry["scheme"] == "memory" for _, _, entry in items):
            result.append("block RAM data not a routed check")
        bound_text = f"{kind} < {bound:g}" if bound is not None else "none"
        largest_text = "-" if largest is None else f"{largest:.2f}"
        skew_text = "-" if skew is None else f"{skew:.2f}"
        print(f"{number:>4}  {table[number]['signal'][:30]:30} {len(delays):>6} {largest_text:>10} "
              f"{skew_text:>8} {bound_text:>14}  {', '.join(result)}")

    # Both sides must describe the same design: every arrival that nextpnr
    # times between two clocks must belong to a crossing of the scan.
    sinks = set()
    for items in matched.values():
        for crossing, _, _ in items:
            if crossing.kind != "memory":
                sinks.update(sink_ports(netlist, crossing))
    unknown = defaultdict(list)
    output_enables = 0
    for (cell, port), found in arrivals.items():
        if (cell, port) in sinks:
            continue
        capture = capture_domains.get((cell, port), set())
        launches = {launch for _, launch, _ in found}
        if not launches - capture - {None, "async"} or not capture - {None, "async"}:
            continue
        # The 36-bit block RAM mode reads through port B but leaves the low
        # half on port A's pins, and nextpnr times OCEA against the write clock.
        if cell in netlist.cells and netlist.cells[cell]["type"] == "DP16KD" and port == "OCEA" \
                and scan_crossings.pseudo_dual_port(netlist, cell):
            output_enables += 1
            continue
        unknown[(cell, port)] = found
    if output_enables:
        print(f"note: {output_enables} block RAM OCEA pins of the 36-bit mode are timed by nextpnr "
              f"against the write clock; the scan takes them on the read clock")
    for (cell, port), found in sorted(unknown.items())[:20]:
        failures.append(f"nextpnr times {cell}.{port} from another clock ({found[0][2]}), "
                        f"but the scan found no crossing there")
    if len(unknown) > 20:
        failures.append(f"... and {len(unknown) - 20} more inputs timed from another clock")
    missing_cells = {cell for cell, _ in arrivals if "$" not in cell and cell not in netlist.cells}
    if len(missing_cells) > 0.01 * len(arrivals):
        failures.append(f"{len(missing_cells)} cells of the report are not in {args.netlist}, "
                        f"so the netlist is not the one that was routed")

    scan_crossings.print_failures(failures)
    scan_rows = {int(m.group(1)) for m in (re.match(r"^row (\d+):", f) for f in failures) if m}
    bad = failed_rows | scan_rows
    other = [f for f in failures if not re.match(r"^row \d+:", f)]
    print(f"{len(table)} rows checked, {len(bad)} failed, {len(other)} other failures")
    return 1 if bad or other else 0


if __name__ == "__main__":
    sys.exit(main())
