#!/usr/bin/env python3
"""Check the pin timing budget of every external interface against routed nextpnr reports."""

import argparse
import json
import math
import sys

# Assumed figures in ns. The SPI ones are stated in the interface
# specification, "Pin timing budget". The others are stated in the pin timing
# budgets of the LVDS capture, gigabit port and trace capture documents.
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
    "insertion_min": 0.0,        # primary clock insertion, clock input or PLL output to a register
    "insertion_max": 4.0,
    "flop_hold": 0.232,          # slice flop DI, M, CE and LSR hold, largest

    # Trellis timing database, speed grade 8
    "lvcmos25_input_min": 0.826,
    "lvcmos25_input_max": 0.876,
    "lvcmos25_output_min": 1.736,
    "lvcmos25_output_max": 1.766,
    "lvcmos25_enable_max": 1.940,
    "oddr_output_min": 0.739,    # ODDRX1F CLK to IOLDO
    "oddr_output_max": 0.743,
    "oddr_setup": 0.113,         # TXDATA setup, given for OREG only
    "iddr_setup": 0.305,         # IDDRX1F DI
    "iddr_hold": 0.197,
    "iddr_output": 0.281,        # IDDRX1F CLK to RXDATA
    "iddrx2_setup": 0.284,       # IDDRX2F DI against ECLK
    "iddrx2_hold": 0.098,

    # Clock networks
    "bank_clock_skew": 0.3,      # two I/O cells of one bank, PLL output phase error included

    # LVDS capture
    "delay_taps": 128,
    "delay_step": 0.025,
    "pair_skew": 2.5,            # board, between any two pairs of a group
    "lvds_jitter": 0.25,         # data against sampling clock, peak to peak

    # RGMII, PHY with internal delays on. The receive DELAYFs share the LVDS
    # step, and their delay at tap 0 is taken as nothing.
    "rgmii_rx_taps": 128,
    "rgmii_rx_before": 1.2,      # RXD valid before RX_CLK at the PHY pins
    "rgmii_rx_after": 1.2,       # RXD valid after RX_CLK at the PHY pins
    "rgmii_tx_skew": 0.5,        # TXD change allowed either side of TX_CLK at the PHY pins
    "rgmii_trace_mismatch": 0.1, # clock against data trace

    # MDIO, IEEE 802.3 clause 22
    "mdc_high_low": 160.0,
    "mdio_setup": 10.0,
    "mdio_hold": 10.0,
    "mdio_output_max": 300.0,
    "mdio_output_min": 0.0,

    # SDRAM, 143 MHz part at CL 3
    "sdram_tac": 5.4,
    "sdram_toh": 2.7,
    "sdram_tis": 1.5,
    "sdram_tih": 0.8,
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


def checks(routed, assumed=ASSUMED):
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


class Routed:
    """Arrival times at register and pad pins, as nextpnr reports them."""

    def __init__(self, report):
        self.report = report
        self.sinks = {}
        self.drivers = {}
        for net in report["detailed_net_timings"]:
            launch = net.get("event")
            for endpoint in net["endpoints"]:
                cell, port = endpoint.get("cell"), endpoint.get("port")
                if not isinstance(cell, str) or not isinstance(port, str):
                    raise ReportError(f"net {net.get('net')!r} has an endpoint without cell or port")
                entry = (launch, endpoint.get("event"), delay_pair(endpoint, f"{cell} {port}"))
                self.sinks.setdefault((cell, port), []).append(entry)
                self.drivers.setdefault((net.get("driver"), net.get("port")), []).append((cell, port) + entry)

    def period(self, clock):
        constraint = self.report["fmax"].get(f"$glbnet${clock}", {})
        if not isinstance(constraint, dict):
            raise ReportError(f"no fmax entry for {clock}")
        frequency = constraint.get("constraint")
        if isinstance(frequency, bool) or not isinstance(frequency, (int, float)) or not frequency > 0:
            raise ReportError(f"no frequency constraint for {clock}")
        return 1000.0 / frequency

    def arrival(self, cell, port, launch):
        """Earliest and latest arrival at a pin from one launch clock."""
        entries = [entry for entry in self.sinks.get((cell, port), []) if entry[0] == launch]
        if not entries:
            raise ReportError(f"no routed path from {launch} into {cell} {port}")
        return min(entry[2][0] for entry in entries), max(entry[2][1] for entry in entries)

    def worst(self, pins, launch):
        """Earliest and latest arrival over pins, with the pins that set them."""
        early = late = None
        for cell, port in pins:
            low, high = self.arrival(cell, port, launch)
            if early is None or low < early[0]:
                early = (low, f"{cell} {port}")
            if late is None or high > late[0]:
                late = (high, f"{cell} {port}")
        return early, late

    def driven(self, cell, port, launch):
        """Latest arrival at any register fed from one driver pin."""
        entries = [entry for entry in self.drivers.get((cell, port), []) if entry[2] == launch]
        if not entries:
            raise ReportError(f"no routed path from {cell} {port}")
        worst = max(entries, key=lambda entry: entry[4][1])
        return worst[4][1], f"{worst[0]} {worst[1]}"


