#!/usr/bin/env python3
"""LUTs, LUT RAM, flip-flops and block RAMs of each unit from the unflattened netlist."""

import argparse
import collections
import json
import re
import sys

TOP = "fpga_top"
LUT_TYPES = ("LUT4", "CCU2C")
LUT_RAM_TYPES = ("TRELLIS_DPR16X4",)
FF_TYPES = ("TRELLIS_FF",)
BLOCK_RAM_TYPES = ("DP16KD",)
IGNORED_TYPES = ("$scopeinfo",)

CAPTURE = "LVDS capture, alignment and deskew"
DECODER = "Frame decoder and Reed-Solomon correction"
FIFO = "Mixed-width clock-crossing FIFO"
PACKET = "Packet assembly and ECC buffer manager"
HEADER = "Header builder"
READ_SIDE = "Read pipeline, MAC port and speed bridge checker"
GIGABIT = "Gigabit MAC with register and readback protocol"
TRACE = "Trace trigger, filters and SDRAM controller"
CONTROL = "SPI port, registers, clock and reset wrappers"

# Name, count, LUTs and block RAMs as in the unit table of the requirements
UNITS = [
    (CAPTURE, 8, 4800, 0),
    (DECODER, 8, 19200, 0),
    (FIFO, 8, 3200, 56),
    (PACKET, 1, 5000, 72),
    (HEADER, 1, 3000, 0),
    (READ_SIDE, 1, 4000, 10),
    (GIGABIT, 1, 3000, 4),
    (TRACE, 1, 2500, 8),
    (CONTROL, 1, 1500, 0),
]
NOT_BUILT = set()

# Whole instances by path below fpga_top. In a pattern, * stands for one
# generate index or name part and never crosses a dot.
SUBTREES = [
    ("clocks", CAPTURE),
    ("group_a", CAPTURE),
    ("group_b", CAPTURE),
    ("slice.lane[*].u_capture", CAPTURE),

    ("slice.lane[*].u_decoder", DECODER),

    ("slice.lane[*].u_fifo", FIFO),

    ("slice.u_packet_buffer.framers[*].u_framer", PACKET),
    ("slice.u_packet_buffer.u_packer", PACKET),
    ("slice.u_packet_buffer.u_arbiter", PACKET),
    ("slice.u_packet_buffer.u_encode", PACKET),
    ("slice.u_packet_buffer.u_ram", PACKET),
    ("slice.u_packet_buffer.u_slots", PACKET),
    ("slice.u_packet_buffer.u_queue", PACKET),

    ("slice.u_packet_buffer.u_header", HEADER),
    ("slice.u_bx_counter", HEADER),

    ("slice.u_packet_buffer.u_read", READ_SIDE),
    ("slice.u_packet_buffer.u_port", READ_SIDE),
    ("bridge", READ_SIDE),
    ("forward", READ_SIDE),

    ("port", GIGABIT),

    ("slice.u_trace_mux", TRACE),
    ("slice.u_trace_header", TRACE),
    ("store", TRACE),

    ("slice.u_spi_target", CONTROL),
    ("slice.u_register_bus", CONTROL),
    ("slice.u_reset_ctrl", CONTROL),
    ("slice.lane[*].u_counter_shadow", CONTROL),
    ("slice.lane[*].u_register_word", CONTROL),
    ("slice.lane[*].u_status_sync", CONTROL),
]

# Cells that sit directly in a module whose instances are split between units
GLUE = [
    ("", CONTROL),
    ("slice", CONTROL),
    ("slice.u_packet_buffer", PACKET),
]

# Paths named by the unit list itself, so the rest of CONTROL is reported
CONTROL_NAMED = ["slice.u_spi_target", "slice.u_register_bus", "slice.u_reset_ctrl",
                 "slice.lane[*].u_counter_shadow", "slice.lane[*].u_register_word",
                 "fpga_top/glue", "slice/glue"]


class UnitError(Exception):
    pass


def pattern(text):
    return re.compile(re.escape(text).replace(r"\*", r"[^.]*"))


