#!/usr/bin/env python3
"""Check the routed delays of the clock crossings against the bounds of the crossing list.

nextpnr does not time paths between unrelated clocks, so the crossing
paths are taken from the detailed net timings of its JSON report. A bound
is checked against the routed net delay (largest corner) of each hop from
a flop of one clock into logic of another. Synchronizer and Gray stages are
found by name, and every hop is also checked by its clock pair, so a
crossing missing from the list fails. Source clock-to-out and the clock
insertion delays are not included; each bound is many times the figures
found, which covers them.
"""

import argparse
import json
import re
import sys

# Crossing list rows checked by name: name, driver pattern, endpoint pattern,
# bound in ns (None: single bits). Synchronizer and Gray stages keep their
# register names through synthesis.
CROSSINGS = [
    ("1-2 FIFO pointers, Gray", None, r"u_fifo\.(free|write)_sync\.cdc_stage1", 20.0),
    ("3 core time count, Gray", None, r"u_fifo\.time_sync\.cdc_stage1", 20.0),
    ("11 gear FIFO pointer, Gray", None, r"group_[ab]\..*write_gray_meta", 10.0),
    ("20-21 receive buffer, Gray", None, r"port\.(engine\.commit|receive\.read)_sync\.cdc_stage1", 8.0),
    ("24-25 port counters, Gray", None, r"port\.counter_sync\.cdc_stage1", 8.0),
    ("26-27 forward pointers, Gray", None, r"forward\.(free|queue|resolved)_sync\.cdc_stage1", 8.0),
    ("29 record FIFO pointers, Gray", None, r"store\.fifo\.(read|write)_sync\.cdc_stage1", 8.0),
    ("single-bit synchronizers", None, r"cdc_(reset_)?stage1", None),
]

# Every routed hop from a flop of one clock into logic of another, by clock
# pair, against the largest bound of the crossings of the list between them.
# Held data loses its register names in synthesis, so it is found by the
# launch and capture clocks that nextpnr gives each hop. A pair that is not
# here is an unlisted crossing and fails. Pads (<async>) are the pin budgets'.
DOMAINS = [
    ("link", r"grp[ab]_link_clk"),
    ("gear", r"group_[ab]\.gear_clk"),
    ("core", r"core_clk"),
    ("spi", r"spi_sclk"),
    ("rgmii_rx", r"rgmii_rx_clk"),
    ("rgmii_tx", r"rgmii_tx_clock"),
    ("sdram", r"sdram_clock"),
]
PAIRS = [
    ("link", "core", 40.0, "1, 5 to 8"),
    ("core", "link", 20.0, "2 to 4, 10"),
    ("gear", "link", 10.0, "11"),
    ("link", "gear", 10.0, "11"),
    ("spi", "core", 40.0, "12, 17"),
    ("core", "spi", 135.0, "13, 14, 16"),
    ("rgmii_rx", "core", 8.0, "20, 24"),
    ("core", "rgmii_rx", 8.0, "21, 28"),
    ("core", "rgmii_tx", 20.0, "22, 27, 28"),
    ("rgmii_tx", "core", 8.0, "23, 25, 26"),
    ("core", "sdram", 16.0, "29, 30, 32, 33"),
    ("sdram", "core", 16.0, "29 to 31"),
]


def domain(event):
    """Domain of a nextpnr timing event such as 'posedge $glbnet$core_clk'"""
    if not event or "<async>" in event:
        return None
    for name, pattern in DOMAINS:
        if re.search(pattern, event):
            return name
    return "unknown clock " + event.split()[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report file written with --detailed-timing-report")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"cannot read {args.report}: {error}")
        print("0 passed, 1 failed")
        return 1
    nets = report.get("detailed_net_timings")
    if not nets:
        print("the report has no detailed_net_timings section")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    print(f"{'crossing':32} {'paths':>6} {'largest ns':>11} {'bound ns':>9}  result")
    for name, driver_pattern, endpoint_pattern, bound in CROSSINGS:
        delays = []
        for net in nets:
            if driver_pattern and not re.search(driver_pattern, net.get("driver", "")):
                continue
            for endpoint in net.get("endpoints", []):
                if endpoint_pattern and not re.search(endpoint_pattern, endpoint.get("cell", "")):
                    continue
                delay = endpoint.get("delay")
                delay = max(delay) if isinstance(delay, list) else delay
                if delay is None:
                    continue
                delays.append((delay, net.get("net", "?"), endpoint.get("cell", "?")))
        if not delays:
            print(f"{name:32} {0:>6} {'-':>11} {bound if bound else '-':>9}  FAIL, no path found")
            failed += 1
            continue
        worst = max(delays)
        if bound is None:
            result = "reported"
            passed += 1
        elif worst[0] < bound:
            result = "pass"
            passed += 1
        else:
            result = f"FAIL, {worst[1]} into {worst[2]}"
            failed += 1
        print(f"{name:32} {len(delays):>6} {worst[0]:>11.2f} {bound if bound else '-':>9}  {result}")
    hops = {}
    for net in nets:
        source = domain(net.get("event"))
        if source is None:
            continue
        for endpoint in net.get("endpoints", []):
            sink = domain(endpoint.get("event"))
            if sink is None or sink == source:
                continue
            delay = endpoint.get("delay")
            delay = max(delay) if isinstance(delay, list) else delay
            if delay is None:
                continue
            hops.setdefault((source, sink), []).append((delay, net.get("net", "?"), endpoint.get("cell", "?")))
    listed = {(source, sink): (bound, rows) for source, sink, bound, rows in PAIRS}
    for (source, sink), found in sorted(hops.items()):
        worst = max(found)
        name = f"{source} to {sink}"
        if (source, sink) not in listed:
            print(f"{name:32} {len(found):>6} {worst[0]:>11.2f} {'-':>9}  FAIL, unlisted crossing, "
                  f"{worst[1]} into {worst[2]}")
            failed += 1
            continue
        bound, rows = listed[(source, sink)]
        if worst[0] < bound:
            print(f"{name:32} {len(found):>6} {worst[0]:>11.2f} {bound:>9}  pass (crossings {rows})")
            passed += 1
        else:
            print(f"{name:32} {len(found):>6} {worst[0]:>11.2f} {bound:>9}  FAIL, {worst[1]} into {worst[2]}")
            failed += 1
    for source, sink, bound, rows in PAIRS:
        if (source, sink) not in hops:
            print(f"{source + ' to ' + sink:32} {0:>6} {'-':>11} {bound:>9}  FAIL, no path found")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
