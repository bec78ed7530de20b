#!/usr/bin/env python3
"""Check a top-level testbench run folder against the kamancheh model."""

import argparse
import bisect
import pathlib
import sys
from collections import defaultdict
from dataclasses import dataclass, field

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

from kamancheh import frame, packet, pattern  # noqa: E402

PS_PER_US = 1_000_000
LATENCY_BOUND_US = 128.0
CORE_CYCLE_PS = 20_000
LINKS = 8

# Allowances around events, in microseconds
RESET_LOOKBACK_US = 200.0
RESET_SETTLE_US = 5.0
RELOCK_US = 80.0
# After a long stall a link can wait for all 16 slots to be read (16 x 5.68 us) before
# its FIFO drains, so overflow drops go on for up to this long after ready returns
OVERFLOW_SETTLE_US = 100.0
READY_MARGIN_US = 5.0
FLUSH_MARGIN_US = 3.0

REGISTER_RESET = {
    0x0004: 320, 0x0005: 200, 0x0008: 0x0002, 0x0009: 0x00000001, 0x000A: 0x0002,
    0x000B: 0x00000002, 0x000C: 0xC0A80A02, 0x000D: 0xC0A80A01, 0x000E: 0xC0000FA0,
    0x000F: 0x00000040, 0x0161: 1,
}
PACKET_FRAMES = 0x0004
FLUSH_TIME = 0x0005
ECC_INJECT = 0x0010
LINK_BASE = 0x0020
LINK_UNCORRECTABLE_OFFSET = 2
LINK_OVERFLOWS_OFFSET = 4
LINK_PACKETS_OFFSET = 5
LINK_FIFO_PEAK_OFFSET = 6
FORWARD_SELECT = 0x0160
FORWARD_SAMPLE = 0x0161
FORWARD_PACKETS = 0x0162
FORWARD_DROPS = 0x0163
FORWARD_FILTERED = 0x0164

# Trace records
RECORD_TYPES = {1: "grants", 2: "FIFO levels", 3: "corrections", 4: "header", 5: "time",
                15: "lost"}
PERIOD = 1 << 20
# A waiting record can leave a few cycles after one of higher priority stamped later
RECORD_ORDER_SLACK = 64


class LogError(Exception):
    pass


@dataclass
class Sent:
    time: int
    link: int
    data: bool
    counter: int
    mask: int
    outcome: str = "clean"      # clean, corrected, rejected, miscorrected, phantom
    delivered_payload: int = None
    sync_errors: int = 0


@dataclass
class Packet:
    start: int
    end: int
    start_cycle: int
    end_cycle: int
    error: bool
    aborted: bool
    data: bytes
    line: int
    link: int = -1
    n: int = 0
    seq: int = -1
    epoch: int = 0
    words: list = field(default_factory=list)


class Results:
    def __init__(self, verbose_limit=40):
        self.passed = 0
        self.failed = 0
        self.shown = 0
        self.verbose_limit = verbose_limit

    def check(self, condition, message):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        if self.shown < self.verbose_limit:
            print("FAIL: " + message)
        self.shown += 1
        return False


def read_lines(path):
    if not path.is_file():
        raise LogError("{} is missing".format(path))
    lines = path.read_text().splitlines()
    if not lines:
        raise LogError("{} is empty".format(path))
    return lines


# Logs

def parse_sent(path):
    frames = defaultdict(list)
    for number, text in enumerate(read_lines(path), 1):
        fields = text.split()
        try:
            if len(fields) != 5 or fields[2] not in ("D", "I") or len(fields[4]) != 64:
                raise ValueError
            item = Sent(int(fields[0]), int(fields[1]), fields[2] == "D", int(fields[3], 16),
                        int(fields[4], 16))
        except ValueError:
            raise LogError("sent.log line {} unparsed: {}".format(number, text[:120]))
        if not 0 <= item.link < LINKS:
            raise LogError("sent.log line {}: link {}".format(number, item.link))
        frames[item.link].append(item)
    return frames


def parse_uplink(path):
    packets = []
    if not path.is_file():
        raise LogError("{} is missing".format(path))
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split()
        try:
            if len(fields) != 7 or fields[5] not in ("ok", "aborted"):
                raise ValueError
            data = bytes.fromhex(fields[6])
            packets.append(Packet(int(fields[0]), int(fields[1]), int(fields[2]),
                                  int(fields[3]), fields[4] == "1", fields[5] == "aborted",
                                  data, number))
        except ValueError:
            raise LogError("uplink.log line {} unparsed: {}".format(number, text[:120]))
    return packets


def parse_events(path):
    events = []
    for number, text in enumerate(read_lines(path), 1):
        fields = text.split()
        try:
            events.append((int(fields[0]), fields[1], fields[2:]))
        except (ValueError, IndexError):
            raise LogError("events.log line {} unparsed: {}".format(number, text[:120]))
    return events


@dataclass
class Frame:
    start: int
    stop: int
    kind: str
    data: bytes
    reason: str = ""


def parse_gigabit(path):
    if not path.is_file():
        raise LogError("{} is missing".format(path))
    frames = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split(None, 3)
        try:
            if len(fields) != 4 or fields[2] not in ("reply", "arp", "forward", "other", "bad"):
                raise ValueError
            if fields[2] == "bad":
                frames.append(Frame(int(fields[0]), int(fields[1]), "bad", b"", fields[3]))
            else:
                frames.append(Frame(int(fields[0]), int(fields[1]), fields[2],
                                    bytes.fromhex(fields[3])))
        except ValueError:
            raise LogError("gigabit.log line {} unparsed: {}".format(number, text[:120]))
    return frames


def parse_trace(path):
    if not path.is_file():
        raise LogError("{} is missing".format(path))
    readbacks = defaultdict(list)
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split()
        try:
            if len(fields) != 3 or len(fields[2]) != 16:
                raise ValueError
            readbacks[int(fields[0])].append((int(fields[1]), int(fields[2], 16)))
        except ValueError:
            raise LogError("trace.log line {} unparsed: {}".format(number, text[:120]))
    return readbacks


