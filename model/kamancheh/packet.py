"""Packet stream reference: headers, checksums, sequence numbers and the framer.

Timing in the framer uses two units. Arrival times are core time count
units (16 core cycles, 0.32 us), as stored in tag bits 27:16. Visibility and
slot times are core cycles counted from core reset, and the core time count
at cycle t is (t // 16) mod 4096.

The framer does not know the read-side timing of the RTL, so it takes it as
input:

* Row.visible is the first core cycle at which the row is waiting at the
  FIFO output (after the pointer crossing). It defaults to 16 x arrival.
* slot_ready(i) gives the first core cycle at which packet i of the link
  can get a FREE slot. By default a slot is always free.
* drains lists the core cycles at which the core drains the link's group.

A packet opens at max(visible of its first row, slot_ready). Rows already
waiting then join at once. Every later row joins unless one of these holds
first: the packet has N rows (or the slot limit of 329 rows), the row
carries a gap tag (tag bits 3:0), or there is a core cycle t from the
moment the previous row joined up to but not including the row's visible
cycle at which the age (core time count at t minus the first row's arrival,
modulo 4,096) is at least FLUSH_TIME, or a drain happens in that interval.
A row that becomes visible in the same cycle as the flush condition still
joins. The age wraps after 4,096 units exactly as in the hardware, so a
first row older than that can look young again.

Decisions where the specification leaves a gap:

* The flush time has passed when the age is greater than or equal to
  FLUSH_TIME.
* The source port is (base port + link number) modulo 2^16.
* A slot holds at most 329 frames (ceil(28 x 329 / 32) = 288 words), which
  only matters for N above 320.

The RTL builds release 2. Release 1 stays the default here, because the
header vectors of tests/cases were written in it. Release 2
adds the 12-byte slice header and needs each row's crossing and its count of
uncorrectable frames dropped before it. Its framer also closes a packet
before a row of another crossing numbering (epoch, one per BX_CONTROL clear)
and discards a head row whose age reaches STALE_AGE frame periods. The next
row kept then opens a packet as after a gap.
"""

from dataclasses import dataclass, field

RELEASE_1 = 1
RELEASE_2 = 2
HEADER_BYTES = 42
FORMAT_HEADER_BYTES = {RELEASE_1: 42, RELEASE_2: 54}
SLICE_HEADER_BYTES = 12
WORD_BYTES = 28
STORED_WORD_BYTES = 32
SLOT_WORDS = 288
SLOT_FRAMES = SLOT_WORDS * STORED_WORD_BYTES // WORD_BYTES
TIME_MODULUS = 4096
CYCLES_PER_TICK = 16
GAP_BITS = 0xF
PROTOCOL_UDP_LITE = 136

# Release 2 tag: arrival in bits 27:15 at one frame period (8 core cycles),
# uncorrectable count in bits 14:6
STAMP_MODULUS = 8192
CYCLES_PER_STAMP = 8
DROPPED_LIMIT = 511
STALE_AGE = 3072


@dataclass(frozen=True)
class Settings:
    """Header registers; the defaults are example values only."""
    mac_dst: int = 0x02AABBCCDD01
    mac_src: int = 0x02AABBCCDD00
    ip_src: int = 0xC0A80A0A
    ip_dst: int = 0xC0A80A01
    base_port: int = 0x7000
    dst_port: int = 0x7100
    ttl: int = 64
    dscp: int = 0


def ones_complement_sum(words):
    total = 0
    for word in words:
        total += word
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def words16(data):
    return [(data[index] << 8) | data[index + 1] for index in range(0, len(data), 2)]


def ipv4_checksum(ip_header):
    """Checksum of a 20-byte IPv4 header whose checksum field is zero."""
    return ~ones_complement_sum(words16(ip_header)) & 0xFFFF


def udplite_checksum(ip_src, ip_dst, covered, udplite_length):
    """Checksum over the pseudo-header and the covered bytes (8 or 20)."""
    words = [ip_src >> 16, ip_src & 0xFFFF, ip_dst >> 16, ip_dst & 0xFFFF,
             PROTOCOL_UDP_LITE, udplite_length] + words16(covered)
    checksum = ~ones_complement_sum(words) & 0xFFFF
    return checksum or 0xFFFF


