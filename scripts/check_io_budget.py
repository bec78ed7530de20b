#!/usr/bin/env python3
"""Check the SPI pin timing budget against routed nextpnr reports."""

import argparse
import json
import math
import sys

# Assumed figures in ns, from the interface specification, SPI target,
# "Pin timing budget". Each value is stated there once.
ASSUMED = {
    "sclk_low": 22.5,            # master SCLK low time, at least
    "sclk_high": 22.5,           # master SCLK high time, at least
    "cs_lead": 25.0,             # CS_n falling to SCLK 1 rising, at least
    "cs_lag": 25.0,              # SCLK 64 rising to CS_n rising, at least
    "mosi_valid": 10.0,          # master MOSI valid after SCLK falling, at most
    "mosi_hold": 0.0,            # master MOSI held after SCLK falling, at least
    "miso_setup": 5.0,           # master MISO setup to SCLK rising
    "miso_hold": 5.0,            # master MISO hold after SCLK rising
    "trace_min": 0.0,            # any board trace
    "trace_max": 1.0,
    "input_buffer_min": 0.921,   # LVCMOS33 PAD to PADDI
    "input_buffer_max": 0.970,
    "output_buffer_min": 1.819,  # LVCMOS33 PADDO to PAD
    "output_buffer_max": 2.193,
    "enable_buffer_max": 2.542,  # LVCMOS33 PADDT to PAD
    "insertion_min": 0.0,        # PCLKT7_0 to the flop clock pins
    "insertion_max": 4.0,
    "flop_hold": 0.232,          # slice flop DI, M, CE and LSR hold, largest
}

SCLK_NET = "spi_sclk"
INPUT_PADS = ("spi_mosi", "spi_cs_n")
MISO_BUFFER = "spi_miso$tr_io"


class ReportError(Exception):
    pass


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError(f"{what}: not a number ({value!r})")
    if value < 0:
        raise ReportError(f"{what}: negative delay {value}")
    return float(value)


def text(item, key, what):
    value = item.get(key) if isinstance(item, dict) else None
    if not isinstance(value, str):
        raise ReportError(f"{what}: no {key}")
    return value


def delay_pair(endpoint, what):
    delay = endpoint.get("delay")
    if not isinstance(delay, list) or len(delay) != 2:
        raise ReportError(f"{what}: delay is not a [min, max] pair")
    low, high = number(delay[0], what), number(delay[1], what)
    if low > high:
        raise ReportError(f"{what}: min delay {low} above max {high}")
    return low, high


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read: {error}")
    if not isinstance(report, dict):
        raise ReportError("not a nextpnr report")
    for section in ("fmax", "critical_paths"):
        if not report.get(section):
            raise ReportError(f"no {section} section")
    if not report.get("detailed_net_timings"):
        raise ReportError("no detailed_net_timings section, nextpnr needs --detailed-timing-report")
    if not isinstance(report["fmax"], dict):
        raise ReportError("fmax is not a table of clocks")
    for section in ("critical_paths", "detailed_net_timings"):
        if not isinstance(report[section], list) or not all(isinstance(item, dict) for item in report[section]):
            raise ReportError(f"{section} is not a list of objects")
    for net in report["detailed_net_timings"]:
        endpoints = net.get("endpoints")
        if not isinstance(endpoints, list) or not all(isinstance(item, dict) for item in endpoints):
            raise ReportError(f"net {net.get('net')!r} has no list of endpoints")
    return report


def sclk_events(report):
    clocks = [name for name in report["fmax"] if SCLK_NET in name]
    if len(clocks) != 1:
        raise ReportError(f"expected one SCLK clock in fmax, found {clocks}")
    return f"posedge {clocks[0]}", f"negedge {clocks[0]}"


def endpoints_at(nets, cell, port):
    found = []
    for net in nets:
        for endpoint in net["endpoints"]:
            if endpoint.get("cell") == cell and endpoint.get("port") == port:
                found.append((net, endpoint))
    return found


def pad_net(nets, pad):
    matches = [net for net in nets if net.get("driver") == f"{pad}$tr_io" and net.get("port") == "O"]
    if len(matches) != 1:
        raise ReportError(f"expected one net from the {pad} pad, found {len(matches)}")
    return matches[0]


def worst_path(report, start, end):
    """Arrival and setup of the worst path from one clock event to another."""
    paths = [path for path in report["critical_paths"] if path.get("from") == start and path.get("to") == end]
    if len(paths) != 1:
        raise ReportError(f"expected one critical path {start} -> {end}, found {len(paths)}")
    segments = paths[0].get("path")
    if not isinstance(segments, list) or not segments:
        raise ReportError(f"critical path {start} -> {end} has no segments")
    delays = [number(segment.get("delay"), f"segment of {start} -> {end}") for segment in segments]
    types = [text(segment, "type", f"segment of {start} -> {end}") for segment in segments]
    if types[-1] != "setup" or "setup" in types[:-1]:
        raise ReportError(f"critical path {start} -> {end} does not end in one setup segment")
    source = text(segments[0].get("from"), "cell", f"critical path {start} -> {end}")
    sink = text(segments[-1].get("to"), "cell", f"critical path {start} -> {end}")
    return sum(delays[:-1]), delays[-1], source, sink


