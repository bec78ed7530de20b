#!/usr/bin/env python3
"""Write reference packets from the Python model for the speed bridge testbench."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from kamancheh import packet, pattern  # noqa: E402

# Must match the settings driven by tb_speed_bridge.sv
SETTINGS = packet.Settings(mac_dst=0x000200000001, mac_src=0x000200000002,
                           ip_src=0xC0A80A02, ip_dst=0xC0A80A01,
                           base_port=0xC000, dst_port=0x0FA0, ttl=0x40, dscp=0x2E)

CASES = [
    (0, 0, 0, 1),
    (1, 7, 100, 2),
    (2, 65535, 0xFFFFFFFE, 3),
    (3, 1234, 0x12345678, 8),
    (4, 40000, 999, 147),
    (5, 2, 0x7FFFFFF0, 320),
    (6, 300, 0xDEADBEEF, 17),
    (7, 65000, 5, 9),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    lines = []
    for link, seq, frame, words in CASES:
        payloads = [pattern.payload(link, frame + index) for index in range(words)]
        data = packet.packet_bytes(link, seq, payloads, SETTINGS)
        lines.append(f"{link} {seq} {frame:08x} {words} {data.hex()}")

    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