# Sent frames through the model decoder

def mask_code_bits(mask):
    lanes = [(mask >> (192 - 64 * lane)) & ((1 << 64) - 1) for lane in range(4)]
    sync = sum((word >> 63) & 1 for word in lanes)
    return frame.lanes_to_line(lanes), sync


def decode_sent(item):
    payload = pattern.payload(item.link, item.counter) if item.data else 0
    control = 1 if item.data else 0
    if item.mask == 0:
        item.delivered_payload = payload if item.data else None
        return
    code_mask, item.sync_errors = mask_code_bits(item.mask)
    if code_mask == 0:
        item.delivered_payload = payload if item.data else None
        return
    result = frame.decode_line(frame.encode_line(payload, control) ^ code_mask)
    if result.status != frame.STATUS_ACCEPTED:
        item.outcome = "rejected"
    elif result.payload == payload and result.control == control:
        item.outcome = "corrected"
        item.delivered_payload = payload if item.data else None
    elif result.control == 1:
        item.outcome = "miscorrected" if item.data else "phantom"
        item.delivered_payload = result.payload
    else:
        item.outcome = "miscorrected_idle"


# Register state over time

class Registers:
    def __init__(self, events):
        self.writes = defaultdict(list)
        for time, kind, args in events:
            if kind == "spi_write" and len(args) == 4 and args[2].lower() == "a5":
                address, value, effect = int(args[0], 16), int(args[1], 16), int(args[3])
                if address == PACKET_FRAMES:
                    value = min(max(value, 147), 320)
                if address == FLUSH_TIME:
                    value = min(max(value, 1), 4095)
                self.writes[address].append((effect, value))
        self.times = {address: [time for time, _ in items]
                      for address, items in self.writes.items()}

    def value(self, address, time):
        items = self.writes.get(address, [])
        index = bisect.bisect_right(self.times.get(address, []), time)
        return items[index - 1][1] if index else REGISTER_RESET.get(address, 0)

    def values_between(self, address, start, end):
        values = {self.value(address, start)}
        for time, value in self.writes.get(address, []):
            if start <= time <= end:
                values.add(value)
        return values

    def settings(self, time):
        value = lambda address: self.value(address, time)  # noqa: E731
        return packet.Settings(
            mac_dst=(value(0x0008) & 0xFFFF) << 32 | value(0x0009),
            mac_src=(value(0x000A) & 0xFFFF) << 32 | value(0x000B),
            ip_src=value(0x000C), ip_dst=value(0x000D),
            base_port=value(0x000E) >> 16, dst_port=value(0x000E) & 0xFFFF,
            ttl=value(0x000F) & 0xFF, dscp=(value(0x000F) >> 8) & 0x3F)


# Windows in which a link may lose frames

class Excuses:
    def __init__(self):
        self.windows = defaultdict(list)

    def add(self, links, start, end, reason):
        for link in links:
            self.windows[link].append((start, end, reason))

    def reason(self, link, time):
        for start, end, why in self.windows[link]:
            if start <= time <= end:
                return why
        return None

    def overlaps(self, link, start, end):
        return any(a <= end and start <= b for a, b, _ in self.windows[link])


def us(value):
    return int(value * PS_PER_US)


def build_excuses(events, frames):
    excuses = Excuses()
    long_stalls = []
    all_links = range(LINKS)
    locked = [(time, int(args[0], 16)) for time, kind, args in events if kind == "locked"]

    def relock_time(after, links):
        mask = sum(1 << link for link in links)
        for time, bits in locked:
            if time > after and bits & mask == mask:
                return time
        return None

    first_lock = relock_time(0, all_links)
    excuses.add(all_links, 0, first_lock or 1 << 62, "start-up")

    asserts = [time for time, kind, args in events if kind == "core_reset" and args == ["assert"]]
    releases = [time for time, kind, args in events
                if kind == "core_reset" and args == ["release"]]
    for time in asserts:
        release = next((r for r in releases if r >= time), time)
        excuses.add(all_links, time - us(RESET_LOOKBACK_US), release + us(RESET_SETTLE_US),
                    "core reset")

    stall_start = None
    for time, kind, args in events:
        if kind == "group_restart":
            links = range(4) if args[0] == "0" else range(4, 8)
            end = relock_time(time, links)
            excuses.add(links, time, (end or 1 << 62) + us(1.0), "group restart")
        elif kind == "clock_stop":
            first, last = (int(part) for part in args[1].split("-"))
            links = range(first, last + 1)
            end = relock_time(int(args[3]), links)
            excuses.add(links, int(args[2]) - us(1.0), (end or 1 << 62) + us(1.0), "clock stop")
        elif kind == "dead_start":
            link = int(args[0])
            end = relock_time(time, [link])
            excuses.add([link], time, (end or 1 << 62) + us(1.0), "dead link")
        elif kind == "long_stall_start":
            stall_start = time
        elif kind == "overload":
            links = [link for link in all_links if int(args[0], 16) >> link & 1]
            excuses.add(links, time, 1 << 62, "read-side overload")
        elif kind == "long_stall_end" and stall_start is not None:
            excuses.add(all_links, stall_start, time + us(OVERFLOW_SETTLE_US), "FIFO overflow")
            long_stalls.append((stall_start, time))
            stall_start = None
    if stall_start is not None:
        long_stalls.append((stall_start, 1 << 62))
        excuses.add(all_links, stall_start, 1 << 62, "FIFO overflow")

    # Lock loss possible after many rejected frames or sync errors
    for link, items in frames.items():
        rejected = [index for index, item in enumerate(items) if item.outcome == "rejected"]
        sync = [index for index, item in enumerate(items) if item.sync_errors]
        for index in rejected:
            if bisect.bisect_right(rejected, index) - bisect.bisect_left(rejected, index - 63) >= 8:
                excuses.add([link], items[index].time, items[index].time + us(RELOCK_US),
                            "frame unlock")
        for index in sync:
            if bisect.bisect_right(sync, index) - bisect.bisect_left(sync, index - 63) >= 4:
                excuses.add([link], items[index].time, items[index].time + us(RELOCK_US),
                            "lane unlock")
    return excuses, long_stalls