def routed_figures(report):
    nets = report["detailed_net_timings"]
    rising, falling = sclk_events(report)
    figures = {"direct": {}}

    # Flops fed straight from each pad, shown for reference
    for pad in INPUT_PADS:
        net = pad_net(nets, pad)
        delays = []
        for endpoint in net["endpoints"]:
            what = f"{pad} pad to {endpoint.get('cell')}"
            event = text(endpoint, "event", what)
            if event in (rising, falling):
                delays.append((event, *delay_pair(endpoint, what)))
        figures["direct"][pad] = delays
    if not figures["direct"]["spi_mosi"]:
        raise ReportError("no SCLK flop is fed straight from the spi_mosi pad")

    # The report names the launch clock of a net's first sink only, so a pad
    # path through a LUT cannot be told apart from an SCLK path into the same
    # flop. We take the cross-domain critical path instead, which is the worst
    # path from any pad into an SCLK flop, and charge it to MOSI and CS_n alike.
    for name, event in (("rise", rising), ("fall", falling)):
        arrival, setup, source, sink = worst_path(report, "<async>", event)
        pad = source.removesuffix("$tr_io")
        if pad not in INPUT_PADS:
            raise ReportError(f"worst pad path into {event} starts at {source}, not at an SPI input")
        figures[name] = {"arrival": arrival, "setup": setup, "pad": pad, "sink": sink}

        # A direct path beyond the worst one means the report is not read as intended
        for direct in figures["direct"].values():
            for direct_event, _, high in direct:
                if direct_event == event and high > arrival + setup + 1e-6:
                    raise ReportError(f"a direct pad path ({high} ns) exceeds the worst path into {event}")

    # MISO data from its falling-edge flop, and its enable from CS_n
    data = endpoints_at(nets, MISO_BUFFER, "I")
    if len(data) != 1:
        raise ReportError(f"expected one timed net into {MISO_BUFFER} I, found {len(data)}")
    if data[0][0].get("event") != falling:
        raise ReportError(f"MISO is driven from {data[0][0].get('event')}, not from a falling SCLK edge")
    figures["miso"] = delay_pair(data[0][1], "MISO flop to buffer")

    enable = endpoints_at(nets, MISO_BUFFER, "T")
    if len(enable) != 1:
        raise ReportError(f"expected one timed net into {MISO_BUFFER} T, found {len(enable)}")
    if enable[0][0].get("event") != "<async>":
        raise ReportError(f"MISO enable is launched from {enable[0][0].get('event')}, not from a pad")
    figures["enable"] = delay_pair(enable[0][1], "CS_n to MISO enable")
    return figures


