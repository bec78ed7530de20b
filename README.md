# kamancheh-daq readout-aggregator slice, FPGA prototype

This is one readout-aggregator slice of a detector back-end chip, built as
an FPGA prototype on an LFE5U-85F (grade 8, CABGA756) at 1/6.4 of chip
speed. Eight front-end links, four LVDS pairs each at 400 Mb/s, are
captured, aligned and corrected (RS(42,38) over GF(2^6)), cross into the
50 MHz core through mixed-width FIFOs, and are packed link by link into
UDP-Lite/IPv4/Ethernet jumbo packets in an ECC-protected 72-EBR buffer. The
packets leave on a 256-bit MAC client port, where a speed bridge checks
every one of them. The slice itself is written as chip Verilog (SRAMs,
synchronizers, clock gates and dividers are cells), and only the cell
wrappers and the shell around it are FPGA specific.

## Status

All units of the requirements' table are built: the main path for all
eight links at full width, the speed bridge with its forward path, the
gigabit port with the host register protocol, and the trace unit with its
SDRAM controller. They sit inside the real FPGA top level and run under the
self-checking top-level testbench, which now also drives an RGMII host and
an SDRAM model. The later header change is not started, and PHY management
(MDIO) is not built. Place and route of the whole design routes on all four
seeds, and meets every clock, hold included, on the committed seed (3) and
on seed 4; seeds 1 and 2 miss rgmii_tx and the core clock
(`runs/shell_integration.md`). Figures below name the
commit and the run that made them.

| Item | Result | Source |
|---|---|---|
| Specification and model | link frame, packets, buffer, interface and host protocol, trace, clocks and resets, floorplan; 60 model tests pass | CI run at 50b6f6f (model unchanged since) |
| Slot protocol | both Murphi models pass (5.9 M and 7.5 M states), broken copies caught | `runs/murphi/README.md` |
| Top-level testbench | 14 scenarios pass, among them host_port (gigabit register requests, forwarding, port resets) and trace (full-load capture, trigger, readback); scoreboard byte for byte against the model and the uplink | `runs/top_level_sims.md`, commit 6187c2a |
| Full rate, N = 147 and 320 | 11.20 Gb/s of payload, FIFO peak 2 rows, no idle cycle between packets when the next is ready | `runs/top_level_sims.md`, commit 197b6a3 |
| Largest word latency | 114.9 us at most over all scenarios (bound 128 us), 77.3 us at full rate; words held by the 138 us stall of `s4_long_stall`, beyond the allowance, took up to 166.8 us | `runs/top_level_sims.md`, commit 197b6a3 |
| Unit testbenches | all pass: decoder 4,859 vectors, FIFO, capture, packet buffer, speed bridge, registers 106, emulator, forward path 251, gigabit port 2,150, trace mux 83, trace store 175 with the SDRAM model's own 35 | runs at 6187c2a (trace store) and dd63167 (the others) |
| Review findings M4 and M7 | M4: SPI and gigabit reads meeting on the bus at the top level, every SPI read in time (longest 119.7 ns of 240); M7: full-load trace run with no record lost in the mux or the record FIFO, FIFO peak 6 records (10 to 17 in the unit testbench) | scenarios `host_port` and `trace`, `doc/design_review.rst` |
| Planted faults | 6 of 6 caught (one in the LVDS constraints); a seventh, in the gigabit engine's reset value, is equivalent and listed as such | `tests/mutants.tsv`, runs at dd63167 |
| CI | 20 steps, 20 passed, 18.7 min (the top-level scenario with its build 18.1 min of it) | clean clone of bf4b538, empty HOME; an earlier clone of 3052842 failed the gigabit unit testbench, which no longer built, fixed in 65620af |
| Four-state run | no unknown control output after reset, 232,612 checks | run at dd63167 |
| Line coverage | 97.07% of the 1,536 lines Verilator counts at e35f818, before the shell units existed; not measured since | `make coverage` at e35f818 |
| Netlist smoke test | passed at 077e817; `make gate-sim` does not build now (known issue 5) | `make gate-sim` at 077e817 |
| Synthesis | 30,212 LUT4, 2,797 CCU2C, 307 LUT RAM blocks, 38,685 FF, 141 PDPW16KD | `make synth` at 6187c2a |
| Place and route | routed on all four seeds; seeds 3 (committed) and 4 meet every clock with no hold violation and pack their bitstreams: core 60.58 and 58.03 MHz against 50, link clocks 73.75 MHz or more against 50, gear clocks 192.90 MHz or more against 100, rgmii_rx 131.75 and rgmii_tx 145.20 MHz or more against 125, sdram 131.10 MHz or more against 125, SPI 76.41 MHz or more against 20; seed 1 misses rgmii_tx (121.79 MHz) and seed 2 the core (40.95 MHz) | `runs/shell_integration.md`, commit 6187c2a |
| Clock crossings | 20 of 20 rows within their bounds on seeds 3 and 4: seven Gray and synchronizer rows by name, and every routed hop between two clocks by its clock pair, where an unlisted pair fails | `scripts/check_crossings.py` on the routed seeds |
| SPI pin timing | budget with its assumed figures marked (`doc/interface.rst`); 8 checks pass on each of the four seeds of e35f818, smallest margin 1.37 ns (MOSI setup, seed 4), and 8 of 8 on seeds 3 and 4 of 6187c2a, smallest margin 2.877 ns | `make check-io` |

