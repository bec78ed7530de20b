#!/usr/bin/env python3
"""Planted-bug runs: draw faults into tests/mutants.tsv, then check that CI catches each.

Each row of the table names a file, the text of the line the fault sits on
(its anchor), an operator from the fixed list below, and the check that must
fail once the fault is applied. A row follows its line by the anchor text, so
the line may move. If the anchor is no longer found the run fails, and the
row must be edited by hand to follow the rewritten line.
"""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
COLUMNS = ["id", "file", "anchor", "operator", "check", "status", "note"]


# Fixed operator list
# Each operator maps a line to its faulty version, or None where it does not apply.

def _sub_once(pattern, replacement):
    def apply(line):
        new, count = re.subn(pattern, replacement, line, count=1)
        return new if count else None
    return apply


def _verilog_condition(line):
    return re.search(r"\bif\s*\(|\?|\bassign\b|\bwhile\b", line) is not None


def _guarded(pattern, replacement):
    inner = _sub_once(pattern, replacement)

    def apply(line):
        if not _verilog_condition(line):
            return None
        return inner(line)
    return apply


def _invert_if(line):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*(//.*)?$", line)
    if not match:
        return None
    start, end = match.span(1)
    return line[:start] + "!(" + line[start:end] + ")" + line[end:]


def _constant_plus_one(line):
    if not _verilog_condition(line):
        return None
    match = re.search(r"(\d+)'d(\d+)", line)
    if match:
        width, value = match.group(1), int(match.group(2))
        return line[:match.start()] + f"{width}'d{value + 1}" + line[match.end():]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if match:
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def _drop_line(line):
    stripped = line.strip()
    if not stripped or stripped.startswith("#"):
        return None
    return ""


def _lpf_io_type(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
                     ("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def _lpf_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]]+\"?\s+)([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def _lpf_site(line):
    match = re.search(r"(LOCATE\s+COMP\s+\"?[\w\[\]]+\"?\s+SITE\s+\")([A-Z]+)(\d+)(\")", line)
    if not match:
        return None
    number = int(match.group(3))
    other = number + 1 if number < 30 else number - 1
    return line[:match.start(2)] + match.group(2) + str(other) + line[match.end(3):]


OPERATORS = {
    "eq_to_ne": (_guarded(r"==", "!="), "verilog"),
    "ne_to_eq": (_guarded(r"!=", "=="), "verilog"),
    "and_to_or": (_sub_once(r"&&", "||"), "verilog"),
    "or_to_and": (_sub_once(r"\|\|", "&&"), "verilog"),
    "bitand_to_or": (_guarded(r"(?<=\s)&(?=\s)", "|"), "verilog"),
    "lt_to_le": (_guarded(r"(?<![<=!>])<(?![<=])", "<="), "verilog"),
    "ge_to_gt": (_guarded(r">=", ">"), "verilog"),
    "plus_to_minus": (_sub_once(r"\+\s*1'b1|\+\s*1(?![\d'])", "- 1"), "verilog"),
    "one_to_zero": (_sub_once(r"1'b1", "1'b0"), "verilog"),
    "zero_to_one": (_sub_once(r"1'b0", "1'b1"), "verilog"),
    "drop_not": (_sub_once(r"(?<![!=])[!~](?!=)", ""), "verilog"),
    "invert_if": (_invert_if, "verilog"),
    "constant_plus_one": (_constant_plus_one, "verilog"),
    "lpf_io_type": (_lpf_io_type, "lpf"),
    "lpf_frequency": (_lpf_frequency, "lpf"),
    "lpf_site": (_lpf_site, "lpf"),
    "lpf_drop_line": (_drop_line, "lpf"),
}


def kind_of(path):
    return "lpf" if path.endswith(".lpf") else "verilog"


def read_table():
    rows = []
    if not os.path.exists(TABLE):
        return rows
    with open(TABLE) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            fields += [""] * (len(COLUMNS) - len(fields))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    with open(TABLE, "w") as handle:
        handle.write("# Planted faults, drawn by scripts/mutants.py draw; rows are only added.\n")
        handle.write("# " + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def is_code_line(text, kind):
    stripped = text.strip()
    if not stripped:
        return False
    if kind == "lpf":
        return not stripped.startswith("#")
    return not stripped.startswith("//") and not stripped.startswith("`")


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["anchor"], row["operator"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = 0
    attempts = 0
    while added < args.count and attempts < 10000:
        attempts += 1
        path = rng.choice(args.files)
        kind = kind_of(path)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        candidates = [index for index, text in enumerate(lines) if is_code_line(text, kind)]
        if not candidates:
            continue
        index = rng.choice(candidates)
        anchor = lines[index].strip()
        if [line.strip() for line in lines].count(anchor) != 1:
            continue
        names = sorted(name for name, (_, op_kind) in OPERATORS.items() if op_kind == kind)
        rng.shuffle(names)
        for name in names:
            if OPERATORS[name][0](lines[index]) is None:
                continue
            if (path, anchor, name) in taken:
                continue
            rows.append({"id": f"F{next_id}", "file": path, "anchor": anchor,
                         "operator": name, "check": args.check, "status": "drawn",
                         "note": f"drawn with seed {args.seed}"})
            taken.add((path, anchor, name))
            print(f"F{next_id}\t{path}\t{name}\t{anchor}")
            next_id += 1
            added += 1
            break
    if added < args.count:
        print(f"only {added} of {args.count} faults could be drawn", file=sys.stderr)
        return 1
    write_table(rows)
    return 0


def apply_fault(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, text in enumerate(lines) if text.strip() == row["anchor"]]
    if len(matches) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(matches)} times in {row['file']}")
    index = matches[0]
    faulty = OPERATORS[row["operator"]][0](lines[index])
    if faulty is None or faulty == lines[index]:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} no longer applies")
    lines[index] = faulty
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return lines[index]


def copy_tree(tree):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache")
    shutil.copytree(ROOT, tree, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(tree, "build"))


def run(args):
    rows = read_table()
    if len(rows) < 3:
        print(f"planted-fault table holds {len(rows)} rows, at least 3 are needed")
        print(f"0 passed, 1 failed")
        return 1
    if not any(kind_of(row["file"]) == "lpf" or row["file"].startswith("flow/") for row in rows):
        print("no planted fault in constraints or flow settings")
        print("0 passed, 1 failed")
        return 1
    work = os.path.join(ROOT, "build", "mutants")
    os.makedirs(work, exist_ok=True)
    chosen = []
    for row in rows:
        if args.only and row["id"] not in args.only:
            continue
        if row["status"] == "equivalent":
            print(f"{row['id']}: listed as equivalent ({row['note']}), not run")
            continue
        chosen.append(row)

    # Each fault runs in a copy of its own, so several can run at once
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_fault(row, work, args.timeout), chosen))
    caught = sum(1 for ok, _ in results if ok)
    escaped = len(results) - caught
    for _, message in results:
        print(message)
    print(f"{caught} passed, {escaped} failed")
    return 1 if escaped else 0


def run_fault(row, work, timeout):
    tree = os.path.join(work, row["id"])
    copy_tree(tree)
    try:
        faulty = apply_fault(row, tree)
    except RuntimeError as error:
        return False, f"{row['id']}: FAIL, {error}"
    started = time.time()
    log = os.path.join(work, row["id"] + ".log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"{row['id']}: FAIL, '{row['check']}' timed out after {timeout} s, log {log}"
    seconds = time.time() - started
    if result.returncode == 0:
        return False, (f"{row['id']}: ESCAPED '{row['check']}' ({row['operator']} in "
                       f"{row['file']}: {faulty.strip()}), log {log}")
    shutil.rmtree(tree)
    return True, (f"{row['id']}: caught by '{row['check']}' in {seconds:.0f} s "
                  f"({row['operator']} in {row['file']}: {faulty.strip()})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="add rows to the table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--check", required=True, help="command that must fail")
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run", help="apply each fault to a copy and run its check")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=1, help="faults run at once")
    run_parser.add_argument("only", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