@dataclass(frozen=True)
class SliceHeader:
    """Bytes 42 to 53 of a release-2 packet."""
    first_crossing: int = 0
    span: int = 0
    symbols_corrected: int = 0
    frames_corrected: int = 0
    dropped_before: int = 0

    def to_bytes(self):
        if not 0 <= self.first_crossing < 1 << 32:
            raise ValueError("first crossing out of range")
        fields = (self.span, self.symbols_corrected, self.frames_corrected,
                  self.dropped_before)
        if not all(0 <= value < 1 << 16 for value in fields):
            raise ValueError("slice header field out of range")
        return self.first_crossing.to_bytes(4, "big") + b"".join(
            value.to_bytes(2, "big") for value in fields)


def header(link, n, seq, settings, release=RELEASE_1, slice_header=None):
    """The header bytes of a packet of n payload words (42, or 54 in release 2)."""
    if release not in FORMAT_HEADER_BYTES:
        raise ValueError("unknown format release")
    extra = SLICE_HEADER_BYTES if release == RELEASE_2 else 0
    total_length = 28 + extra + WORD_BYTES * n
    if not 0 <= link <= 7 or n < 1 or total_length > 0xFFFF:
        raise ValueError("link or word count out of range")
    if not 0 <= settings.dscp < 64 or not 0 <= settings.ttl < 256:
        raise ValueError("DSCP or TTL out of range")

    ethernet = settings.mac_dst.to_bytes(6, "big") + settings.mac_src.to_bytes(6, "big")
    ethernet += bytes([0x08, 0x00])

    ip = bytearray([0x45, settings.dscp << 2])
    ip += total_length.to_bytes(2, "big")
    ip += (seq & 0xFFFF).to_bytes(2, "big")
    ip += bytes([0x40, 0x00, settings.ttl, PROTOCOL_UDP_LITE, 0, 0])
    ip += settings.ip_src.to_bytes(4, "big") + settings.ip_dst.to_bytes(4, "big")
    ip[10:12] = ipv4_checksum(ip).to_bytes(2, "big")

    source_port = (settings.base_port + link) & 0xFFFF
    udp = bytearray(source_port.to_bytes(2, "big") + settings.dst_port.to_bytes(2, "big"))
    udp += bytes([0, 8 + extra, 0, 0])
    if release == RELEASE_2:
        if slice_header is None:
            raise ValueError("release 2 needs a slice header")
        udp += slice_header.to_bytes()
    checksum = udplite_checksum(settings.ip_src, settings.ip_dst, udp,
                                total_length - 20)
    udp[6:8] = checksum.to_bytes(2, "big")

    return bytes(ethernet + ip + udp)


def packet_bytes(link, seq, payloads, settings, release=RELEASE_1, slice_header=None):
    """Ethernet frame without FCS: header and payload words P[223:0]."""
    body = b"".join(word.to_bytes(WORD_BYTES, "big") for word in payloads)
    return header(link, len(payloads), seq, settings, release, slice_header) + body


def stored_words(payloads):
    """Buffer words of a packet's payload, unused bytes of the last word zero."""
    stream = b"".join(word.to_bytes(WORD_BYTES, "big") for word in payloads)
    words = []
    for start in range(0, len(stream), STORED_WORD_BYTES):
        chunk = stream[start:start + STORED_WORD_BYTES].ljust(STORED_WORD_BYTES, b"\0")
        words.append(int.from_bytes(chunk, "big"))
    return words


def beats(frame):
    """32-byte MAC client beats of a frame, the last one possibly short."""
    return [frame[start:start + 32] for start in range(0, len(frame), 32)]