Sizes by unit against the requirements' table (`make unit-luts` at
dd63167, Yosys without flattening, 36,945 LUTs in all; a CCU2C counts as
two LUTs, and the 307 LUT RAM blocks are counted apart):

| Unit | Count | LUTs | Table | LUT RAM | FFs | RAMs | Table |
|---|---|---|---|---|---|---|---|
| LVDS capture, alignment and deskew (with group shells) | 8 | 4,094 | 4,800 | 120 | 8,122 | 0 | 0 |
| Frame decoder and Reed-Solomon correction | 8 | 10,536 | 19,200 | 0 | 7,776 | 0 | 0 |
| Mixed-width clock-crossing FIFO | 8 | 1,760 | 3,200 | 0 | 5,760 | 56 | 56 |
| Packet assembly and ECC buffer manager | 1 | 7,232 | 5,000 | 23 | 9,479 | 72 | 72 |
| Header builder | 1 | 487 | 3,000 | 0 | 212 | 0 | 0 |
| Read pipeline, MAC port, speed bridge and forward path | 1 | 5,481 | 4,000 | 152 | 2,871 | 8 | 10 |
| Gigabit MAC with register and readback protocol | 1 | 2,498 | 3,000 | 0 | 1,709 | 3 | 4 |
| Trace trigger, filters and SDRAM controller (with the record mux) | 1 | 1,634 | 2,500 | 12 | 2,182 | 2 | 8 |
| SPI port, registers, clock and reset wrappers | 1 | 3,223 | 1,500 | 0 | 3,585 | 0 | 0 |
| Total | | 36,945 | 46,200 | 307 | 41,696 | 141 | 150 |

The documents in `doc/` are the specification:

| Document | Content |
|---|---|
| `link_frame.rst` | frame, code, scrambler, lanes, lock rules, emulator pattern |
| `rates.rst` | rates, read-side budget, 128 us latency bound, sizes |
| `packet.rst` | packet format, sequence rules, buffer, SECDED, slots, read pipeline |
| `slot_protocol.rst` | what the Murphi models of the slot protocol check and decided |
| `interface.rst` | MAC client port, SPI target, register bus, register map, gigabit port protocol |
| `clocks_resets.rst` | clock plan, resets of each domain, group restart, crossing list |
| `floorplan.rst` | block RAM sites and where each unit is placed |
| `pins.rst` | pin and bank plan (generated) |
| `units.rst` | hierarchy, cells and unit boundaries |
| `gigabit_port.rst` | gigabit port and forward path: structure, buffers, forward filter |
| `trace.rst` | trace records, record mux, trace store, SDRAM controller, readback |
| `capture.rst`, `frame_decoder.rst`, `link_fifo.rst`, `packet_buffer.rst`, `registers_and_resets.rst`, `speed_bridge.rst` | how each unit works |
| `correction_statistics.rst` | uncorrectable and miscorrected frame rates (generated) |
| `test_plan.rst` | top-level scenarios and what they check |
| `design_review.rst` | review findings with their covering tests |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs Verilator lint, the model's pytest suite, every unit testbench, the
short top-level scenario against the Python reference model, the four-state
Icarus run, Yosys synthesis of the whole design, nextpnr packing for the
LFE5U-85F, the pin plan check and the planted-fault runs, and ends with one
summary line. The synthesis, the unit testbenches (in two groups) and the
other checks run beside the top-level scenario.
`.ci/run` installs pytest and numpy with pip and falls back to Debian's
packages for any missing tool.

