#!/usr/bin/env python3
"""Write release-2 reference packets from the Python model for the speed bridge testbench."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from kamancheh import packet, pattern  # noqa: E402

# Must match the settings driven by tb_speed_bridge.sv
SETTINGS = packet.Settings(mac_dst=0x000200000001, mac_src=0x000200000002,
                           ip_src=0xC0A80A02, ip_dst=0xC0A80A01,
                           base_port=0xC000, dst_port=0x0FA0, ttl=0x40, dscp=0x2E)

# link, sequence number, first slot count, words, idle slots after every
# data frame of a group, group size, crossing of slot 0, dropped before
CASES = [
    (0, 0, 0, 1, 0, 1, 0, 0),
    (1, 7, 100, 2, 0, 1, 5, 3),
    (2, 65535, 0xFFFFFFFE, 3, 0, 1, 0xFFFFFFFD, 0),
    (3, 1234, 0x12345678, 8, 1, 1, 0x00010000, 511),
    (4, 40000, 999, 147, 0, 1, 0x80000000, 0),
    (5, 2, 0x7FFFFFF0, 320, 0, 1, 17, 1),
    (6, 300, 0xDEADBEEF, 17, 3, 4, 0xFFFFFF00, 0),
    (7, 65000, 5, 9, 7000, 1, 0x01234567, 0),
    (2, 12, 50, 50, 0, 1, 1_000_000, 0),
    (2, 13, 1100, 20, 1000, 10, 1_000_000, 2),
]


def slots(first, words, idle, group):
    """Slot counts of the data frames: idle slots after every group of frames."""
    counts = []
    count = first
    for index in range(words):
        counts.append(count & 0xFFFFFFFF)
        count += 1
        if (index + 1) % group == 0:
            count += idle
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    generator = random.Random(2)
    lines = []
    for link, seq, first, words, idle, group, crossing_zero, dropped in CASES:
        emulator = pattern.Emulator(link, count_idle=True)
        emulator.counter = first
        wanted = slots(first, words, idle, group)
        rows = []
        while len(rows) < words:
            slot = emulator.counter
            data = slot == wanted[len(rows)]
            word, _ = emulator.next_frame(data)
            if data:
                corrected = generator.choice((0, 0, 1, 2))
                rows.append(packet.Row(payload=word, tag=corrected << 4,
                                       crossing=(crossing_zero + slot) & 0xFFFFFFFF))
        rows[0].dropped = dropped
        fields = packet.packet_slice_header(rows)
        data = packet.packet_bytes(link, seq, [row.payload for row in rows], SETTINGS,
                                   packet.RELEASE_2, fields)
        counts = "".join(f"{pattern.check(link, row.payload):08x}" for row in rows)
        lines.append(f"{link} {seq} {words} {fields.first_crossing:08x} {fields.span} "
                     f"{fields.symbols_corrected} {fields.frames_corrected} "
                     f"{fields.dropped_before} {counts} {data.hex()}")

    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
