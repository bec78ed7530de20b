#!/usr/bin/env python3
"""Line coverage of the RTL from Verilator coverage files."""

import argparse
import glob
import os
import re
import subprocess
import sys

RTL_PATTERNS = ["rtl/slice/*.v", "rtl/slice/*.vh", "fpga/shell/*.v", "fpga/fpga_top.v",
                "fpga/cells/*.v"]

DAT_HEADER = "# SystemC::Coverage-3"
DAT_POINT = re.compile(r"^C '[^']*' \d+$")
INFO_RECORD = re.compile(r"^(TN|SF|FN|FNDA|FNF|FNH|DA|BRDA|BRF|BRH|LF|LH):(.*)$")
SOURCE_LINE = re.compile(r'^S\s.*"([^"]+)"$')


class CoverageError(Exception):
    pass


def check_data_file(path):
    if not os.path.isfile(path):
        raise CoverageError(f"coverage file {path} is missing")
    points = 0
    with open(path, encoding="utf-8", errors="replace") as data:
        for number, line in enumerate(data, 1):
            line = line.rstrip("\n")
            if number == 1:
                if line != DAT_HEADER:
                    raise CoverageError(f"{path}:1: not a Verilator coverage file: {line[:60]!r}")
                continue
            if not DAT_POINT.match(line):
                raise CoverageError(f"{path}:{number}: cannot parse {line[:80]!r}")
            points += 1
    if points == 0:
        raise CoverageError(f"{path} holds no coverage point")
    return points


# Files a Verilator build read, from the __verFiles.dat it leaves in its object folder
def read_build_sources(paths, root):
    sources = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CoverageError(f"source list {path} is missing")
        with open(path, encoding="utf-8", errors="replace") as listing:
            for line in listing:
                match = SOURCE_LINE.match(line.rstrip("\n"))
                if match:
                    sources.add(os.path.relpath(os.path.realpath(match.group(1)), root))
    if not sources:
        raise CoverageError("no source file in " + ", ".join(paths))
    return sources


def merge(data_files, info_path):
    command = ["verilator_coverage", "--write-info", info_path] + data_files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError("verilator_coverage failed: " + (result.stderr or result.stdout).strip())


# Per file, the highest count of any coverage point that spans each line
def read_info(path, root):
    lines_by_file = {}
    current = None
    with open(path, encoding="utf-8") as info:
        for number, line in enumerate(info, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line == "end_of_record":
                current = None
                continue
            match = INFO_RECORD.match(line)
            if not match:
                raise CoverageError(f"{path}:{number}: cannot parse {line[:80]!r}")
            key, value = match.groups()
            if key == "SF":
                name = os.path.relpath(os.path.realpath(value), root)
                current = lines_by_file.setdefault(name, {})
            elif key == "DA":
                if current is None:
                    raise CoverageError(f"{path}:{number}: DA outside a file record")
                fields = value.split(",")
                if len(fields) not in (2, 3) or not fields[0].isdigit() or not fields[1].isdigit():
                    raise CoverageError(f"{path}:{number}: cannot parse {line[:80]!r}")
                line_number, count = int(fields[0]), int(fields[1])
                current[line_number] = max(count, current.get(line_number, 0))
    return lines_by_file


def strip_comments(text):
    # Comments become blanks of the same lines, so positions keep their line numbers
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)),
                  text, flags=re.S)


# Exclusion rule: a function whose every call in the RTL sits in a parameter or
# localparam declaration is evaluated at elaboration, so no simulation can reach
# its lines. Those lines are left out of the count and listed in the report.
STATEMENT_KEYWORD = re.compile(r"\b(localparam|parameter|assign|always\w*|initial|wire|reg|integer|"
                               r"input|output|begin|end\w*|if|else|case|for)\b")
FUNCTION = re.compile(r"\bfunction\b[^;]*?\b(\w+)\s*[;(].*?\bendfunction\b", re.S)


def elaboration_functions(root, sources):
    texts = {}
    for name in sources:
        with open(os.path.join(root, name), encoding="utf-8") as source:
            texts[name] = strip_comments(source.read())
    bodies = []
    for name, text in texts.items():
        for match in FUNCTION.finditer(text):
            first = text.count("\n", 0, match.start()) + 1
            last = text.count("\n", 0, match.end()) + 1
            bodies.append((match.group(1), name, first, last, match.span()))
    excluded = []
    for function, name, first, last, span in bodies:
        calls = 0
        in_parameters = True
        for other, text in texts.items():
            for call in re.finditer(r"\b" + function + r"\s*\(", text):
                if other == name and span[0] <= call.start() < span[1]:
                    continue
                calls += 1
                statement = text[text.rfind(";", 0, call.start()) + 1:call.start()]
                keywords = STATEMENT_KEYWORD.findall(statement)
                if not keywords or keywords[-1] not in ("localparam", "parameter"):
                    in_parameters = False
        if calls and in_parameters:
            excluded.append((name, function, first, last))
    return excluded


