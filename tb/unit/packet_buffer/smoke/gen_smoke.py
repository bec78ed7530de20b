#!/usr/bin/env python3
"""Rows and expected packets of the packet buffer smoke test, from the kamancheh model."""

import argparse
import pathlib
import random
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[4]
sys.path.insert(0, str(REPOSITORY / "model"))

from kamancheh import packet  # noqa: E402

PACKET_FRAMES = 5
FLUSH_TIME = 8
SETTINGS = packet.Settings(mac_dst=0x02AABBCCDD01, mac_src=0x02AABBCCDD00,
                           ip_src=0xC0A80A0A, ip_dst=0xC0A80A01, base_port=0x7000,
                           dst_port=0x7100, ttl=64, dscp=10)


def link_rows(link, generator):
    """A burst present at start, then a few late rows that the flush timer cuts."""
    rows = []
    for index in range(11 + 3 * link):
        tag = 0
        if link == 3 and index == 0:
            tag = 0x1
        if link in (2, 5) and index == 7:
            tag = 0x2
        if link == 6 and index in (4, 5):
            tag = 0x8
        rows.append(packet.Row(generator.getrandbits(224), tag, 0, crossing=0))

    # The testbench's counter equals the frame period count, so a row's
    # crossing is its stamp
    for arrival in (400, 402, 440):
        rows.append(packet.Row(generator.getrandbits(224), 0, arrival + link,
                               crossing=2 * (arrival + link)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    generator = random.Random(147)
    rows = {link: link_rows(link, generator) for link in range(8)}
    expected = packet.reference_packets(rows, SETTINGS, PACKET_FRAMES, FLUSH_TIME,
                                        release=packet.RELEASE_2)

    with open(arguments.output / "settings.txt", "w") as settings:
        s = SETTINGS
        settings.write(f"{PACKET_FRAMES:x} {FLUSH_TIME:x} {s.mac_dst:012x} {s.mac_src:012x} "
                       f"{s.ip_src:08x} {s.ip_dst:08x} {s.base_port:04x} {s.dst_port:04x} "
                       f"{s.ttl:02x} {s.dscp:02x}\n")

    with open(arguments.output / "rows.txt", "w") as listing:
        for link, link_list in rows.items():
            for row in link_list:
                listing.write(f"{link} {row.visible:x} {row.tag_word_release2:07x} {row.payload:056x}\n")

    count = 0
    with open(arguments.output / "expected.txt", "w") as listing:
        for link, packets in expected.items():
            for item in packets:
                listing.write(f"{link} {item.seq:04x} {len(item.data):04x} {item.data.hex()}\n")
                count += 1
    print(f"{sum(len(r) for r in rows.values())} rows, {count} packets")


if __name__ == "__main__":
    main()