def overload_starts(events):
    starts = {}
    for time, kind, args in events:
        if kind == "overload":
            for link in range(LINKS):
                if int(args[0], 16) >> link & 1:
                    starts.setdefault(link, time)
    return starts


def final_register_reads(events):
    reads = {}
    drained = None
    for time, kind, args in events:
        if kind == "drained":
            drained = time
        if kind == "spi_read" and drained is not None and args[2].lower() == "a5":
            reads[int(args[0], 16)] = int(args[1], 16)
    return reads


def link_register(link, offset):
    return LINK_BASE + 8 * link + offset


def drain_times(events):
    times = []
    for time, kind, args in events:
        if kind == "group_restart":
            times.append((time, range(4) if args[0] == "0" else range(4, 8)))
        elif kind == "clock_stop":
            first, last = (int(part) for part in args[1].split("-"))
            times.append((int(args[2]), range(first, last + 1)))
    return times


# Checks

def check_packets(packets, frames, events, registers, results, report):
    asserts = sorted(time for time, kind, args in events
                     if kind == "core_reset" and args == ["assert"])
    excuses, long_stalls = build_excuses(events, frames)
    drains = drain_times(events)
    overloaded = overload_starts(events)
    link_latency = defaultdict(float)
    link_latency_exempt = defaultdict(float)
    delivered = defaultdict(dict)

    index_by_counter = {}
    index_by_payload = {}
    for link, items in frames.items():
        for index, item in enumerate(items):
            if item.data:
                index_by_counter[(link, item.counter)] = index
            if item.outcome in ("miscorrected", "phantom"):
                index_by_payload[(link, item.delivered_payload)] = index

    # Double-bit injections that may flag one packet each
    injections = [time for time, kind, args in events
                  if kind == "spi_write" and len(args) == 4 and int(args[0], 16) == ECC_INJECT
                  and int(args[1], 16) & 2 and args[2].lower() == "a5"]
    injections_left = list(injections)

    by_link = defaultdict(list)
    for item in packets:
        item.epoch = bisect.bisect_right(asserts, item.start)
        if item.aborted:
            continue
        data = item.data
        if not results.check(len(data) >= 70 and (len(data) - 42) % 28 == 0,
                             "packet at {} ps has {} bytes".format(item.start, len(data))):
            continue
        item.n = (len(data) - 42) // 28
        item.seq = int.from_bytes(data[18:20], "big")
        settings = registers.settings(item.start)
        source_port = int.from_bytes(data[34:36], "big")
        item.link = (source_port - settings.base_port) & 0xFFFF
        if not results.check(item.link < LINKS, "packet at {} ps: source port {:#06x}".format(
                item.start, source_port)):
            continue

        expected = packet.header(item.link, item.n, item.seq, settings)
        results.check(data[:42] == expected,
                      "link {} seq {} at {} ps: header {} expected {}".format(
                          item.link, item.seq, item.start, data[:42].hex(), expected.hex()))
        item.words = [int.from_bytes(data[42 + 28 * k:70 + 28 * k], "big") for k in range(item.n)]

        if item.error:
            ok = bool(injections_left) and injections_left[0] < item.end
            results.check(ok, "link {} seq {}: mac_error without an ECC injection".format(
                item.link, item.seq))
            if ok:
                injections_left.pop(0)
        by_link[item.link].append(item)

    report["injections"] = len(injections)
    report["error_packets"] = sum(1 for p in packets if p.error)

    latencies = []
    exempt_latencies = []
    delivered_times = []
    for link in range(LINKS):
        items = frames.get(link, [])
        link_packets = sorted(by_link.get(link, []), key=lambda p: p.start)
        previous_index = None
        previous_packet = None
        for position, item in enumerate(link_packets):
            first_in_epoch = previous_packet is None or previous_packet.epoch != item.epoch

            # Sequence numbers
            if first_in_epoch:
                results.check(item.seq == 0, "link {}: first packet after {} has seq {}".format(
                    link, "power-up" if item.epoch <= 1 else "a core reset", item.seq))
                step = None
            else:
                step = (item.seq - previous_packet.seq) & 0xFFFF
                results.check(step in (1, 2), "link {}: seq {} follows {}".format(
                    link, item.seq, previous_packet.seq))

            # Payload words against sent frames
            indices = []
            for word_number, word in enumerate(item.words):
                counter = pattern.check(link, word)
                index = index_by_counter.get((link, counter)) if counter is not None else None
                if index is None or items[index].delivered_payload != word:
                    index = index_by_payload.get((link, word), index)
                if index is None and item.error and indices:
                    guess = indices[-1] + 1
                    if guess < len(items) and bin(items[guess].delivered_payload ^ word).count("1") <= 2:
                        index = guess
                if not results.check(index is not None, "link {} seq {} word {}: {} matches no "
                                     "frame sent".format(link, item.seq, word_number, hex(word))):
                    continue
                sent = items[index]
                if sent.delivered_payload != word and not item.error:
                    results.check(False, "link {} seq {} word {}: frame {:#x} was {} by the model "
                                  "and must not appear like this".format(
                                      link, item.seq, word_number, sent.counter, sent.outcome))
                indices.append(index)

                delivered_times.append(sent.time)
                delivered[link][index] = item
                latency = (item.end - sent.time) / PS_PER_US
                # An overloaded link has no latency bound, it is only reported
                if any(a <= item.end and sent.time <= b for a, b in long_stalls) or \
                        (link in overloaded and sent.time >= overloaded[link]):
                    exempt_latencies.append(latency)
                    link_latency_exempt[link] = max(link_latency_exempt[link], latency)
                else:
                    latencies.append(latency)
                    link_latency[link] = max(link_latency[link], latency)
                    results.check(latency <= LATENCY_BOUND_US,
                                  "link {} frame {:#x}: latency {:.1f} us".format(
                                      link, sent.counter, latency))

            # Order and gaps
            for number, index in enumerate(indices):
                if previous_index is not None:
                    if not results.check(index > previous_index, "link {} seq {}: frame {:#x} "
                                         "after frame {:#x}, out of order or repeated".format(
                                             link, item.seq, items[index].counter,
                                             items[previous_index].counter)):
                        previous_index = index
                        continue
                    missing = [k for k in range(previous_index + 1, index)
                               if items[k].data and items[k].outcome in
                               ("clean", "corrected", "miscorrected")]
                    if missing:
                        unexplained = [k for k in missing
                                       if excuses.reason(link, items[k].time) is None]
                        results.check(not unexplained, "link {}: frames {} lost with no reason "
                                      "in the logs".format(link, ", ".join(
                                          "{:#x}".format(items[k].counter)
                                          for k in unexplained[:4])))
                        if number > 0:
                            results.check(False, "link {} seq {}: frames lost inside a packet, "
                                          "before frame {:#x}".format(link, item.seq,
                                                                     items[index].counter))
                        elif not first_in_epoch:
                            results.check(step == 2, "link {} seq {}: {} frames lost before it "
                                          "but seq step {}".format(link, item.seq, len(missing),
                                                                   step))
                    dropped = [k for k in range(previous_index + 1, index)
                               if items[k].outcome == "rejected"]
                    if dropped and not missing:
                        if number > 0:
                            results.check(False, "link {} seq {}: packet spans the uncorrectable "
                                          "frame {:#x}".format(link, item.seq,
                                                               items[dropped[0]].counter))
                        elif not first_in_epoch:
                            results.check(step == 2, "link {} seq {}: {} uncorrectable frames "
                                          "before it but seq step {}".format(
                                              link, item.seq, len(dropped), step))
                    elif number == 0 and step == 2 and not missing:
                        reason = any(items[k].outcome in ("rejected", "miscorrected_idle")
                                     for k in range(previous_index + 1, index)) or \
                            excuses.overlaps(link, items[previous_index].time, items[index].time)
                        results.check(reason, "link {} seq {}: step of two with nothing lost".format(
                            link, item.seq))
                previous_index = index

            # Packet length against the latched N
            if indices:
                first_sent = items[indices[0]].time
                allowed = registers.values_between(PACKET_FRAMES, first_sent, item.start)
                results.check(item.n <= max(allowed), "link {} seq {}: {} frames, N was {}".format(
                    link, item.seq, item.n, sorted(allowed)))
                if item.n < min(allowed):
                    following = link_packets[position + 1] if position + 1 < len(link_packets) else None
                    flush = min(registers.values_between(FLUSH_TIME, first_sent, item.start)) \
                        * 16 * CORE_CYCLE_PS
                    next_data = next((items[k] for k in range(indices[-1] + 1, len(items))
                                      if items[k].data), None)
                    reasons = [
                        following is None,
                        following is not None and following.epoch != item.epoch,
                        following is not None and (following.seq - item.seq) & 0xFFFF == 2,
                        next_data is None or next_data.time - first_sent >= flush - us(FLUSH_MARGIN_US),
                        any(first_sent <= time <= item.end and link in links for time, links in drains),
                    ]
                    results.check(any(reasons), "link {} seq {}: closed at {} frames, N {}, with "
                                  "no gap, flush or drain".format(link, item.seq, item.n,
                                                                  min(allowed)))
                item.first_sent = first_sent
                item.full = item.n == min(allowed) == max(allowed)
                item.last_sent = items[indices[-1]].time
            previous_packet = item

    # Double-bit injections not lost to a core reset must show
    for time in injections:
        lost = any(time <= reset <= time + us(RESET_LOOKBACK_US) for reset in asserts)
        if not lost:
            results.check(any(p.error and p.end > time for p in packets),
                          "ECC double-bit injection at {} ps flagged no packet".format(time))

    report["link_latency"] = link_latency
    report["link_latency_exempt"] = link_latency_exempt
    report["delivered"] = delivered
    report["latency_max"] = max(latencies) if latencies else None
    report["latency_exempt_max"] = max(exempt_latencies) if exempt_latencies else None
    report["words"] = len(latencies) + len(exempt_latencies)

    # Payload rate of the frames sent between lock and the quiet phase
    locks = [time for time, kind, args in events if kind == "locked"]
    quiet = [time for time, kind, args in events if kind == "quiet" and args == ["1"]]
    if locks and quiet and quiet[0] > locks[0]:
        start, end = locks[0], quiet[0]
        words = sum(1 for time in delivered_times if start <= time < end)
        report["steady"] = (words * 224 / ((end - start) / PS_PER_US) / 1000.0,
                            (end - start) / PS_PER_US)
    return by_link