def checks(routed):
    assumed = ASSUMED
    rise, fall = routed["rise"], routed["fall"]
    miso_low, miso_high = routed["miso"]

    # Terms add to the margin when positive. Hold rows give the pad-to-flop
    # routing no credit (see the comment in routed_figures).
    return [
        ("MOSI setup, SCLK rising", [
            ("SCLK low time", assumed["sclk_low"], "assumed"),
            ("master MOSI valid", -assumed["mosi_valid"], "assumed"),
            ("MOSI trace", -assumed["trace_max"], "assumed"),
            ("SCLK trace", assumed["trace_min"], "assumed"),
            ("MOSI input buffer", -assumed["input_buffer_max"], "assumed"),
            ("SCLK input buffer", assumed["input_buffer_min"], "assumed"),
            ("SCLK insertion", assumed["insertion_min"], "assumed"),
            (f"worst pad to flop ({rise['pad']})", -rise["arrival"], "routed"),
            ("flop setup", -rise["setup"], "routed"),
        ]),
        ("MOSI hold, SCLK rising", [
            ("SCLK high time", assumed["sclk_high"], "assumed"),
            ("master MOSI hold", assumed["mosi_hold"], "assumed"),
            ("MOSI trace", assumed["trace_min"], "assumed"),
            ("SCLK trace", -assumed["trace_max"], "assumed"),
            ("MOSI input buffer", assumed["input_buffer_min"], "assumed"),
            ("SCLK input buffer", -assumed["input_buffer_max"], "assumed"),
            ("SCLK insertion", -assumed["insertion_max"], "assumed"),
            ("flop hold", -assumed["flop_hold"], "assumed"),
        ]),
        ("CS_n setup, SCLK 1 rising", [
            ("CS_n lead", assumed["cs_lead"], "assumed"),
            ("CS_n trace", -assumed["trace_max"], "assumed"),
            ("SCLK trace", assumed["trace_min"], "assumed"),
            ("CS_n input buffer", -assumed["input_buffer_max"], "assumed"),
            ("SCLK input buffer", assumed["input_buffer_min"], "assumed"),
            ("SCLK insertion", assumed["insertion_min"], "assumed"),
            (f"worst pad to flop ({rise['pad']})", -rise["arrival"], "routed"),
            ("flop setup", -rise["setup"], "routed"),
        ]),
        ("CS_n setup, SCLK 1 falling", [
            ("CS_n lead and SCLK high time", assumed["cs_lead"] + assumed["sclk_high"], "assumed"),
            ("CS_n trace", -assumed["trace_max"], "assumed"),
            ("SCLK trace", assumed["trace_min"], "assumed"),
            ("CS_n input buffer", -assumed["input_buffer_max"], "assumed"),
            ("SCLK input buffer", assumed["input_buffer_min"], "assumed"),
            ("SCLK insertion", assumed["insertion_min"], "assumed"),
            (f"worst pad to flop ({fall['pad']})", -fall["arrival"], "routed"),
            ("flop setup", -fall["setup"], "routed"),
        ]),
        ("CS_n hold, SCLK 64 rising", [
            ("CS_n lag", assumed["cs_lag"], "assumed"),
            ("CS_n trace", assumed["trace_min"], "assumed"),
            ("SCLK trace", -assumed["trace_max"], "assumed"),
            ("CS_n input buffer", assumed["input_buffer_min"], "assumed"),
            ("SCLK input buffer", -assumed["input_buffer_max"], "assumed"),
            ("SCLK insertion", -assumed["insertion_max"], "assumed"),
            ("flop hold", -assumed["flop_hold"], "assumed"),
        ]),
        ("MISO setup at the master", [
            ("SCLK low time", assumed["sclk_low"], "assumed"),
            ("SCLK trace", -assumed["trace_max"], "assumed"),
            ("SCLK input buffer", -assumed["input_buffer_max"], "assumed"),
            ("SCLK insertion", -assumed["insertion_max"], "assumed"),
            ("clock-to-out and routing to buffer", -miso_high, "routed"),
            ("MISO output buffer", -assumed["output_buffer_max"], "assumed"),
            ("MISO trace", -assumed["trace_max"], "assumed"),
            ("master MISO setup", -assumed["miso_setup"], "assumed"),
        ]),
        ("MISO hold at the master", [
            ("SCLK high time", assumed["sclk_high"], "assumed"),
            ("SCLK trace", assumed["trace_min"], "assumed"),
            ("SCLK input buffer", assumed["input_buffer_min"], "assumed"),
            ("SCLK insertion", assumed["insertion_min"], "assumed"),
            ("clock-to-out and routing to buffer", miso_low, "routed"),
            ("MISO output buffer", assumed["output_buffer_min"], "assumed"),
            ("MISO trace", assumed["trace_min"], "assumed"),
            ("master MISO hold", -assumed["miso_hold"], "assumed"),
        ]),
        ("MISO driven, SCLK 1 rising", [
            ("CS_n lead", assumed["cs_lead"], "assumed"),
            ("CS_n trace", -assumed["trace_max"], "assumed"),
            ("CS_n input buffer", -assumed["input_buffer_max"], "assumed"),
            ("CS_n pad to MISO enable", -routed["enable"][1], "routed"),
            ("MISO enable buffer", -assumed["enable_buffer_max"], "assumed"),
            ("MISO trace", -assumed["trace_max"], "assumed"),
            ("master MISO setup", -assumed["miso_setup"], "assumed"),
        ]),
    ]


def report_one(path, show_terms):
    print(f"report {path}")
    try:
        report = load(path)
        routed = routed_figures(report)
    except ReportError as error:
        print(f"  FAIL, {error}")
        return 0, 1

    for pad, delays in routed["direct"].items():
        if delays:
            print(f"  {pad}: {len(delays)} SCLK flops fed straight from the pad, "
                  f"{min(low for _, low, _ in delays):.3f} to {max(high for _, _, high in delays):.3f} ns")
        else:
            print(f"  {pad}: no SCLK flop fed straight from the pad")
    for name in ("rise", "fall"):
        worst = routed[name]
        print(f"  worst pad path into SCLK {name}: {worst['arrival']:.3f} ns from {worst['pad']} "
              f"into {worst['sink']}, setup {worst['setup']:.3f} ns")
    print(f"  MISO flop to buffer {routed['miso'][0]:.3f} to {routed['miso'][1]:.3f} ns, "
          f"CS_n pad to MISO enable {routed['enable'][1]:.3f} ns")

    passed = failed = 0
    print(f"  {'check':30} {'margin ns':>10}  result")
    for name, terms in checks(routed):
        margin = sum(value for _, value, _ in terms)
        if margin >= 0:
            passed += 1
            result = "pass"
        else:
            failed += 1
            result = "FAIL"
        print(f"  {name:30} {margin:10.3f}  {result}")
        if show_terms:
            for label, value, source in terms:
                print(f"      {label:40} {value:+8.3f}  {source}")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="nextpnr --report files written with --detailed-timing-report")
    parser.add_argument("--terms", action="store_true", help="print every term of every check")
    args = parser.parse_args()

    passed = failed = 0
    for path in args.reports:
        ok, bad = report_one(path, args.terms)
        passed += ok
        failed += bad
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
