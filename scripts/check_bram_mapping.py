#!/usr/bin/env python3
"""Check that cell_sram_2p builds its DP16KD exactly as Yosys maps an inferred 512 x 36 memory."""

import argparse
import json
import os
import re
import subprocess
import sys

# Exit codes: 1 for a mapping that differs, 2 for a check that could not run
DIFFERS = 1
BROKEN = 2

BLOCK_TYPES = ("DP16KD", "PDPW16KD")
FLOP_TYPE = "TRELLIS_FF"

# The reference: an inferred memory of one write and one synchronous read
# port on separate clocks, written on either edge
REFERENCE = """\
module bram_reference #(parameter FALLING = 0) (
    input  wire        wr_clk,
    input  wire        wr_en,
    input  wire [8:0]  wr_addr,
    input  wire [35:0] wr_data,
    input  wire        rd_clk,
    input  wire        rd_en,
    input  wire [8:0]  rd_addr,
    output reg  [35:0] rd_data
);
    reg [35:0] memory [0:511];

    generate
        if (FALLING) begin : falling
            always @(negedge wr_clk)
                if (wr_en)
                    memory[wr_addr] <= wr_data;
        end else begin : rising
            always @(posedge wr_clk)
                if (wr_en)
                    memory[wr_addr] <= wr_data;
        end
    endgenerate

    always @(posedge rd_clk)
        if (rd_en)
            rd_data <= memory[rd_addr];
endmodule
"""

# Where the wrapper differs from Yosys's map on purpose: the value it must
# have instead (a parameter value, or the port bit a pin traces to), and why.
# Yosys's map never uses the output register. With OUTPUT_REG = 1 the wrapper
# sets REGMODE on both ports, as nextpnr's lowering of a PDPW16KD does, and
# both output enables, since the low half of a 36-bit read leaves on port A's
# pins.
DELIBERATE = {
    "REGMODE_A": ("OUTREG", "output register of OUTPUT_REG = 1, low half"),
    "REGMODE_B": ("OUTREG", "output register of OUTPUT_REG = 1, high half"),
    "OCEA": (("port", "rd_en", 0), "output register enable, rd_en one cycle late through a flop"),
    "OCEB": (("port", "rd_en", 0), "output register enable, rd_en one cycle late through a flop"),
}
OUTPUT_REGISTER = ("REGMODE_A", "REGMODE_B", "OCEA", "OCEB")

# Wrapper settings, the reference edge they must match, and the deliberate differences allowed
CASES = [
    ("default", {"WIDTH": "36"}, "falling", ()),
    ("output register", {"WIDTH": "36", "OUTPUT_REG": "1"}, "falling", OUTPUT_REGISTER),
    ("spread", {"WIDTH": "36", "OUTPUT_REG": "1", "SPREAD": "1"}, "falling", OUTPUT_REGISTER),
    ("collision never", {"WIDTH": "36", "COLLISION": '"NEVER"'}, "rising", ()),
]


class CheckError(Exception):
    pass


