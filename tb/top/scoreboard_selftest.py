#!/usr/bin/env python3
"""Run the scoreboard on bad copies of a passing run folder; each copy must fail."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

SCOREBOARD = pathlib.Path(__file__).resolve().parents[1] / "scoreboard.py"


def packet_lines(folder):
    return (folder / "uplink.log").read_text().splitlines()


def change_packet(folder, change):
    """Apply change to the bytes of the first whole packet of at least two words."""
    lines = packet_lines(folder)
    for number, text in enumerate(lines):
        fields = text.split()
        data = bytearray.fromhex(fields[6])
        if fields[5] == "ok" and len(data) >= 54 + 56:
            change(data)
            fields[6] = data.hex()
            lines[number] = " ".join(fields)
            (folder / "uplink.log").write_text("\n".join(lines) + "\n")
            return
    raise SystemExit("selftest: no packet to change")


def crossing_plus_one(data):
    value = (int.from_bytes(data[42:46], "big") + 1) & 0xFFFFFFFF
    data[42:46] = value.to_bytes(4, "big")


def count_with_old_checksum(data):
    value = (int.from_bytes(data[48:50], "big") + 1) & 0xFFFF
    data[48:50] = value.to_bytes(2, "big")


def stamp_late(folder):
    path = folder / "crossing.log"
    lines = path.read_text().splitlines()
    for number, text in enumerate(lines):
        fields = text.split()
        if fields[0] == "R":
            fields[3] = str((int(fields[3]) - 2) % 8192)
            lines[number] = " ".join(fields)
            break
    path.write_text("\n".join(lines) + "\n")


def drop_lines(name, start):
    def change(folder):
        path = folder / name
        kept = [text for text in path.read_text().splitlines() if not text.split()[1:2] == [start]
                and not text.startswith(start)]
        path.write_text("\n".join(kept) + "\n")
    return change


def stale_read_wrong(folder):
    path = folder / "events.log"
    lines = path.read_text().splitlines()
    for number in range(len(lines) - 1, -1, -1):
        fields = lines[number].split()
        if fields[1] == "spi_read" and int(fields[2], 16) == 0x001B:
            fields[3] = "{:08x}".format(int(fields[3], 16) + 1)
            lines[number] = " ".join(fields)
            break
    path.write_text("\n".join(lines) + "\n")


CASES = {
    "first crossing one too high": lambda folder: change_packet(folder, crossing_plus_one),
    "symbols corrected one too high, old checksum":
        lambda folder: change_packet(folder, count_with_old_checksum),
    "row stamp two periods late": stamp_late,
    "no frame periods in crossing.log": drop_lines("crossing.log", "P"),
    "crossing.log missing": lambda folder: (folder / "crossing.log").unlink(),
    "events.log without the taps line": drop_lines("events.log", "crossing_taps"),
    "STALE_ROWS read one too high": stale_read_wrong,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", type=pathlib.Path)
    arguments = parser.parse_args()

    good = subprocess.run([sys.executable, str(SCOREBOARD), str(arguments.run_dir)],
                          capture_output=True, text=True)
    print("as run: {}".format(good.stdout.strip().splitlines()[-1]))
    failures = 0 if good.returncode == 0 else 1
    for name, change in CASES.items():
        with tempfile.TemporaryDirectory() as folder:
            copy = pathlib.Path(folder) / "run"
            shutil.copytree(arguments.run_dir, copy)
            change(copy)
            result = subprocess.run([sys.executable, str(SCOREBOARD), str(copy)],
                                    capture_output=True, text=True)
            first = next((line for line in result.stdout.splitlines()
                          if line.startswith("FAIL")), "no failure")
            print("{}: exit {}, {}".format(name, result.returncode, first[:150]))
            failures += result.returncode == 0
    print("selftest {}".format("passed" if failures == 0 else "FAILED"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