def match(rules, path):
    hits = [unit for rule, unit in rules if rule.fullmatch(path)]
    if len(hits) > 1:
        raise UnitError(f"instance {path or TOP} matches {len(hits)} rules")
    return hits[0] if hits else None


def generic(path):
    return re.sub(r"\[\d+\]", "[*]", path)


class Netlist:
    def __init__(self, modules):
        self.modules = {name: body for name, body in modules.items()
                        if not body.get("attributes", {}).get("blackbox")}
        self.subtree_cache = {}

    def own_cells(self, module):
        counts = collections.Counter()
        for cell in self.modules[module]["cells"].values():
            if cell["type"] not in self.modules and cell["type"] not in IGNORED_TYPES:
                counts[cell["type"]] += 1
        return counts

    def children(self, module):
        return [(name, cell["type"]) for name, cell in self.modules[module]["cells"].items()
                if cell["type"] in self.modules]

    def subtree(self, module, stack=()):
        if module in stack:
            raise UnitError(f"module {module} instantiates itself")
        if module not in self.subtree_cache:
            counts = self.own_cells(module)
            for _, child in self.children(module):
                counts += self.subtree(child, stack + (module,))
            self.subtree_cache[module] = counts
        return self.subtree_cache[module]


def assign(netlist, subtrees, glue):
    """Instance roots of each unit as (unit, path, counts)."""
    roots = []
    errors = []

    def walk(path, module):
        unit = match(subtrees, path)
        if unit is not None:
            roots.append((unit, path, netlist.subtree(module)))
            return
        own = netlist.own_cells(module)
        if own:
            unit = match(glue, path)
            if unit is None:
                errors.append(f"unassigned cells in {path or TOP} ({module}): "
                              + ", ".join(f"{count} {kind}" for kind, count in sorted(own.items())))
            else:
                roots.append((unit, (path or TOP) + "/glue", own))
        children = netlist.children(module)
        if not own and not children:
            errors.append(f"unassigned empty instance {path} ({module})")
        for name, child in children:
            walk(f"{path}.{name}" if path else name, child)

    walk("", TOP)
    if errors:
        raise UnitError("\n".join(errors))
    return roots


def read_stat(path):
    """Cell counts of the whole design from the design hierarchy section of Yosys stat."""
    with open(path) as handle:
        text = handle.read()
    start = text.rfind("=== design hierarchy ===")
    if start < 0:
        raise UnitError(f"{path}: no design hierarchy section")
    total = re.search(r"^\s+(\d+) cells$", text[start:], re.MULTILINE)
    if total is None:
        raise UnitError(f"{path}: no cell total in the design hierarchy section")

    # One type a line below the total, indented further, up to the submodule count
    counts = collections.Counter()
    for line in text[start + total.end() + 1:].splitlines():
        found = re.fullmatch(r"\s+(\d+)\s{2,}(\S+)", line)
        if found is None:
            break
        counts[found.group(2)] += int(found.group(1))
    if sum(counts.values()) != int(total.group(1)):
        raise UnitError(f"{path}: cell types add up to {sum(counts.values())}, "
                        f"not to the {total.group(1)} cells stated")
    if not counts:
        raise UnitError(f"{path}: no cell counts in the design hierarchy section")
    return counts