def synthesize(sources, top, parameters, json_path, log_path):
    """Start Yosys on one top; returns the process."""
    script = [f"read_verilog {source}" for source in sources]
    if parameters:
        settings = " ".join(f"-set {name} {value}" for name, value in parameters.items())
        script.append(f"chparam {settings} {top}")
    script.append(f"synth_ecp5 -nowidelut -top {top} -json {json_path}")
    if os.path.exists(json_path):
        os.remove(json_path)
    return subprocess.Popen(["yosys", "-q", "-l", log_path, "-p", "; ".join(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)


class Netlist:
    def __init__(self, json_path, top):
        try:
            with open(json_path) as handle:
                modules = json.load(handle)["modules"]
            self.module = modules[top]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"{json_path}: no netlist of {top} ({error})")

        self.inputs = {}
        self.outputs = {}
        for name, port in self.module["ports"].items():
            table = self.inputs if port["direction"] == "input" else self.outputs
            for index, bit in enumerate(port["bits"]):
                table.setdefault(bit, []).append((name, index))

        self.drivers = {}
        for name, cell in self.module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (name, pin)

    def blocks(self):
        return {name: cell for name, cell in self.module["cells"].items()
                if cell["type"] in BLOCK_TYPES}

    def source(self, bit, flops=0):
        """Constant or input port bit that drives a net, through plain flops from D to Q."""
        if isinstance(bit, str):
            return ("constant", bit), flops
        if bit in self.inputs:
            name, index = self.inputs[bit][0]
            return ("port", name, index), flops
        if bit not in self.drivers:
            return ("undriven",), flops
        name, pin = self.drivers[bit]
        cell = self.module["cells"][name]
        if cell["type"] == FLOP_TYPE and pin == "Q":
            if flops > 4:
                return ("flop loop", name), flops
            return self.source(cell["connections"]["DI"][0], flops + 1)
        return ("cell", cell["type"], pin), flops

    def sinks(self, bit):
        return tuple(("port", name, index) for name, index in sorted(self.outputs.get(bit, [])))

    def pins(self, cell):
        """Every pin of a block as its source (inputs) or the output port bits it drives."""
        traced = {}
        through_flops = 0
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                raise CheckError(f"pin {pin} has {len(bits)} bits")
            if directions.get(pin) == "output":
                traced[pin] = self.sinks(bits[0])
            elif directions.get(pin) == "input":
                traced[pin], flops = self.source(bits[0])
                through_flops += flops > 0
            else:
                raise CheckError(f"pin {pin} has no direction in the netlist")
        return traced, through_flops


def pin_order(pin):
    name, number = re.fullmatch(r"(\D*)(\d*)", pin).groups()
    return name, int(number or -1)


def describe(value):
    if not isinstance(value, tuple):
        return str(value)
    if not value:
        return "no port"
    if isinstance(value[0], tuple):
        return "to " + " ".join(describe(item) for item in value)
    if value[0] == "port":
        return f"{value[1]}[{value[2]}]"
    return " ".join(str(item) for item in value)


def compare(case, reference_cell, reference, wrapper_name, wrapper_cell, wrapper, allowed):
    """Differences between one wrapper block and the reference block."""
    problems = []
    if wrapper_cell["type"] != reference_cell["type"]:
        problems.append(f"type {wrapper_cell['type']}, reference {reference_cell['type']}")

    reference_parameters = {key: value for key, value in reference_cell["parameters"].items()
                            if not key.startswith("INITVAL_")}
    wrapper_parameters = {key: value for key, value in wrapper_cell["parameters"].items()
                          if not key.startswith("INITVAL_")}
    for key in sorted(set(reference_parameters) | set(wrapper_parameters)):
        mine = wrapper_parameters.get(key, "(not set)")
        theirs = reference_parameters.get(key, "(not set)")
        if key in allowed:
            if mine != DELIBERATE[key][0]:
                problems.append(f"parameter {key} is {mine}, deliberately {DELIBERATE[key][0]}")
        elif mine != theirs:
            problems.append(f"parameter {key} is {mine}, reference {theirs}")

    wrapper_pins, through_flops = wrapper.pins(wrapper_cell)
    reference_pins, _ = reference.pins(reference_cell)
    for pin in sorted(set(reference_pins) | set(wrapper_pins), key=pin_order):
        mine = wrapper_pins.get(pin, "(not connected)")
        theirs = reference_pins.get(pin, "(not connected)")
        if pin in allowed:
            if mine != DELIBERATE[pin][0]:
                problems.append(f"pin {pin} from {describe(mine)}, deliberately "
                                f"{describe(DELIBERATE[pin][0])}")
            continue
        if mine != theirs:
            problems.append(f"pin {pin} is {describe(mine)}, reference {describe(theirs)}")
        elif mine and mine[0] in ("undriven", "cell", "flop loop"):
            problems.append(f"pin {pin} traces to no port or constant ({describe(mine)})")
    summary = (f"{len(wrapper_parameters)} parameters and {len(wrapper_pins)} pins, "
               f"{through_flops} inputs through write flops")
    return [f"{case}: {wrapper_name}: {problem}" for problem in problems], summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrapper", default="fpga/cells/cell_sram_2p.v",
                        help="cell_sram_2p source to check (default: the tree's)")
    parser.add_argument("--build", default="build/check_bram", help="folder for netlists and logs")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.wrapper):
            raise CheckError(f"no wrapper {arguments.wrapper}")
        os.makedirs(arguments.build, exist_ok=True)
        reference_source = os.path.join(arguments.build, "bram_reference.v")
        with open(reference_source, "w") as handle:
            handle.write(REFERENCE)

        # All Yosys runs at once
        runs = {}
        for edge, falling in (("rising", "0"), ("falling", "1")):
            json_path = os.path.join(arguments.build, f"reference_{edge}.json")
            runs[("reference", edge)] = (json_path, "bram_reference", synthesize(
                [reference_source], "bram_reference", {"FALLING": falling}, json_path,
                os.path.join(arguments.build, f"reference_{edge}.log")))
        for number, (case, parameters, _, _) in enumerate(CASES):
            json_path = os.path.join(arguments.build, f"wrapper_{number}.json")
            runs[("wrapper", case)] = (json_path, "cell_sram_2p", synthesize(
                [arguments.wrapper], "cell_sram_2p", parameters, json_path,
                os.path.join(arguments.build, f"wrapper_{number}.log")))
        netlists = {}
        for key, (json_path, top, process) in runs.items():
            _, errors = process.communicate()
            if process.returncode != 0:
                raise CheckError(f"yosys failed on {key[0]} {key[1]}: {errors.strip()[-400:]}")
            netlists[key] = Netlist(json_path, top)

        problems = []
        for case, parameters, edge, allowed in CASES:
            reference = netlists[("reference", edge)]
            reference_blocks = reference.blocks()
            if len(reference_blocks) != 1:
                raise CheckError(f"the {edge}-edge reference has {len(reference_blocks)} block RAMs, not 1")
            (reference_cell,) = reference_blocks.values()

            wrapper = netlists[("wrapper", case)]
            blocks = wrapper.blocks()
            if not blocks:
                problems.append(f"{case}: no block RAM in the wrapper")
            others = sorted({cell["type"] for cell in wrapper.module["cells"].values()
                             if "DPR16" in cell["type"] or "16KD" in cell["type"]} - set(BLOCK_TYPES))
            if others:
                problems.append(f"{case}: other memory cells {', '.join(others)}")
            for name, cell in sorted(blocks.items()):
                found, summary = compare(case, reference_cell, reference, name, cell, wrapper, allowed)
                problems += found
                settings = ", ".join(f"{key} {value}" for key, value in parameters.items())
                print(f"{case} ({settings}): {name} against the {edge}-edge reference, {summary}, "
                      f"{'differs' if found else 'same'}"
                      + (f" (deliberately: {', '.join(allowed)})" if allowed else ""))
    except (CheckError, OSError) as error:
        print(f"check_bram_mapping: error: {error}", file=sys.stderr)
        return BROKEN

    used = sorted({key for _, _, _, allowed in CASES for key in allowed})
    for key in used:
        print(f"deliberately {key} = {describe(DELIBERATE[key][0])}: {DELIBERATE[key][1]}")
    for problem in problems:
        print(f"DIFFERS {problem}")
    if problems:
        print(f"check_bram_mapping: {len(problems)} differences from Yosys's mapping")
        return DIFFERS
    print("check_bram_mapping: every block as Yosys maps the inferred memory")
    return 0


if __name__ == "__main__":
    sys.exit(main())