def has_procedural_code(path):
    with open(path, encoding="utf-8") as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    return re.search(r"\b(always\w*|initial)\b", text) is not None


def uncovered_regions(lines):
    regions = []
    start = previous = None
    for line_number in sorted(lines):
        if lines[line_number] == 0:
            if start is None:
                start = line_number
            previous = line_number
        elif start is not None:
            regions.append((start, previous))
            start = None
    if start is not None:
        regions.append((start, previous))
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="+", help="coverage.dat files to merge")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("--sources", nargs="+", required=True,
                        help="__verFiles.dat of every build whose data is merged")
    parser.add_argument("--info", required=True, help="merged lcov file to write")
    parser.add_argument("--title", default="Line coverage")
    parser.add_argument("--minimum", type=float, default=90.0, help="required total, percent")
    parser.add_argument("--regions", type=int, default=0, help="list this many uncovered regions")
    parser.add_argument("--output", help="also write the report here")
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    sources = sorted({os.path.relpath(os.path.realpath(path), root)
                      for pattern in RTL_PATTERNS
                      for path in glob.glob(os.path.join(root, pattern))})
    report = []
    try:
        if not sources:
            raise CoverageError(f"no RTL source under {root}")
        points = sum(check_data_file(path) for path in args.data)
        built = read_build_sources(args.sources, root)
        unread = [name for name in sources if name not in built]
        if unread:
            raise CoverageError("not read by the build: " + ", ".join(unread))
        merge(args.data, args.info)
        lines_by_file = read_info(args.info, root)
        # Verilator puts no line point on a continuous assignment or a function
        # evaluated at elaboration, so a file without data is accepted only when
        # the build read it and it has no procedural block.
        missing = [name for name in sources if not lines_by_file.get(name)]
        procedural = [name for name in missing if has_procedural_code(os.path.join(root, name))]
        if procedural:
            raise CoverageError("no coverage data for " + ", ".join(procedural))
        excluded = elaboration_functions(root, sources)
        excluded_lines = 0
        for name, function, first, last in excluded:
            lines = lines_by_file.get(name, {})
            for line_number in [n for n in lines if first <= n <= last]:
                if lines[line_number] > 0:
                    raise CoverageError(f"{name}:{line_number} of {function}, taken as evaluated "
                                        "at elaboration, was reached in simulation")
                del lines[line_number]
                excluded_lines += 1
    except (CoverageError, OSError) as error:
        print(f"coverage_report: {error}", file=sys.stderr)
        return 2

    report.append(f"{args.title}: {len(args.data)} coverage files, {points} points, "
                  f"{len(sources)} RTL files")
    report.append("")
    report.append(f"{'File':<34} {'Lines':>6} {'Covered':>8} {'Percent':>8}")
    total_lines = total_covered = 0
    for name in sources:
        lines = lines_by_file.get(name, {})
        if not lines:
            reason = "excluded" if any(file == name for file, *_ in excluded) else "none"
            report.append(f"{name:<34} {0:>6} {0:>8} {reason:>8}")
            continue
        covered = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_covered += covered
        report.append(f"{name:<34} {len(lines):>6} {covered:>8} {100.0 * covered / len(lines):>7.1f}%")
    total = 100.0 * total_covered / total_lines
    report.append(f"{'Total':<34} {total_lines:>6} {total_covered:>8} {total:>7.1f}%")

    report.append("")
    report.append(f"Excluded, {excluded_lines} lines of functions called only in parameter "
                  "declarations (evaluated at elaboration)")
    for name, function, first, last in excluded:
        report.append(f"  {name}:{first}-{last} {function}")

    if args.regions:
        regions = []
        for name in sources:
            lines = lines_by_file.get(name, {})
            for first, last in uncovered_regions(lines):
                count = sum(1 for n, hits in lines.items() if first <= n <= last and hits == 0)
                regions.append((count, name, first, last))
        regions.sort(key=lambda region: (-region[0], region[1], region[2]))
        report.append("")
        report.append("Largest uncovered regions (coverable lines, file, line range)")
        for count, name, first, last in regions[:args.regions]:
            report.append(f"  {count:>4}  {name}:{first}-{last}")

    passed = total >= args.minimum
    report.append("")
    report.append(f"total {total:.2f}% of {total_lines} lines, minimum {args.minimum:.0f}%: "
                  + ("pass" if passed else "FAIL"))
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w", encoding="utf-8") as output:
            output.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