def lut_count(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"]


def columns(counts):
    return (lut_count(counts), sum(counts[kind] for kind in LUT_RAM_TYPES),
            sum(counts[kind] for kind in FF_TYPES), sum(counts[kind] for kind in BLOCK_RAM_TYPES))


def number(value):
    return f"{value:,}"


def build_table(roots, total):
    per_unit = collections.defaultdict(collections.Counter)
    instances = collections.Counter()
    for unit, path, counts in roots:
        per_unit[unit] += counts
        if not path.endswith("/glue"):
            instances[unit] += 1

    header = ["Unit", "Count", "Instances", "LUTs", "Table", "LUT RAM", "FFs", "RAMs", "Table"]
    rows = []
    table_luts = table_rams = 0
    for unit, count, luts, rams in UNITS:
        table_luts += luts
        table_rams += rams
        if unit in NOT_BUILT:
            if instances[unit]:
                raise UnitError(f"{unit} is listed as not built but has instances")
            rows.append([unit, str(count), "not built", "not built", number(luts), "", "", "not built",
                         number(rams)])
            continue
        if not instances[unit]:
            raise UnitError(f"no instance assigned to {unit}")
        unit_luts, unit_lut_ram, unit_ffs, unit_rams = columns(per_unit[unit])
        rows.append([unit, str(count), str(instances[unit]), number(unit_luts), number(luts),
                     number(unit_lut_ram), number(unit_ffs), number(unit_rams), number(rams)])

    total_luts, total_lut_ram, total_ffs, total_rams = columns(total)
    rows.append(["Total", "", str(sum(instances.values())), number(total_luts), number(table_luts),
                 number(total_lut_ram), number(total_ffs), number(total_rams), number(table_rams)])
    return header, rows


def text_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in
                                               zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |",
             "|" + "|".join(["---"] + ["---:"] * (len(header) - 1)) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(row) + " |")
    return "\n".join(lines)


def root_summary(roots, unit):
    """Instance roots of one unit, generate indices folded, with their LUTs."""
    grouped = collections.OrderedDict()
    for root_unit, path, counts in roots:
        if root_unit != unit:
            continue
        key = generic(path)
        entry = grouped.setdefault(key, [0, collections.Counter()])
        entry[0] += 1
        entry[1] += counts
    return [(key, copies, lut_count(counts)) for key, (copies, counts) in grouped.items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="Yosys JSON netlist, not flattened")
    parser.add_argument("--stat", required=True, help="Yosys stat output of the same run")
    parser.add_argument("--markdown", help="write the table here as Markdown")
    arguments = parser.parse_args()

    try:
        with open(arguments.json) as handle:
            netlist = Netlist(json.load(handle)["modules"])
        if TOP not in netlist.modules:
            raise UnitError(f"{arguments.json}: no module {TOP}")

        subtrees = [(pattern(text), unit) for text, unit in SUBTREES]
        glue = [(pattern(text), unit) for text, unit in GLUE]
        roots = assign(netlist, subtrees, glue)

        # Every cell in exactly one unit, and the walk agrees with Yosys's own count
        total = netlist.subtree(TOP)
        assigned = collections.Counter()
        for _, _, counts in roots:
            assigned += counts
        if assigned != total:
            raise UnitError(f"units hold {dict(assigned)}, the design {dict(total)}")
        stat = read_stat(arguments.stat)
        stat.pop("$scopeinfo", None)
        if stat != total:
            difference = {kind: (total[kind], stat[kind]) for kind in set(total) | set(stat)
                          if total[kind] != stat[kind]}
            raise UnitError(f"netlist walk and Yosys stat differ (walk, stat): {difference}")

        header, rows = build_table(roots, total)
    except (UnitError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"unit_luts: error: {error}", file=sys.stderr)
        return 1

    print(text_table(header, rows))
    print()
    print("LUTs count a CCU2C as two. LUT RAM (TRELLIS_DPR16X4) is not counted as LUTs.")
    others = sorted(kind for kind in total if kind not in
                    LUT_TYPES + LUT_RAM_TYPES + FF_TYPES + BLOCK_RAM_TYPES)
    if others:
        print("Other cells: " + ", ".join(f"{total[kind]} {kind}" for kind in others))

    named = [pattern(text) for text in CONTROL_NAMED]
    extra = [(path, copies, luts) for path, copies, luts in root_summary(roots, CONTROL)
             if not any(rule.fullmatch(path) for rule in named)]
    print(f"Also in '{CONTROL}': "
          + (", ".join(f"{path} x{copies} ({number(luts)} LUTs)" for path, copies, luts in extra)
             or "nothing"))

    print()
    print("Instances by unit (LUTs):")
    for unit, *_ in UNITS:
        for path, copies, luts in root_summary(roots, unit):
            print(f"  {unit[:24]:24}  {path:48}  x{copies:<2} {number(luts):>7}")

    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write(markdown_table(header, rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