def check_idle_cycles(packets, events, results, report):
    ready_low = []
    low_since = None
    for time, kind, args in events:
        if kind == "mac_ready":
            if args[0] == "0" and low_since is None:
                low_since = time
            elif args[0] == "1" and low_since is not None:
                ready_low.append((low_since, time))
                low_since = None
    if low_since is not None:
        ready_low.append((low_since, 1 << 62))

    ordered = sorted(packets, key=lambda p: p.start_cycle)
    gaps = []
    backlog_gaps = []
    for before, after in zip(ordered, ordered[1:]):
        gap = after.start_cycle - before.end_cycle - 1
        gaps.append(gap)
        ready = getattr(after, "full", False) and not after.aborted and not before.aborted and \
            after.last_sent + us(READY_MARGIN_US) < before.end
        stalled = any(a <= after.start and before.end <= b or before.end <= a <= after.start
                      for a, b in ready_low)
        if ready and not stalled:
            backlog_gaps.append(gap)
            results.check(gap <= 2, "{} idle cycles before the packet at {} ps with a packet "
                          "ready".format(gap, after.start))
    report["gaps"] = gaps
    report["backlog_gaps"] = backlog_gaps


def check_registers(events, packets, by_link, results, report):
    final_reads = {}
    end_time = None
    drained = None
    for time, kind, args in events:
        if kind == "drained":
            drained = time
        if kind == "spi_read" and drained is not None and args[2].lower() == "a5":
            final_reads[int(args[0], 16)] = int(args[1], 16)
        if kind == "end":
            end_time = time
        if kind == "check_failed":
            results.check(False, "testbench: " + " ".join(args))
        if kind == "timeout":
            results.check(False, "testbench time limit reached")
    results.check(end_time is not None, "events.log has no end line, the run did not finish")

    asserts = sorted(time for time, kind, args in events
                     if kind == "core_reset" and args == ["assert"])
    last_reset = asserts[-1] if asserts else -1
    peaks = {}
    for link in range(LINKS):
        address = LINK_BASE + 8 * link + LINK_PACKETS_OFFSET
        if address in final_reads:
            count = sum(1 for p in by_link.get(link, []) if p.start > last_reset)
            results.check(final_reads[address] == count, "LINK_PACKETS of link {} reads {}, "
                          "uplink.log has {}".format(link, final_reads[address], count))
        address = LINK_BASE + 8 * link + LINK_FIFO_PEAK_OFFSET
        if address in final_reads:
            peaks[link] = final_reads[address]
    report["fifo_peaks"] = peaks

    # Bridge checker, which sees every packet since power-on
    checker = {name: sum(final_reads.get(0x0110 + 8 * link + offset, 0) for link in range(LINKS))
               for name, offset in (("header", 1), ("checksum", 2), ("payload", 5), ("flag", 6))}
    if all(0x0110 + 8 * link + 1 in final_reads for link in range(LINKS)):
        results.check(checker["header"] == 0 and checker["checksum"] == 0,
                      "bridge checker counted {} header and {} checksum faults".format(
                          checker["header"], checker["checksum"]))
        flagged = sum(1 for p in packets if p.error and not p.aborted)
        results.check(checker["flag"] == flagged, "bridge checker counted {} packets with "
                      "mac_error, uplink.log has {}".format(checker["flag"], flagged))
        report["checker"] = checker
        report["checker_packets"] = final_reads.get(0x0101)


