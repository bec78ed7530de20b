#!/usr/bin/env python3
"""Plant bad figures in a routed report and check that each pin budget row fails."""

import argparse
import json
import os
import subprocess
import sys

import check_io_budget as budget


def endpoints(report, cell, port):
    found = [endpoint for net in report["detailed_net_timings"] for endpoint in net["endpoints"]
             if endpoint.get("cell") == cell and endpoint.get("port") == port]
    if not found:
        raise SystemExit(f"no endpoint {cell} {port} in the report to plant in")
    return found


def driven(report, cell, port):
    found = [endpoint for net in report["detailed_net_timings"]
             if net.get("driver") == cell and net.get("port") == port for endpoint in net["endpoints"]]
    if not found:
        raise SystemExit(f"no net from {cell} {port} in the report to plant in")
    return found


def shift(found, amount):
    """Move every arrival of the endpoints by amount, and return the undo."""
    saved = [list(endpoint["delay"]) for endpoint in found]
    for endpoint in found:
        endpoint["delay"] = [value + amount for value in endpoint["delay"]]

    def undo():
        for endpoint, delay in zip(found, saved):
            endpoint["delay"] = delay
    return undo


def set_arrival(found, value):
    saved = [list(endpoint["delay"]) for endpoint in found]
    for endpoint in found:
        endpoint["delay"] = [value, value]

    def undo():
        for endpoint, delay in zip(found, saved):
            endpoint["delay"] = delay
    return undo


def raise_at(cell, port, amount):
    return lambda report: shift(endpoints(report, cell, port), amount)


def raise_from(cell, port, amount):
    return lambda report: shift(driven(report, cell, port), amount)


def constraint(clock, frequency):
    def plant(report):
        entry = report["fmax"][f"$glbnet${clock}"]
        saved = entry["constraint"]
        entry["constraint"] = frequency

        def undo():
            entry["constraint"] = saved
        return undo
    return plant


def without_fmax(clock):
    def plant(report):
        key = f"$glbnet${clock}"
        saved = report["fmax"].pop(key)

        def undo():
            report["fmax"][key] = saved
        return undo
    return plant


def without_endpoint(cell, port):
    def plant(report):
        removed = []
        for net in report["detailed_net_timings"]:
            keep = [endpoint for endpoint in net["endpoints"]
                    if not (endpoint.get("cell") == cell and endpoint.get("port") == port)]
            if len(keep) != len(net["endpoints"]):
                removed.append((net, net["endpoints"]))
                net["endpoints"] = keep
        if not removed:
            raise SystemExit(f"no endpoint {cell} {port} in the report to remove")

        def undo():
            for net, saved in removed:
                net["endpoints"] = saved
        return undo
    return plant


def without_driver(cell, port):
    def plant(report):
        nets = report["detailed_net_timings"]
        saved = list(nets)
        nets[:] = [net for net in nets if not (net.get("driver") == cell and net.get("port") == port)]
        if len(nets) == len(saved):
            raise SystemExit(f"no net from {cell} {port} in the report to remove")

        def undo():
            nets[:] = saved
        return undo
    return plant


def iol(pad):
    return f"{pad}$tr_io$IOL"