class SequenceCounter:
    """Per-link 16-bit sequence number."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.next = 0
        self.sent = False

    def take(self, gap):
        if gap and self.sent:
            self.next = (self.next + 1) & 0xFFFF
        number = self.next
        self.next = (number + 1) & 0xFFFF
        self.sent = True
        return number


@dataclass
class Row:
    payload: int
    tag: int = 0
    arrival: int = 0
    visible: int = None
    crossing: int = None
    dropped: int = 0
    stamp: int = None
    epoch: int = 0

    def __post_init__(self):
        if self.visible is None:
            self.visible = self.arrival * CYCLES_PER_TICK
        if self.stamp is None:
            self.stamp = 2 * self.arrival

    @property
    def tag_word(self):
        """The 28-bit FIFO tag with the wrapped arrival time."""
        return ((self.arrival % TIME_MODULUS) << 16) | (self.tag & 0xFFFF)

    @property
    def tag_word_release2(self):
        """The release-2 tag: stamp, saturated uncorrectable count, flags."""
        return ((self.stamp % STAMP_MODULUS) << 15
                | min(self.dropped, DROPPED_LIMIT) << 6 | (self.tag & 0x3F))


def packet_slice_header(rows):
    """Slice header of a packet made of the given rows."""
    if any(row.crossing is None for row in rows):
        raise ValueError("release 2 needs the crossing of every row")
    if any(row.dropped for row in rows[1:]):
        raise ValueError("only a packet's first row can follow dropped frames")
    corrected = [(row.tag >> 4) & 3 for row in rows]
    span = (rows[-1].crossing - rows[0].crossing) & 0xFFFFFFFF
    if span >= 1 << 16:
        raise ValueError("crossing span does not fit 16 bits")
    return SliceHeader(first_crossing=rows[0].crossing & 0xFFFFFFFF, span=span,
                       symbols_corrected=sum(corrected),
                       frames_corrected=sum(1 for count in corrected if count),
                       dropped_before=min(rows[0].dropped, DROPPED_LIMIT))


@dataclass
class Packet:
    link: int
    seq: int
    rows: list = field(default_factory=list)
    data: bytes = b""

    @property
    def n(self):
        return len(self.rows)


def _flush_fires(arrival, start, end, flush_time):
    """Whether the age reaches flush_time in some cycle of [start, end)."""
    if end <= start:
        return False
    first_tick = start // CYCLES_PER_TICK
    last_tick = (end - 1) // CYCLES_PER_TICK
    if last_tick - first_tick + 1 >= TIME_MODULUS:
        return flush_time < TIME_MODULUS
    return any((tick - arrival) % TIME_MODULUS >= flush_time
               for tick in range(first_tick, last_tick + 1))


def _frame(rows, packet_length, flush_time, slot_ready, drains, stale_age):
    """(packets as lists of row indices, indices of rows discarded as stale)."""
    if packet_length < 1:
        raise ValueError("packet length must be at least 1")
    for before, after in zip(rows, rows[1:]):
        if after.visible < before.visible:
            raise ValueError("rows must become visible in order")
    limit = min(packet_length, SLOT_FRAMES)
    drains = sorted(drains)

    packets = []
    stale = set()
    index = 0
    while index < len(rows):
        first = rows[index]
        opened = first.visible
        if slot_ready is not None:
            opened = max(opened, slot_ready(len(packets)))
        if stale_age is not None and (first.stamp + stale_age) * CYCLES_PER_STAMP < opened:
            stale.add(index)
            index += 1
            continue
        members = [index]
        joined = opened
        index += 1

        while index < len(rows) and len(members) < limit:
            row = rows[index]
            if row.tag & GAP_BITS or row.epoch != first.epoch:
                break
            if _flush_fires(first.arrival % TIME_MODULUS, joined, row.visible, flush_time):
                break
            if any(joined <= drain < row.visible for drain in drains):
                break
            members.append(index)
            joined = max(joined, row.visible)
            index += 1

        packets.append(members)
    return packets, stale


def frame_link(rows, packet_length, flush_time, slot_ready=None, drains=(), stale_age=None):
    """Cut one link's rows into packets; returns lists of row indices."""
    return _frame(rows, packet_length, flush_time, slot_ready, drains, stale_age)[0]


def link_packets(link, rows, settings, packet_length, flush_time, slot_ready=None,
                 drains=(), sequence=None, release=RELEASE_1):
    """Expected packets of one link since core reset."""
    sequence = sequence or SequenceCounter()
    stale_age = STALE_AGE if release == RELEASE_2 else None
    cut, stale = _frame(rows, packet_length, flush_time, slot_ready, drains, stale_age)
    packets = []
    for members in cut:
        member_rows = [rows[index] for index in members]
        after_stale = members[0] - 1 in stale
        seq = sequence.take(bool(member_rows[0].tag & GAP_BITS) or after_stale)
        payloads = [row.payload for row in member_rows]
        fields = packet_slice_header(member_rows) if release == RELEASE_2 else None
        packets.append(Packet(link, seq, member_rows,
                              packet_bytes(link, seq, payloads, settings, release, fields)))
    return packets


def reference_packets(rows_by_link, settings, packet_length, flush_time,
                      slot_ready=None, drains=None, release=RELEASE_1):
    """Expected packets per link; slot_ready and drains are keyed by link."""
    slot_ready = slot_ready or {}
    drains = drains or {}
    return {link: link_packets(link, rows, settings, packet_length, flush_time,
                               slot_ready.get(link), drains.get(link, ()),
                               release=release)
            for link, rows in rows_by_link.items()}