# Losses and read load per link

def beats(n):
    return -(-(42 + 28 * n) // 32)


def link_losses(frames, delivered):
    # From each link's first delivered frame on, so start-up is left out
    losses = {}
    for link in range(LINKS):
        items = frames.get(link, [])
        taken = delivered.get(link, {})
        if not taken:
            continue
        window = range(min(taken) + 1, len(items))
        lost = [k for k in window if items[k].data and k not in taken]
        rejected = [k for k in window if items[k].outcome == "rejected"]
        lost_rejected = sum(1 for k in lost if items[k].outcome == "rejected")
        losses[link] = (len(lost), lost_rejected, len(lost) - lost_rejected, len(rejected))
    return losses


def check_gap_accounting(events, frames, results, report):
    # Only links whose frames are dropped by a fixed pattern are accounted exactly
    if not any(kind == "gap_pattern" for _, kind, _ in events):
        return
    reads = final_register_reads(events)
    overloaded = overload_starts(events)
    losses = report["losses"]
    for link in range(LINKS):
        if not results.check(link in losses, "link {}: no frame delivered".format(link)):
            continue
        lost, lost_rejected, lost_other, rejected = losses[link]
        addresses = [link_register(link, offset) for offset in
                     (LINK_UNCORRECTABLE_OFFSET, LINK_OVERFLOWS_OFFSET)]
        if not results.check(all(address in reads for address in addresses),
                             "link {}: LINK_UNCORRECTABLE or LINK_OVERFLOWS not read at the "
                             "end".format(link)):
            continue
        uncorrectable, overflows = (reads[address] for address in addresses)
        results.check(uncorrectable == rejected, "link {}: LINK_UNCORRECTABLE {}, {} "
                      "uncorrectable frames sent in lock".format(link, uncorrectable, rejected))
        results.check(lost_other == overflows, "link {}: {} frames lost besides its "
                      "uncorrectable ones, LINK_OVERFLOWS {}".format(link, lost_other, overflows))
        if link not in overloaded:
            results.check(overflows == 0, "link {}: LINK_OVERFLOWS {} on a link the read side "
                          "must keep up with".format(link, overflows))


def read_port_summary(packets, events, frames, report):
    locks = [time for time, kind, args in events if kind == "locked"]
    quiet = [time for time, kind, args in events if kind == "quiet" and args == ["1"]]
    reads = final_register_reads(events)
    losses = report.get("losses", {})
    lines = []
    window = None
    if locks and quiet and quiet[0] > locks[0]:
        window = (locks[0], quiet[0])
        cycles = (quiet[0] - locks[0]) / CORE_CYCLE_PS
        inside = sorted((p for p in packets if not p.aborted and window[0] <= p.start < window[1]),
                        key=lambda p: p.start_cycle)
        idle = [after.start_cycle - before.end_cycle - 1 for before, after in zip(inside, inside[1:])]
        busy = sum(-(-len(p.data) // 32) for p in inside)
        if inside:
            lines.append("read port from lock to the quiet phase: {} packets, {:.1f}% of {:.0f} "
                         "cycles carry a beat, idle cycles per packet mean {:.2f}, max {}".format(
                             len(inside), 100.0 * busy / cycles, cycles,
                             sum(idle) / len(idle) if idle else 0.0, max(idle) if idle else 0))
        load = defaultdict(float)
        counts = defaultdict(list)
        for item in inside:
            if 0 <= item.link < LINKS:
                load[item.link] += (beats(item.n) + 2) / cycles
                counts[item.link].append(item.n)
        if load:
            lines.append("read load sum (B(n) + 2) per cycle: {:.3f} in all, ".format(
                sum(load.values())) + " ".join("{}:{:.3f}".format(link, load[link])
                                                for link in sorted(load)))
    lines.append("link  lost  uncorr  other  overflows  latency_us  fifo_peak  packets  mean_n")
    for link in range(LINKS):
        lost, lost_rejected, lost_other, _ = losses.get(link, (0, 0, 0, 0))
        latency = max(report.get("link_latency", {}).get(link, 0.0),
                      report.get("link_latency_exempt", {}).get(link, 0.0))
        exempt = report.get("link_latency_exempt", {}).get(link, 0.0) > \
            report.get("link_latency", {}).get(link, 0.0)
        sizes = counts.get(link, []) if window else []
        lines.append("{:>4}  {:>4}  {:>6}  {:>5}  {:>9}  {:>9.1f}{}  {:>9}  {:>7}  {:>6}".format(
            link, lost, lost_rejected, lost_other,
            reads.get(link_register(link, LINK_OVERFLOWS_OFFSET), "-"), latency,
            "*" if exempt else " ", reads.get(link_register(link, LINK_FIFO_PEAK_OFFSET), "-"),
            len(sizes), "{:.1f}".format(sum(sizes) / len(sizes)) if sizes else "-"))
    if any(report.get("link_latency_exempt", {}).values()):
        lines.append("* latency outside the bound's allowance (long stall or read-side overload)")
    report["links"] = lines


# Clock stops placed against a FIFO write of link 0

def check_stop_phases(events, frames, results, report):
    phases = [(time, args) for time, kind, args in events if kind == "stop_phase"]
    if not phases:
        return
    delivered = report.get("delivered", {})
    lines = []
    for time, args in phases:
        k = int(args[0])
        fields = dict(zip(args[1::2], args[2::2]))
        try:
            stop, restart = int(fields["stop_ps"]), int(fields["restart_ps"])
            counter = int(fields["last_written"], 16)
            first, last = (int(part) for part in fields["links"].split("-"))
        except (KeyError, ValueError):
            results.check(False, "stop_phase line unparsed: {}".format(" ".join(args)))
            continue
        items = frames.get(first, [])
        index = next((i for i, item in enumerate(items) if item.data and item.counter == counter),
                     None)
        packet = delivered.get(first, {}).get(index)
        if not results.check(packet is not None, "stop k={}: frame {:#x} of link {}, written "
                             "into its FIFO before the stop, was never sent".format(
                                 k, counter, first)):
            continue
        fates = []
        for link in range(first, last + 1):
            link_items = frames.get(link, [])
            before = [i for i in delivered.get(link, {}) if link_items[i].time < stop]
            if not before:
                fates.append("{}: none".format(link))
                continue
            chosen = index if link == first else max(before)
            item = delivered[link][chosen]
            fates.append("{}: {:#x} {} {:.1f} us".format(
                link, link_items[chosen].counter, "drained" if item.end < restart else "restart",
                (item.end - link_items[chosen].time) / PS_PER_US))
        lines.append("stop k={:>2}: {} rises after the write, {} rises and {} falls after the "
                     "emulator stopped; last row written and its fate, {}".format(
                         k, fields.get("rises_after_write"), fields.get("rises_after_stop"),
                         fields.get("falls_after_stop"), ", ".join(fates)))
    report["stop_phases"] = lines


# Forwarded frames against the uplink

def packet_link(item, registers):
    if item.link >= 0 or len(item.data) < 36:
        return item.link
    base = registers.settings(item.start).base_port
    return (int.from_bytes(item.data[34:36], "big") - base) & 0xFFFF


def check_forwarded(gigabit, packets, events, registers, results, report):
    ordered = sorted(packets, key=lambda p: p.start)
    by_data = defaultdict(list)
    for index, item in enumerate(ordered):
        if not item.aborted:
            by_data[item.data].append(index)
    resets = [time for time, kind, args in events if kind == "port_reset" and args == ["assert"]]
    changes = sorted(resets + [time for time, kind, args in events if kind == "spi_write"
                               and int(args[0], 16) in (FORWARD_SELECT, FORWARD_SAMPLE)])

    # Packets whose link passes the mask, counted at their start beats
    passing = []
    count = 0
    for item in ordered:
        select = registers.value(FORWARD_SELECT, item.start)
        link = packet_link(item, registers)
        if 0 <= link < LINKS and select >> link & 1:
            count += 1
        passing.append(count)

    previous = None
    forwards = [frame for frame in gigabit if frame.kind == "forward"]
    for frame in forwards:
        floor = previous if previous is not None else -1
        candidates = [index for index in by_data.get(frame.data, []) if index > floor]
        if not results.check(bool(candidates), "forwarded frame at {} ps ({} bytes) equals no "
                             "uplink packet after the one forwarded before it".format(
                                 frame.start, len(frame.data))):
            continue
        index = candidates[0]
        item = ordered[index]
        select = registers.value(FORWARD_SELECT, item.start)
        sample = registers.value(FORWARD_SAMPLE, item.start) & 0xFFFF or 1
        results.check(frame.start > item.end, "link {} seq {}: forwarded at {} ps, before its "
                      "end beat at {} ps".format(item.link, item.seq, frame.start, item.end))
        results.check(item.link >= 0 and select >> item.link & 1, "link {} seq {}: forwarded "
                      "with FORWARD_SELECT {:#x}".format(item.link, item.seq, select))
        # The result filter is applied when the checker's result comes, after the end beat
        result_filter = registers.value(FORWARD_SELECT, item.end) >> 8 & 3
        results.check(result_filter in (0, 1) and not (result_filter == 1 and item.error),
                      "link {} seq {}: forwarded through result filter {}".format(
                          item.link, item.seq, result_filter))
        if previous is not None:
            before = ordered[previous]
            steady = not any(before.start < time < item.start for time in changes)
            if steady:
                step = passing[index] - passing[previous]
                results.check(step % sample == 0, "link {} seq {}: {} passing packets since the "
                              "last forwarded one, M is {}".format(item.link, item.seq, step,
                                                                   sample))
        previous = index

    # Counters of the forward path after the last port reset
    final_reads = {}
    drained = None
    for time, kind, args in events:
        if kind == "drained":
            drained = time
        if kind == "spi_read" and drained is not None and args[2].lower() == "a5":
            final_reads[int(args[0], 16)] = int(args[1], 16)
    last_reset = max(resets) if resets else -1
    received = sum(1 for frame in forwards if frame.start > last_reset)
    filter_used = any(kind == "spi_write" and int(args[0], 16) == FORWARD_SELECT and
                      int(args[1], 16) >> 8 & 3 and time > last_reset
                      for time, kind, args in events)
    if results.check(FORWARD_PACKETS in final_reads and FORWARD_DROPS in final_reads and
                     FORWARD_FILTERED in final_reads, "forward path counters not read at the end"):
        results.check(final_reads[FORWARD_PACKETS] == received, "FORWARD_PACKETS reads {}, the host "
                      "received {} forwarded frames since the last port reset".format(
                          final_reads[FORWARD_PACKETS], received))
        results.check(final_reads[FORWARD_DROPS] == 0, "FORWARD_DROPS reads {} at settings the "
                      "line keeps up with".format(final_reads[FORWARD_DROPS]))
        if not filter_used:
            results.check(final_reads[FORWARD_FILTERED] == 0, "FORWARD_FILTERED reads {} with "
                          "no result filter set".format(final_reads[FORWARD_FILTERED]))
    report["forwarded"] = len(forwards)
    report["gigabit_frames"] = defaultdict(int)
    for frame in gigabit:
        report["gigabit_frames"][frame.kind] += 1


# Trace records read back

def grants_of_packet(n):
    return -(-7 * n // 8) + (1 if n % 8 == 0 else 0)


def check_trace(readbacks, packets, events, results, report):
    arms = [(time, args) for time, kind, args in events if kind == "trace_arm"]
    frozen = [(time, args) for time, kind, args in events if kind == "trace_frozen"]
    listed = [(time, args) for time, kind, args in events if kind == "trace_readback"]
    results.check(len(listed) == len(readbacks), "{} readbacks in events.log, {} in trace.log".format(
        len(listed), len(readbacks)))
    ordered = sorted(packets, key=lambda p: p.start)
    summaries = []

    for time, args in listed:
        number, first, count = int(args[0]), int(args[1]), int(args[2])
        records = readbacks.get(number, [])
        name = "readback {}".format(number)
        if not results.check(len(records) == count, "{}: {} records, {} asked for".format(
                name, len(records), count)):
            continue
        arm = [a for t, a in arms if t < time][-1]
        mask, trigger, post = int(arm[0], 16), int(arm[1], 16), int(arm[2])
        freeze = [a for t, a in frozen if t < time][-1]
        trigger_at = int(freeze[1])
        results.check([address for address, _ in records] == list(range(first, first + count)),
                      "{}: record addresses out of order".format(name))

        # Fields, and time rebuilt across the 20-bit stamp wraps
        kinds = defaultdict(int)
        unwrapped = []
        running = None
        for address, value in records:
            kind, stamp, body = value >> 60, value >> 40 & (PERIOD - 1), value & ((1 << 40) - 1)
            kinds[RECORD_TYPES.get(kind, "unknown")] += 1
            where = "{} record {} ({:016x})".format(name, address, value)
            results.check(kind in RECORD_TYPES, where + ": unknown type {}".format(kind))
            results.check(mask >> kind & 1, where + ": type {} not in TRACE_MASK {:#x}".format(
                kind, mask))
            unused = {1: body >> 32, 3: body >> 32 & 0x1F, 4: body >> 32 & 0x1F, 5: body >> 28,
                      15: body >> 16}.get(kind, 0)
            results.check(unused == 0, where + ": bits outside the fields set")
            if kind == 1:
                codes = [body >> 4 * k & 0xF for k in range(8)]
                results.check(stamp % 8 == 7 and all(c == 0 or c >= 8 for c in codes) and any(codes),
                              where + ": grant window or codes")
            elif kind == 2:
                results.check(stamp % 1024 == 0, where + ": FIFO levels not on a 1,024-cycle phase")
            elif kind == 5:
                results.check(stamp == 0, where + ": time record off the wrap")
            if running is None:
                full = stamp
            else:
                base = running - running % PERIOD
                full = min((base + stamp + shift for shift in (-PERIOD, 0, PERIOD)),
                           key=lambda candidate: abs(candidate - running))
            running = full if running is None else max(running, full)
            unwrapped.append((address, kind, full, body))

        # Order: never back by more than the mux can hold a record, and each source rising
        latest = defaultdict(lambda: -1)
        highest = -1
        for address, kind, full, body in unwrapped:
            source = (kind, body >> 37 & 7) if kind == 3 else kind
            results.check(full >= highest - RECORD_ORDER_SLACK, "{} record {}: stamp {} after {}".format(
                name, address, full, highest))
            results.check(full > latest[source], "{} record {}: type {} stamp {} not after {}".format(
                name, address, kind, full, latest[source]))
            latest[source] = full
            highest = max(highest, full)
        times = [(full, body) for _, kind, full, body in unwrapped if kind == 5]
        for (a, body_a), (b, body_b) in zip(times, times[1:]):
            results.check(b - a == PERIOD and body_b == body_a + 1, "{}: time records {} and {} "
                          "apart".format(name, a, b))
        levels = [full for _, kind, full, _ in unwrapped if kind == 2]
        for a, b in zip(levels, levels[1:]):
            results.check(b - a == 1024, "{}: FIFO level records {} cycles apart".format(name, b - a))
        results.check(kinds.get("lost", 0) == 0, "{}: {} lost records".format(name, kinds.get("lost")))

        # The trigger record
        if first <= trigger_at < first + count:
            _, kind, _, body = unwrapped[trigger_at - first]
            if trigger & 2 and not trigger & 1:
                results.check(kind == 3 and body & 0xFFFF > 0, "{}: trigger record at {} is type "
                              "{} body {:#x}, not a corrections record with an uncorrectable "
                              "frame".format(name, trigger_at, kind, body))

        # Headers against the uplink packets, in order and with one cycle offset
        headers = [(full, body >> 37 & 7, body >> 16 & 0xFFFF, body & 0xFFFF)
                   for _, kind, full, body in unwrapped if kind == 4]
        position = None
        offsets = set()
        matched = []
        for full, link, seq, length in headers:
            def fits(item):
                return packet_link_of(item) == link and item.seq_raw == seq and \
                    item.total_length == length
            if position is None:
                position = next((k for k, item in enumerate(ordered) if fits(item)), None)
                if not results.check(position is not None, "{}: header record link {} seq {} "
                                     "length {} matches no uplink packet".format(
                                         name, link, seq, length)):
                    break
            else:
                position += 1
                if not results.check(position < len(ordered) and fits(ordered[position]),
                                     "{}: header record link {} seq {} length {} is not the "
                                     "next uplink packet".format(name, link, seq, length)):
                    break
            item = ordered[position]
            offsets.add((item.start_cycle - full) % PERIOD)
            matched.append((full, item))
        if len(offsets) > 1:
            spread = sorted(offsets)
            results.check(spread[-1] - spread[0] <= 1, "{}: header stamps and start beats differ "
                          "by {} cycles".format(name, spread))

        # Grants of each link between the first and the last header, against the packets
        if len(matched) >= 2:
            low, high = matched[0][0], matched[-1][0]
            grants = defaultdict(int)
            for _, kind, full, body in unwrapped:
                if kind == 1 and low < full <= high:
                    for k in range(8):
                        code = body >> 4 * k & 0xF
                        if code >= 8:
                            grants[code - 8] += 1
            written = defaultdict(int)
            largest = 0
            for full, item in matched[1:]:
                written[item.link] += grants_of_packet(item.n)
                largest = max(largest, grants_of_packet(item.n))
            for link in range(LINKS):
                results.check(abs(grants[link] - written[link]) <= largest + 8,
                              "{}: link {} has {} grants between the headers, its packets "
                              "took {}".format(name, link, grants[link], written[link]))
        summaries.append("{}: {} records from {}, {} headers matched, types {}".format(
            name, count, first, len(matched), ", ".join(
                "{} {}".format(k, v) for k, v in sorted(kinds.items()))))
    report["trace"] = summaries


def packet_link_of(item):
    return item.link


def summary(report, packets, frames):
    lines = []
    sent_data = sum(1 for items in frames.values() for item in items if item.data)
    outcomes = defaultdict(int)
    for items in frames.values():
        for item in items:
            outcomes[item.outcome] += 1
    lines.append("frames sent {} (data {}), outcomes {}".format(
        sum(len(items) for items in frames.values()), sent_data,
        ", ".join("{} {}".format(k, v) for k, v in sorted(outcomes.items()))))
    good = [p for p in packets if not p.aborted]
    lines.append("packets {} ({} aborted), payload words {}".format(
        len(good), len(packets) - len(good), report.get("words", 0)))
    if report.get("steady"):
        lines.append("payload delivered {:.2f} Gb/s, frames sent in the {:.1f} us from lock "
                     "to the quiet phase".format(*report["steady"]))
    if report.get("latency_max") is not None:
        lines.append("largest word latency {:.1f} us (bound {:.0f} us)".format(
            report["latency_max"], LATENCY_BOUND_US))
    if report.get("latency_exempt_max") is not None:
        lines.append("largest latency across a stall outside the allowance {:.1f} us".format(
            report["latency_exempt_max"]))
    gaps = report.get("gaps", [])
    if gaps:
        backlog = report["backlog_gaps"]
        lines.append("idle cycles between packets: mean {:.2f}, max {}, with a packet ready "
                     "max {} over {} packets".format(sum(gaps) / len(gaps), max(gaps),
                                                     max(backlog) if backlog else "-",
                                                     len(backlog)))
    if report.get("fifo_peaks"):
        lines.append("LINK_FIFO_PEAK " + " ".join(
            "{}:{}".format(link, peak) for link, peak in sorted(report["fifo_peaks"].items())))
    if report.get("checker"):
        lines.append("bridge checker: {} packets, payload faults {}, mac_error {}".format(
            report["checker_packets"], report["checker"]["payload"], report["checker"]["flag"]))
    lines.append("ECC double-bit injections {}, packets with mac_error {}".format(
        report.get("injections", 0), report.get("error_packets", 0)))
    if report.get("gigabit_frames"):
        lines.append("gigabit frames: " + ", ".join(
            "{} {}".format(k, v) for k, v in sorted(report["gigabit_frames"].items())))
    lines.extend(report.get("trace", []))
    lines.extend(report.get("links", []))
    lines.extend(report.get("stop_phases", []))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", type=pathlib.Path)
    arguments = parser.parse_args()

    results = Results()
    report = {}
    try:
        frames = parse_sent(arguments.run_dir / "sent.log")
        packets = parse_uplink(arguments.run_dir / "uplink.log")
        events = parse_events(arguments.run_dir / "events.log")
        gigabit = parse_gigabit(arguments.run_dir / "gigabit.log")
        readbacks = parse_trace(arguments.run_dir / "trace.log")
    except LogError as error:
        results.check(False, str(error))
        print("{} passed, {} failed".format(results.passed, results.failed))
        return 1

    for items in frames.values():
        for item in items:
            decode_sent(item)
    registers = Registers(events)

    results.check(bool(packets), "uplink.log holds no packet")
    by_link = check_packets(packets, frames, events, registers, results, report)
    check_idle_cycles(packets, events, results, report)
    check_registers(events, packets, by_link, results, report)
    report["losses"] = link_losses(frames, report["delivered"])
    check_gap_accounting(events, frames, results, report)
    check_stop_phases(events, frames, results, report)
    for item in packets:
        item.link = packet_link(item, registers)
        item.seq_raw = int.from_bytes(item.data[18:20], "big") if len(item.data) >= 20 else -1
        item.total_length = int.from_bytes(item.data[16:18], "big") if len(item.data) >= 18 else -1
    check_forwarded(gigabit, packets, events, registers, results, report)
    check_trace(readbacks, packets, events, results, report)
    read_port_summary(packets, events, frames, report)

    for line in summary(report, packets, frames):
        print(line)
    print("{} passed, {} failed".format(results.passed, results.failed))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