# Each case names the row that must change its result, a description, the
# plant in the report (or None) and assumed figures to replace.
CASES = [
    ("LVDS A tap range against a bit", "group A gear clock 70 MHz, bit 3.57 ns",
     constraint("group_a.gear_clk", 70.0), {}),
    ("LVDS A eye against eight taps", "group A gear clock 320 MHz",
     constraint("group_a.gear_clk", 320.0), {}),
    ("LVDS A centred tap to eye edge", "jitter 1.25 ns", None, {"lvds_jitter": 1.25}),
    ("LVDS A lane skew in deskew", "grpa_pair[6] DI 40 ns later",
     raise_at(iol("grpa_pair[6]"), "DI", 40.0), {}),
    ("LVDS A controls in a link cycle", "grpa_pair[3] MOVE 20 ns later",
     raise_at(iol("grpa_pair[3]"), "MOVE", 20.0), {}),
    ("LVDS B tap range against a bit", "group B gear clock 70 MHz",
     constraint("group_b.gear_clk", 70.0), {}),
    ("LVDS B eye against eight taps", "group B gear clock 320 MHz",
     constraint("group_b.gear_clk", 320.0), {}),
    ("LVDS B centred tap to eye edge", "jitter 1.25 ns", None, {"lvds_jitter": 1.25}),
    ("LVDS B lane skew in deskew", "grpb_pair[11] DI 40 ns later",
     raise_at(iol("grpb_pair[11]"), "DI", 40.0), {}),
    ("LVDS B controls in a link cycle", "group B ECLKSYNCB STOP 20 ns later",
     raise_at("group_b.edge_sync", "STOP", 20.0), {}),
    ("RGMII RX window after tuning", "PHY RXD valid 0.4 ns either side",
     None, {"rgmii_rx_before": 0.4, "rgmii_rx_after": 0.4}),
    ("RGMII RX delay range, largest insertion", "RX_CLK insertion up to 4.5 ns",
     None, {"insertion_max": 4.5}),
    ("RGMII RX delay range, smallest insertion", "PHY RXD valid 0.4 ns before RX_CLK",
     None, {"rgmii_rx_before": 0.4}),
    ("RGMII RX IDDRX1F to flops", "rgmii_rxd[2] RXDATA1 8 ns later",
     raise_from(iol("rgmii_rxd[2]"), "RXDATA1", 8.0), {}),
    ("RGMII TX late data at the PHY", "PHY allows 0.4 ns of skew", None, {"rgmii_tx_skew": 0.4}),
    ("RGMII TX early data at the PHY", "PHY allows 0.4 ns of skew", None, {"rgmii_tx_skew": 0.4}),
    ("RGMII TX flops to ODDRX1F", "rgmii_txd[1] TXDATA0 8 ns later",
     raise_at(iol("rgmii_txd[1]"), "TXDATA0", 8.0), {}),
    ("MDIO MDC high and low time", "core clock 80 MHz", constraint("core_clk", 80.0), {}),
    ("MDIO setup at the PHY", "MDIO enable 110 ns later", raise_at("mdio$tr_io", "T", 110.0), {}),
    ("MDIO hold at the PHY", "MDC 350 ns later", raise_at("mdc$tr_io", "I", 350.0), {}),
    ("MDIO read sample setup", "MDIO pad to synchronizer 180 ns",
     raise_at("port.management.input_sync.cdc_stage1_TRELLIS_FF_Q", "M", 180.0), {}),
    # A core period fails on any route, where 6 ns did not on seed 3 of run V,
    # whose early terms of this check add up to 6.3 ns
    ("MDIO read sample hold", "flop hold 20 ns", None, {"flop_hold": 20.0}),
    ("SDRAM command setup", "tIS 2.5 ns", None, {"sdram_tis": 2.5}),
    ("SDRAM command hold", "tIH 2.5 ns", None, {"sdram_tih": 2.5}),
    ("SDRAM write data setup", "DQ enable 14 ns after the edge",
     lambda report: set_arrival([endpoint for index in range(32)
                                 for endpoint in endpoints(report, f"sdram_dq[{index}]$tr_io", "T")], 14.0),
     {}),
    ("SDRAM write data hold", "tIH 2.5 ns", None, {"sdram_tih": 2.5}),
    ("SDRAM read capture setup", "tAC 6.0 ns", None, {"sdram_tac": 6.0}),
    ("SDRAM read capture hold", "tOH 0.5 ns", None, {"sdram_toh": 0.5}),
    # A whole sdram clock period later fails on any route, where 6 ns did
    # not on a route with 3.4 ns to spare on another pin
    ("SDRAM flops to ODDRX1F", "sdram_a[4] TXDATA1 8 ns later",
     raise_at(iol("sdram_a[4]"), "TXDATA1", 8.0), {}),
    ("SDRAM IDDRX1F to flops", "sdram_dq[17] RXDATA0 8 ns later",
     raise_from(iol("sdram_dq[17]"), "RXDATA0", 8.0), {}),
    ("LVDS B", "no routed DI into grpb_pair[5]", without_endpoint(iol("grpb_pair[5]"), "DI"), {}),
    ("RGMII", "no net from rgmii_rxd[3] RXDATA1", without_driver(iol("rgmii_rxd[3]"), "RXDATA1"), {}),
    ("MDIO", "no net into the MDC pad", without_endpoint("mdc$tr_io", "I"), {}),
    ("SDRAM", "no sdram_clock in fmax", without_fmax("sdram_clock"), {}),
]


def results(report, assumed):
    return {name: (margin, error) for name, margin, _, error in budget.evaluate(report, assumed)}


def failing(result):
    margin, error = result
    return error is not None or margin < 0


def show(result):
    margin, error = result
    return "missing" if margin is None else f"{margin:.3f}"


def command_line(report, directory):
    """Two planted copies through the command line, which must exit 1."""
    checks = [
        ("grpa_pair[3] MOVE 20 ns later", raise_at(iol("grpa_pair[3]"), "MOVE", 20.0),
         "LVDS A controls in a link cycle"),
        ("no detailed_net_timings", None, "FAIL, no detailed_net_timings"),
    ]
    passed = failed = 0
    os.makedirs(directory, exist_ok=True)
    for index, (description, plant, expected) in enumerate(checks):
        copy = dict(report)
        undo = None
        if plant is None:
            copy.pop("detailed_net_timings")
        else:
            undo = plant(report)
        path = os.path.join(directory, f"planted_{index}.json")
        with open(path, "w") as handle:
            json.dump(copy, handle)
        if undo:
            undo()
        run = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_io_budget.py"), path],
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if expected in line]
        ok = run.returncode == 1 and lines and all("FAIL" in line for line in lines)
        passed += ok
        failed += not ok
        print(f"  {'caught' if ok else 'MISSED':7} command line, {description}: exit {run.returncode}, "
              f"{lines[0].strip() if lines else 'no line for ' + expected}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="a routed report that the budget reads in full")
    parser.add_argument("directory", help="where the planted copies for the command line go")
    args = parser.parse_args()

    report = budget.load(args.report)
    clean = results(report, budget.ASSUMED)
    print(f"report {args.report}")

    passed = failed = 0
    for name, description, plant, replaced in CASES:
        undo = plant(report) if plant else None
        assumed = dict(budget.ASSUMED)
        assumed.update(replaced)
        planted = results(report, assumed)
        if undo:
            undo()

        # A row that fails on the clean report must pass on the planted one.
        # A missing figure must give the interface a failing row of its own.
        before = clean.get(name)
        after = planted.get(name)
        if before is None:
            ok = after is not None and after[1] is not None
        else:
            ok = after is not None and failing(before) != failing(after)
        others = sorted(other for other in planted if other != name and other in clean
                        and failing(planted[other]) != failing(clean[other]))
        passed += ok
        failed += not ok
        note = f", also changed: {', '.join(others)}" if others else ""
        print(f"  {'caught' if ok else 'MISSED':7} {name}, {description}: "
              f"{show(before) if before else 'no row'} to {show(after) if after else 'no row'}"
              f"{', ' + after[1] if after and after[1] else ''}{note}")

    more_passed, more_failed = command_line(report, args.directory)
    passed += more_passed
    failed += more_failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