def event(clock, edge="posedge"):
    return f"{edge} $glbnet${clock}"


def io_cell(pad):
    return f"{pad}$tr_io$IOL"


# LVDS capture

def lvds_checks(routed, assumed, group):
    side = group.lower()
    gear = f"group_{side}.gear_clk"
    link = f"grp{side}_link_clk"
    pairs = [io_cell(f"grp{side}_pair[{index}]") for index in range(16)]

    bit = routed.period(gear) / 4
    link_period = routed.period(link)
    step = assumed["delay_step"]
    span = assumed["delay_taps"] * step
    eye = bit - assumed["lvds_jitter"] - assumed["iddrx2_setup"] - assumed["iddrx2_hold"]

    # DELAYF output into its IDDRX2F, the only routed part of the data path
    inputs = [routed.arrival(pair, "DI", event(gear)) for pair in pairs]
    spread = max(high for _, high in inputs) - min(low for low, _ in inputs)

    # Controls from the link clock into the I/O cells and the edge clock cells
    controls = [(pair, port) for pair in pairs for port in ("LOADN", "MOVE", "DIRECTION", "LSR")]
    controls += [(f"group_{side}.gear_divider", "RST"), (f"group_{side}.edge_sync", "STOP")]
    _, (control_late, control_pin) = routed.worst(controls, event(link))

    # The sweep centres the tap on the part of the eye inside the range. The
    # worst cases are an eye that ends or starts at the start tap (a quarter of
    # the range each side) and, after a tap move, the next eye cut by the end
    # of the range.
    centred = min(eye / 2, span / 4, (span / 2 - (bit - eye)) / 2)

    return [
        (f"LVDS {group} tap range against a bit", [
            ("DELAYF range", span, "assumed"),
            ("bit time, gear period / 4", -bit, "derived"),
        ]),
        (f"LVDS {group} eye against eight taps", [
            ("bit time", bit, "derived"),
            ("jitter", -assumed["lvds_jitter"], "assumed"),
            ("IDDRX2F setup and hold", -assumed["iddrx2_setup"] - assumed["iddrx2_hold"], "assumed"),
            ("run of eight good taps", -8 * step, "assumed"),
        ]),
        (f"LVDS {group} centred tap to eye edge", [
            (f"worst centring, eye {eye:.3f} ns", centred, "derived"),
            ("half a tap", -step / 2, "assumed"),
        ]),
        (f"LVDS {group} lane skew in deskew", [
            ("deskew window, 3 link cycles", 3 * link_period, "derived"),
            ("bit slip offset, up to a link cycle", -link_period, "derived"),
            ("pair skew on the board", -assumed["pair_skew"], "assumed"),
            ("DELAYF range", -span, "assumed"),
            ("DELAYF to IDDRX2F spread", -spread, "routed"),
            ("edge clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
        ]),
        (f"LVDS {group} controls in a link cycle", [
            ("link period", link_period, "derived"),
            (f"latest control ({control_pin})", -control_late, "routed"),
        ]),
    ]


# RGMII

RX_PINS = [(io_cell(f"rgmii_rxd[{index}]"), port) for index in range(4) for port in ("RXDATA0", "RXDATA1")]
RX_PINS.append((io_cell("rgmii_rx_ctl"), "RXDATA0"))
TX_PINS = [(io_cell(f"rgmii_txd[{index}]"), port) for index in range(4) for port in ("TXDATA0", "TXDATA1")]
TX_PINS += [(io_cell("rgmii_tx_ctl"), "TXDATA0"), (io_cell("rgmii_tx_ctl"), "TXDATA1")]


def rgmii_checks(routed, assumed):
    rx_clock = "rgmii_rx_clk$TRELLIS_IO_IN"
    tx_clock = "rgmii_tx_clock"
    rx_period = routed.period(rx_clock)
    tx_period = routed.period(tx_clock)

    # Every receive bit leaves an IDDRX1F in its I/O cell, so the pad to
    # register path is the cell's own
    rx_late, rx_pin = max(routed.driven(cell, port, event(rx_clock)) for cell, port in RX_PINS)
    _, (tx_late, tx_pin) = routed.worst(TX_PINS, event(tx_clock))

    buffer_spread = assumed["lvcmos25_output_max"] - assumed["lvcmos25_output_min"]
    oddr_spread = assumed["oddr_output_max"] - assumed["oddr_output_min"]
    tx_skew = [
        ("ODDRX1F clock to output spread", -oddr_spread, "assumed"),
        ("LVCMOS25 output buffer spread", -buffer_spread, "assumed"),
        ("clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
        ("TX_CLK and TXD trace mismatch", -assumed["rgmii_trace_mismatch"], "assumed"),
    ]

    return [
        # The DELAYFs on RXD and RX_CTL are tuned against the unknown RX_CLK
        # insertion. Setup and hold then share one window, whose worst side
        # after tuning to the nearest tap is half of what is left of it.
        ("RGMII RX window after tuning", [
            ("PHY RXD valid before and after RX_CLK, half",
             (assumed["rgmii_rx_before"] + assumed["rgmii_rx_after"]) / 2, "assumed"),
            ("RX_CLK and RXD trace mismatch", -assumed["rgmii_trace_mismatch"], "assumed"),
            ("input buffer spread, RXD and RX_CLK",
             -(assumed["lvcmos25_input_max"] - assumed["lvcmos25_input_min"]), "assumed"),
            ("IDDRX1F setup and hold, half", -(assumed["iddr_setup"] + assumed["iddr_hold"]) / 2,
             "assumed"),
            ("one delay step, half", -assumed["delay_step"] / 2, "assumed"),
        ]),
        ("RGMII RX delay range, largest insertion", [
            ("PHY RXD valid after RX_CLK", assumed["rgmii_rx_after"], "assumed"),
            ("RX_CLK and RXD trace mismatch", -assumed["rgmii_trace_mismatch"], "assumed"),
            ("RXD input buffer", assumed["lvcmos25_input_min"], "assumed"),
            ("largest data delay", (assumed["rgmii_rx_taps"] - 1) * assumed["delay_step"], "assumed"),
            ("RX_CLK input buffer", -assumed["lvcmos25_input_max"], "assumed"),
            ("RX_CLK insertion", -assumed["insertion_max"], "assumed"),
            ("IDDRX1F hold", -assumed["iddr_hold"], "assumed"),
        ]),
        ("RGMII RX delay range, smallest insertion", [
            ("PHY RXD valid before RX_CLK", assumed["rgmii_rx_before"], "assumed"),
            ("RX_CLK and RXD trace mismatch", -assumed["rgmii_trace_mismatch"], "assumed"),
            ("RXD input buffer", -assumed["lvcmos25_input_max"], "assumed"),
            ("RX_CLK input buffer", assumed["lvcmos25_input_min"], "assumed"),
            ("RX_CLK insertion", assumed["insertion_min"], "assumed"),
            ("IDDRX1F setup", -assumed["iddr_setup"], "assumed"),
        ]),
        ("RGMII RX IDDRX1F to flops", [
            ("RX_CLK period", rx_period, "derived"),
            (f"latest arrival ({rx_pin})", -rx_late, "routed"),
        ]),
        ("RGMII TX late data at the PHY", [
            ("PHY allows change after TX_CLK", assumed["rgmii_tx_skew"], "assumed"),
        ] + tx_skew),
        ("RGMII TX early data at the PHY", [
            ("PHY allows change before TX_CLK", assumed["rgmii_tx_skew"], "assumed"),
        ] + tx_skew),
        ("RGMII TX flops to ODDRX1F", [
            ("TX_CLK period", tx_period, "derived"),
            (f"latest arrival ({tx_pin})", -tx_late, "routed"),
            ("ODDRX1F setup", -assumed["oddr_setup"], "assumed"),
        ]),
    ]


# MDIO

def mdio_checks(routed, assumed):
    core = "core_clk"
    period = routed.period(core)
    launch = event(core)

    clock_low, clock_high = routed.arrival("mdc$tr_io", "I", launch)
    data_low, data_high = routed.arrival("mdio$tr_io", "I", launch)
    enable_low, enable_high = routed.arrival("mdio$tr_io", "T", launch)
    sample_low, sample_high = routed.arrival("port.management.input_sync.cdc_stage1_TRELLIS_FF_Q", "M", "<async>")

    # MDIO leaves on its data or its enable, whichever is later. The enable
    # buffer is never faster than the data buffer, so the early side takes
    # the data buffer for both.
    if enable_high + assumed["lvcmos25_enable_max"] > data_high + assumed["lvcmos25_output_max"]:
        mdio_late = [("MDIO enable launch, latest", -enable_high, "routed"),
                     ("LVCMOS25 output enable", -assumed["lvcmos25_enable_max"], "assumed")]
    else:
        mdio_late = [("MDIO data launch, latest", -data_high, "routed"),
                     ("LVCMOS25 output buffer", -assumed["lvcmos25_output_max"], "assumed")]
    mdio_late.append(("MDIO trace", -assumed["trace_max"], "assumed"))
    mdio_early = [("MDIO launch, earliest", min(data_low, enable_low), "routed"),
                  ("LVCMOS25 output buffer", assumed["lvcmos25_output_min"], "assumed"),
                  ("MDIO trace", assumed["trace_min"], "assumed")]
    mdc_early = [("MDC launch, earliest", clock_low, "routed"),
                 ("LVCMOS25 output buffer", assumed["lvcmos25_output_min"], "assumed"),
                 ("MDC trace", assumed["trace_min"], "assumed")]
    mdc_late = [("MDC launch, latest", -clock_high, "routed"),
                ("LVCMOS25 output buffer", -assumed["lvcmos25_output_max"], "assumed"),
                ("MDC trace", -assumed["trace_max"], "assumed")]

    return [
        ("MDIO MDC high and low time", [
            ("half of 24 core periods", 12 * period, "derived"),
            ("clause 22 MDC high or low time", -assumed["mdc_high_low"], "assumed"),
        ]),
        ("MDIO setup at the PHY", [
            ("MDIO change to MDC rising, 6 core periods", 6 * period, "derived"),
        ] + mdc_early + mdio_late + [
            ("PHY setup", -assumed["mdio_setup"], "assumed"),
        ]),
        ("MDIO hold at the PHY", [
            ("MDC rising to MDIO change, 18 core periods", 18 * period, "derived"),
        ] + mdio_early + mdc_late + [
            ("PHY hold", -assumed["mdio_hold"], "assumed"),
        ]),
        ("MDIO read sample setup", [
            ("MDC period, 24 core periods", 24 * period, "derived"),
        ] + mdc_late + [
            ("PHY output delay", -assumed["mdio_output_max"], "assumed"),
            ("MDIO trace", -assumed["trace_max"], "assumed"),
            ("MDIO input buffer", -assumed["lvcmos25_input_max"], "assumed"),
            ("pad to synchronizer", -sample_high, "routed"),
        ]),
        ("MDIO read sample hold", mdc_early + [
            ("PHY output delay", assumed["mdio_output_min"], "assumed"),
            ("MDIO trace", assumed["trace_min"], "assumed"),
            ("MDIO input buffer", assumed["lvcmos25_input_min"], "assumed"),
            ("pad to synchronizer", sample_low, "routed"),
            ("flop hold", -assumed["flop_hold"], "assumed"),
        ]),
    ]


# SDRAM

SDRAM_COMMAND = ["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
SDRAM_COMMAND += [f"sdram_ba[{index}]" for index in range(2)] + [f"sdram_a[{index}]" for index in range(13)]
SDRAM_DATA = [f"sdram_dq[{index}]" for index in range(32)]
SDRAM_MASK = [f"sdram_dqm[{index}]" for index in range(4)]


def sdram_checks(routed, assumed):
    clock = "sdram_clock"
    period = routed.period(clock)
    launch = event(clock)

    outputs = [(io_cell(pad), port) for pad in SDRAM_COMMAND + SDRAM_MASK + SDRAM_DATA
               for port in ("TXDATA0", "TXDATA1")]
    _, (output_late, output_pin) = routed.worst(outputs, launch)
    read_late, read_pin = max(routed.driven(io_cell(pad), "RXDATA0", launch) for pad in SDRAM_DATA)
    _, (enable_late, enable_pin) = routed.worst([(f"{pad}$tr_io", "T") for pad in SDRAM_DATA], launch)

    # Every output and the SDRAM clock pin leave through ODDRX1F, the clock pin
    # half a period after the others, so one figure serves both. The SDRAM
    # samples at the clock pin edge.
    pin_offset = period / 2
    pin_early = assumed["oddr_output_min"] + assumed["output_buffer_min"] + assumed["trace_min"]
    pin_late = assumed["oddr_output_max"] + assumed["output_buffer_max"] + assumed["trace_max"]

    return [
        ("SDRAM command setup", [
            ("clock pin half a period later", pin_offset, "derived"),
            ("clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
            ("clock launch to the SDRAM, earliest", pin_early, "assumed"),
            ("command launch to the SDRAM, latest", -pin_late, "assumed"),
            ("SDRAM tIS", -assumed["sdram_tis"], "assumed"),
        ]),
        ("SDRAM command hold", [
            ("next change half a period later", period - pin_offset, "derived"),
            ("clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
            ("command launch to the SDRAM, earliest", pin_early, "assumed"),
            ("clock launch to the SDRAM, latest", -pin_late, "assumed"),
            ("SDRAM tIH", -assumed["sdram_tih"], "assumed"),
        ]),
        ("SDRAM write data setup", [
            ("clock pin half a period later", pin_offset, "derived"),
            ("clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
            ("clock launch to the SDRAM, earliest", pin_early, "assumed"),
            ("DQ enable raised a cycle before word 0", period, "derived"),
            (f"DQ enable of word 0 ({enable_pin})", -enable_late, "routed"),
            ("LVCMOS33 output enable", -assumed["enable_buffer_max"], "assumed"),
            ("DQ trace", -assumed["trace_max"], "assumed"),
            ("SDRAM tIS", -assumed["sdram_tis"], "assumed"),
        ]),
        ("SDRAM write data hold", [
            ("next change half a period later", period - pin_offset, "derived"),
            ("clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
            ("data launch to the SDRAM, earliest", pin_early, "assumed"),
            ("clock launch to the SDRAM, latest", -pin_late, "assumed"),
            ("SDRAM tIH", -assumed["sdram_tih"], "assumed"),
        ]),
        ("SDRAM read capture setup", [
            ("capture edge, 4 periods after the READ", 4 * period, "derived"),
            ("clock pin half a period later", -pin_offset, "derived"),
            ("clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
            ("clock launch to the SDRAM, latest", -pin_late, "assumed"),
            ("CL 3, word 0 after the second edge", -2 * period, "derived"),
            ("SDRAM tAC", -assumed["sdram_tac"], "assumed"),
            ("DQ trace", -assumed["trace_max"], "assumed"),
            ("DQ input buffer", -assumed["input_buffer_max"], "assumed"),
            ("IDDRX1F setup", -assumed["iddr_setup"], "assumed"),
        ]),
        ("SDRAM read capture hold", [
            ("clock pin half a period later", pin_offset, "derived"),
            ("clock skew in the bank", -assumed["bank_clock_skew"], "assumed"),
            ("clock launch to the SDRAM, earliest", pin_early, "assumed"),
            ("word 0 held to the third edge", 3 * period, "derived"),
            ("SDRAM tOH", assumed["sdram_toh"], "assumed"),
            ("DQ trace", assumed["trace_min"], "assumed"),
            ("DQ input buffer", assumed["input_buffer_min"], "assumed"),
            ("capture edge, 4 periods after the READ", -4 * period, "derived"),
            ("IDDRX1F hold", -assumed["iddr_hold"], "assumed"),
        ]),
        ("SDRAM flops to ODDRX1F", [
            ("sdram period", period, "derived"),
            (f"latest arrival ({output_pin})", -output_late, "routed"),
            ("ODDRX1F setup", -assumed["oddr_setup"], "assumed"),
        ]),
        ("SDRAM IDDRX1F to flops", [
            ("sdram period", period, "derived"),
            (f"latest arrival ({read_pin})", -read_late, "routed"),
        ]),
    ]


INTERFACES = [
    ("LVDS A", lambda routed, assumed: lvds_checks(routed, assumed, "A")),
    ("LVDS B", lambda routed, assumed: lvds_checks(routed, assumed, "B")),
    ("RGMII", rgmii_checks),
    ("MDIO", mdio_checks),
    ("SDRAM", sdram_checks),
]


def evaluate(report, assumed=ASSUMED):
    """Rows of (name, margin or None, terms, error) for one loaded report."""
    rows = []
    try:
        spi = checks(routed_figures(report), assumed)
    except ReportError as error:
        rows.append(("SPI", None, [], str(error)))
    else:
        rows += [(name, sum(value for _, value, _ in terms), terms, None) for name, terms in spi]

    try:
        routed = Routed(report)
    except ReportError as error:
        return rows + [(name, None, [], str(error)) for name, _ in INTERFACES]
    for interface, build in INTERFACES:
        try:
            found = build(routed, assumed)
        except ReportError as error:
            rows.append((interface, None, [], str(error)))
            continue
        rows += [(name, sum(value for _, value, _ in terms), terms, None) for name, terms in found]
    return rows


def report_one(path, show_terms, assumed):
    print(f"report {path}")
    try:
        report = load(path)
    except ReportError as error:
        print(f"  FAIL, {error}")
        return 0, 1

    passed = failed = 0
    print(f"  {'check':36} {'margin ns':>10}  result")
    for name, margin, terms, error in evaluate(report, assumed):
        if error is not None:
            failed += 1
            print(f"  {name:36} {'-':>10}  FAIL, {error}")
            continue
        if margin >= 0:
            passed += 1
            result = "pass"
        else:
            failed += 1
            result = "FAIL"
        print(f"  {name:36} {margin:10.3f}  {result}")
        if show_terms:
            for label, value, source in terms:
                print(f"      {label:52} {value:+9.3f}  {source}")
    return passed, failed


def override(text):
    name, _, value = text.partition("=")
    if name not in ASSUMED:
        raise argparse.ArgumentTypeError(f"no assumed figure {name!r}")
    try:
        return name, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text!r} is not NAME=NUMBER")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="nextpnr --report files written with --detailed-timing-report")
    parser.add_argument("--terms", action="store_true", help="print every term of every check")
    parser.add_argument("--assume", type=override, action="append", default=[], metavar="NAME=NS",
                        help="replace one assumed figure, for trying a board or part")
    args = parser.parse_args()
    assumed = dict(ASSUMED)
    assumed.update(args.assume)

    passed = failed = 0
    for path in args.reports:
        ok, bad = report_one(path, args.terms, assumed)
        passed += ok
        failed += bad
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
