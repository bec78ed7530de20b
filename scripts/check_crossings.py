#!/usr/bin/env python3
"""Check the routed delays of the clock crossings against the bounds of the crossing list.

nextpnr does not time paths between unrelated clocks, so the crossing
paths are taken from the detailed net timings of its JSON report. A bound
is checked against the routed net delay (largest corner) from the last
source flop to the first flop of the other domain. Source clock-to-out and
the clock insertion delays are not included; each bound is many times the
figures found, which covers them.
"""

import argparse
import json
import re
import sys

# Crossing list rows: name, driver pattern, endpoint pattern, bound in ns (None: single bits)
CROSSINGS = [
    ("1-2 FIFO pointers, Gray", None, r"u_fifo\.(free|write)_sync\.cdc_stage1", 20.0),
    ("3 core time count, Gray", None, r"u_fifo\.time_sync\.cdc_stage1", 20.0),
    ("6 link counters, held data", r"u_counter_shadow\.cdc_hold", None, 40.0),
    ("11 gear FIFO pointer, Gray", None, r"group_[ab]\..*write_gray_meta", 10.0),
    ("12 SPI request, held fields", r"u_spi_target\.", r"u_register_bus\.", 40.0),
    ("13 SPI read data, held", r"u_register_bus\.", r"u_spi_target\.", 135.0),
    ("single-bit synchronizers", None, r"cdc_(reset_)?stage1", None),
]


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
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