| Target | What it does |
|---|---|
| `make lint`, `make synth`, `make pack` | single CI stages |
| `make pnr` | synthesis, place and route on the committed seed (`flow/seed`) with the static placer and the block RAM sites of `scripts/floorplan.py`, bitstream, placement picture, crossing check and SPI pin budget |
| `make full-pnr-seeds` | place and route on four seeds, two at a time, and the summary of all four (clocks, hold, routed, bitstream) |
| `make coverage` | line coverage of ten top-level scenarios, fails under 90% (about 20 min) |
| `make gate-sim` | the short scenario on the synthesized netlist (does not build at present, known issue 5) |
| `make unit-luts` | synthesis without flattening and the size of each unit against the requirements' table |
| `make check-io` | the SPI pin timing budget on the four seeds' routed reports |
| `make full-sim` | full-length simulations at N = 147 and N = 320 |
| `make full` | `make full-sim` and `make full-pnr-seeds` |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make -C tb/top run SCENARIO=name` | one top-level scenario (see `doc/test_plan.rst`) |
| `make -C tb/top planted` | the short scenario on a copy with a planted forward-path fault, which must fail |
| `python3 scripts/gen_cases.py` | regenerates the test vectors in `tests/cases/` |
| `python3 scripts/correction_stats.py` | regenerates `doc/correction_statistics.rst` |

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1 with Trellis, Verilator 5.046,
Icarus Verilog 13, Python 3.11 with numpy and pytest, and rumur for
`make model`. `build/` holds every output and can be a link to a cache
folder; stages are redone when the content of their inputs changes.

## Layout

| Folder | Content |
|---|---|
| `rtl/slice` | the slice (chip Verilog) |
| `fpga` | FPGA top, cell wrappers, shell (group I/O, core PLL, speed bridge, forward path, gigabit port, trace store and SDRAM controller), pin constraints |
| `model` | Python reference model of the codec and packet stream, with tests |
| `formal/murphi` | Murphi models of the slot protocol |
| `tb` | top-level testbench, scoreboard, unit testbenches, ECP5 primitive models, SDRAM model |
| `tests/cases` | vectors and inputs the project generates |
| `flow`, `scripts` | synthesis and place-and-route flow, generators and checks |
| `runs` | records of the runs that decided something |

## Known issues

Parts not built yet:

1. The PHY management port (MDC, MDIO) is not built, so the PHY must come
   up in RGMII internal-delay mode by its own straps, and there is no PHY
   reset pin. MDC is held low and MDIO released.
2. The later header change (bunch-crossing counter and per-link correction
   counts) is not started.

Misses and weaknesses:

3. nextpnr has no constraints on the I/O. The SPI pins are checked against
   a budget built from the routed delays and assumed figures, with a MOSI
   setup margin of 2.877 ns on the committed seed of 6187c2a (1.37 ns on
   seed 4 of e35f818). The RGMII pins have no budget. Their IDDRX1F cells are
   clocked from RX_CLK through the global network, whose insertion delay
   nextpnr does not report, so whether the PHY's internal delay is enough
   or a DELAYF is needed on RXD is not known. The SDRAM read capture edge is
   derived from assumed figures in the trace specification (Pin timing), not
   from routed delays. The 200 MHz edge clocks of the capture get no figure.
   Hold is nextpnr's own min-delay analysis of the one speed-grade model.
4. Per-unit LUT counts above the requirements' table (see Status): packet
   assembly and ECC buffer manager 7,232 against 5,000 (the 9-way bank
   select alone is 1,762, the framers' staging rings about 1,530), read side
   with the speed bridge and forward path 5,481 against 4,000 (the bridge
   3,362, the forward path 542), registers, SPI and resets 3,223 against
   1,500 (the per-link register words 1,400 and the register bus 1,017).
   Building with Yosys's wide-function muxes (without -nowidelut) raised the
   LUT4 count, and the one-hot read mux saved 144 LUTs; neither closes the
   gap. The whole design is 36,945 of 46,200 LUTs and 141 of 150 block RAMs.
5. Release checks not run: the four place-and-route seeds, coverage and the
   netlist smoke test have not been run from a clean checkout. Line coverage
   was last measured at e35f818, before the shell units existed, and the
   register unit testbench (Icarus) is not part of it. `make gate-sim` does
   not build at present, because `tb/gate/gate_paths.svh` lacks the taps
   that the top-level testbench now reads (port, trace and SDRAM signals).
   The four-state Icarus run brings group A's links only partly into frame
   lock, leaves group B's pairs low and does not drive the RGMII or SDRAM
   pins.
6. The SPI cannot make an access in the first cycle after a hard core reset
   (the reset lasts 18 cycles and an SPI read reaches the bus at SCLK 24).
   The register unit testbench makes that access through the host port.
7. Hardware facts that simulation cannot settle and that the models assume:
   which IDDRX2F output is the earliest bit, the IDDRX1F and ODDRX1F
   conventions of the gigabit and SDRAM pins, the DELAYF step (25 ps) and
   control behaviour, the CPHASE convention of the PLLs, the SDRAM timing
   figures, and the order of the two 18-bit halves of a 36-bit PDPW16KD
   read port, where Yosys's own memory mapping and nextpnr's pin mapping
   disagree. All 141 block RAMs depend on the last one.
8. The Murphi models are cut down to finish in five minutes (one-place
   mailboxes, short packets, no core reset in the cycle model) and check no
   liveness property; whether a slot could be freed one stage earlier is
   undecided (`doc/slot_protocol.rst`).
9. The latency bound is derived for rare gaps. A link that sends a gap on
   every row closes one-frame packets faster than the read side can send
   them, and its FIFO overflows (seen in the packet buffer unit testbench).
10. A row written just before a link clock stops becomes visible to the
    core only when the clock runs again, after the group restart. It is a
    good frame and keeps its order, but its packet leaves late.
11. Lane lock after start-up or a group restart takes 230 to 430 us in the
    capture testbench and about 270 us in the top-level testbench. No
    specification figure bounds it yet.
12. Out of context, the packet buffer reached 64.45 MHz against the 67 MHz
    that a unit should reach alone, and the forward path only placed with
    HeAP (the static placer did not converge on it alone).
13. The trace corrections records are exact only while a link's counts
    grow by less than 256 between two copies, which the slice guarantees
    (16 and 8 at most). Above the specified record rates a corrections
    record can wait longer than about 40 cycles; the unit testbench checks
    the bound only at the specified rates.
14. A power-on reset from the reset pin or the PLL lock while the SDRAM is
    running leaves its open row open through the 200 us wait, longer than
    tRAS allows. A trace reset precharges first.
15. Two of the four seeds miss a clock: seed 1 rgmii_tx (121.79 MHz, the
    forward path's byte select into its byte multiplexer) and seed 2 the
    core (40.95 MHz, one packet buffer write-data net routed over 11.69 ns).
    The committed seed moved from 1 to 3 with the shell units
    (`runs/shell_integration.md`). Only the static placer routes the whole
    design; HeAP's placements left router2 stuck.
16. In `host_port` the SPI and gigabit masters met on the bus in 12 cycles
    only, and no receive errors are driven at the top level (they are in
    the gigabit port's unit testbench).
