#!/usr/bin/env python3
"""Write the bind statement of gate_taps for a synthesized fpga_top netlist."""

import argparse
import json
import sys

TOP = "fpga_top"
PORT_TAKEN = "slice.u_packet_buffer.u_port.port_taken"
TAKE = "bridge.take"
READY_SOURCE = "bridge.clearing"
VALID_SOURCE = "slice.u_packet_buffer.u_port.write_pointer"

# Nets that gate_paths.svh reads in place in fpga_top
DIRECT = ["core_clk", "mac_data", "mac_start", "mac_end", "mac_error", "port_rst_n",
          "trace_rst_n", "sdram_dq_oe", "mdio_oe"]

# Taps that keep their own name through synthesis
NAMED = {
    "clk": "core_clk",
    "core_rst_n": "slice.core_rst_n",
    "spi_hold": "slice.u_reset_ctrl.spi_hold",
    "port_rx_rst_n": "port.rx_rst_n",
    "port_taken": PORT_TAKEN,
    "clearing": READY_SOURCE,
}

# Taps on part of a net: port, net, high and low bit
PARTS = {
    "head_empty": ("slice.u_packet_buffer.u_port.head", 5, 1),
}


class TapError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path, encoding="utf-8") as source:
            module = json.load(source)["modules"].get(TOP)
        if module is None:
            raise TapError(f"{path} has no module {TOP}")
        self.netnames = module["netnames"]
        self.cells = module["cells"]
        self.names_of_bit = {}
        for name, net in self.netnames.items():
            for index, bit in enumerate(net["bits"]):
                self.names_of_bit.setdefault(bit, []).append((name, index, len(net["bits"])))
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.driver[bit] = name
        self.inputs = {bit for port in module["ports"].values() if port["direction"] != "output"
                       for bit in port["bits"]}

    def bits(self, name, high=None, low=None):
        if name not in self.netnames:
            raise TapError(f"net {name} is not in the netlist")
        bits = self.netnames[name]["bits"]
        if high is not None:
            if high >= len(bits):
                raise TapError(f"net {name} has no bit {high}")
            bits = bits[low:high + 1]
        if any(isinstance(bit, str) for bit in bits):
            raise TapError(f"net {name} has constant bits")
        # Synthesis can leave a register's name on a wire that nothing drives
        # any more, which would read as a constant in simulation.
        floating = [index + (low or 0) for index, bit in enumerate(bits)
                    if bit not in self.driver and bit not in self.inputs]
        if floating:
            raise TapError(f"net {name} has no driver on bits {floating}")
        return bits

    def reference(self, bit):
        name, index, width = min(self.names_of_bit[bit], key=lambda entry: (entry[0].count("_"), entry))
        return f"\\{name} " + (f"[{index}]" if width > 1 else "")

    # Named nets that reach this bit through combinational cells
    def cone(self, bit, depth=8):
        seen, frontier, names = set(), [bit], set()
        for _ in range(depth):
            following = []
            for current in frontier:
                for name, _, _ in self.names_of_bit.get(current, []):
                    names.add(name)
                cell = self.cells.get(self.driver.get(current))
                if cell is None or cell["type"] not in ("LUT4", "CCU2C"):
                    continue
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        for source in cell["connections"][port]:
                            if not isinstance(source, str) and source not in seen:
                                seen.add(source)
                                following.append(source)
            frontier = following
        return names


def lut_and_inputs(netlist, bit):
    cell = netlist.cells.get(netlist.driver.get(bit))
    if cell is None or cell["type"] != "LUT4":
        raise TapError(f"{TAKE} is not driven by a LUT4")
    table = int(cell["parameters"]["INIT"], 2)
    inputs = [(port, cell["connections"][port][0]) for port in "ABCD"]
    variable = [index for index, (_, source) in enumerate(inputs) if not isinstance(source, str)]
    constant = sum(1 << index for index, (_, source) in enumerate(inputs) if source == "1")
    if len(variable) != 2:
        raise TapError(f"the LUT of {TAKE} has {len(variable)} inputs, not two")
    for value in range(4):
        address = constant | sum(((value >> k) & 1) << variable[k] for k in range(2))
        if ((table >> address) & 1) != (value == 3):
            raise TapError(f"the LUT of {TAKE} is not an AND gate (INIT {cell['parameters']['INIT']})")
    return [inputs[index][1] for index in variable]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.json)
        for name in DIRECT:
            netlist.bits(name)
        if netlist.bits(TAKE) != netlist.bits(PORT_TAKEN):
            raise TapError(f"{TAKE} and {PORT_TAKEN} are different nets")
        first, second = lut_and_inputs(netlist, netlist.bits(TAKE)[0])
        roles = {}
        for bit in (first, second):
            cone = netlist.cone(bit)
            ready, valid = READY_SOURCE in cone, VALID_SOURCE in cone
            if ready == valid:
                raise TapError(f"cannot tell valid from ready at {netlist.reference(bit)}")
            roles["mac_ready" if ready else "mac_valid"] = bit
        if len(roles) != 2:
            raise TapError("both inputs of the take gate look alike")

        connections = {port: f"\\{name} " for port, name in NAMED.items() if netlist.bits(name)}
        connections.update({port: f"\\{name} [{high}:{low}]" for port, (name, high, low) in PARTS.items()
                            if netlist.bits(name, high, low)})
        connections.update({port: netlist.reference(bit) for port, bit in roles.items()})
    except (TapError, OSError, KeyError, ValueError) as error:
        print(f"gate_taps: {error}", file=sys.stderr)
        return 1

    lines = ["// Written by tb/gate/gate_taps.py", "", f"bind {TOP} gate_taps taps ("]
    lines += [f"  .{port}({value})," for port, value in connections.items()]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    with open(args.output, "w", encoding="utf-8") as output:
        output.write("\n".join(lines))
    for port in ("mac_valid", "mac_ready"):
        print(f"{port}: {connections[port]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
