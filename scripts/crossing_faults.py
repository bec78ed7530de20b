#!/usr/bin/env python3
"""Plant two faults in copies of a routed report and a netlist, and require the crossing check to catch both.

The first copy of the report has one record FIFO pointer bit (row 29,
skew < 8 ns) arriving at 9 ns. The first copy of the netlist has the second
flop of the MDIO input synchronizer (row 34) removed, its loads moved to the
first flop. Each row must pass on the real inputs and fail on the copy.
"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

SLOW_ROW = 29
SLOW_SINK = r"^store\.fifo\.write_sync\.cdc_stage1"
SLOW_DELAY = 9.0
CUT_ROW = 34
CUT_STAGE = "port.management.input_sync.cdc_stage"


def run_check(report, netlist, table):
    command = [sys.executable, os.path.join(HERE, "check_crossings.py"), report, "--netlist", netlist,
               "--table", table]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def row_failed(output, number):
    """True, False or None (row missing) for one row of the check's output"""
    lines = [line for line in output.splitlines() if re.match(rf"^\s*{number}\s", line)]
    if not lines:
        return None
    return "FAIL" in lines[0] or f"FAIL row {number}:" in output


def slow_report(source, target):
    report = json.load(open(source))
    changed = 0
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if re.search(SLOW_SINK, endpoint["cell"]) and endpoint["port"] in ("DI", "M") and not changed:
                endpoint["delay"] = [SLOW_DELAY - 0.5, SLOW_DELAY]
                changed = endpoint["cell"]
    if not changed:
        raise SystemExit(f"crossing_faults: no {SLOW_SINK} input in {source}")
    json.dump(report, open(target, "w"))
    return changed


def cut_netlist(source, target):
    design = json.load(open(source))
    top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))
    cells = top["cells"]
    q_bit = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            q_bit[name] = cell["connections"]["Q"][0]
    names = {}
    for net_name, net in top["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, []).append(net_name)
    stage = {}
    for number in (1, 2):
        found = [name for name, bit in q_bit.items()
                 if any(alias == f"{CUT_STAGE}{number}" for alias in names.get(bit, []))]
        if len(found) != 1:
            raise SystemExit(f"crossing_faults: {len(found)} flops named {CUT_STAGE}{number} in {source}")
        stage[number] = found[0]
    first, second = q_bit[stage[1]], q_bit[stage[2]]
    del cells[stage[2]]
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [first if bit == second else bit for bit in bits]
    json.dump(design, open(target, "w"))
    return stage[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="a routed nextpnr report of the netlist")
    parser.add_argument("--netlist", default="build/flow/fpga_top.json")
    parser.add_argument("--table", default="doc/clocks_resets.rst")
    parser.add_argument("--work", default="build/cross/faults")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    _, real = run_check(args.report, args.netlist, args.table)
    open(os.path.join(args.work, "real.txt"), "w").write(real)

    report_copy = os.path.join(args.work, "pnr_report_slow.json")
    slowed = slow_report(args.report, report_copy)
    status_slow, slow = run_check(report_copy, args.netlist, args.table)
    open(os.path.join(args.work, "slow.txt"), "w").write(slow)

    netlist_copy = os.path.join(args.work, "fpga_top_cut.json")
    removed = cut_netlist(args.netlist, netlist_copy)
    status_cut, cut = run_check(args.report, netlist_copy, args.table)
    open(os.path.join(args.work, "cut.txt"), "w").write(cut)

    caught = 0
    cases = [(f"row {SLOW_ROW}, {slowed} at {SLOW_DELAY} ns", SLOW_ROW, slow, status_slow),
             (f"row {CUT_ROW}, {removed} removed", CUT_ROW, cut, status_cut)]
    for name, number, output, status in cases:
        before, after = row_failed(real, number), row_failed(output, number)
        ok = before is False and after is True and status != 0
        caught += ok
        print(f"{name}: real input {'fails' if before else 'passes' if before is False else 'missing'}, "
              f"planted copy {'fails' if after else 'passes' if after is False else 'missing'} "
              f"(exit {status}), {'caught' if ok else 'NOT CAUGHT'}")
        for line in output.splitlines():
            if re.match(rf"^\s*{number}\s", line) or line.startswith(f"FAIL row {number}:"):
                print("    " + line.strip())
    print(f"{caught} of {len(cases)} planted faults caught")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
