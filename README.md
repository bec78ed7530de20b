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

The main path is built for all eight links at full width inside the real
FPGA top level, runs end to end under the self-checking top-level
testbench, and places and routes on the LFE5U-85F with every clock met on
the committed seed and three others. The gigabit port, the trace unit and
the SDRAM controller are not built yet (see the known issues). Figures below
name the commit and the run that made them. The RTL changed last in commits
077e817 (the packet framer's staging) and e35f818 (the block RAM wrapper's
write registers), both exact to the cycle; the simulation records made
before them are of the same behaviour.

| Item | Result | Source |
|---|---|---|
| Specification and model | link frame, packets, buffer, interface, clocks and resets, floorplan; 60 model tests pass | CI run at e35f818 |
| Slot protocol | both Murphi models pass (5.9 M and 7.5 M states), broken copies caught | `runs/murphi/README.md` |
| Top-level testbench | 12 scenarios pass, scoreboard byte for byte against the model | `runs/top_level_sims.md`, commit 197b6a3; again at 077e817 and (under coverage) at e35f818 with the same counts |
| Full rate, N = 147 and 320 | 11.20 Gb/s of payload, FIFO peak 2 rows, no idle cycle between packets when the next is ready | `runs/top_level_sims.md` |
| Largest word latency | 114.9 us at most over all scenarios (bound 128 us), 77.3 us at full rate; words held by the 138 us stall of `s4_long_stall`, beyond the allowance, took up to 166.8 us | `runs/top_level_sims.md` |
| Unit testbenches | all pass (decoder 4,859 vectors, FIFO, capture, packet buffer, speed bridge, registers, emulator) | CI run at 50b6f6f |
| Planted faults | 4 of 4 caught (one in the LVDS constraints) | `tests/mutants.tsv`, CI run at 50b6f6f |
| CI | 16 steps, 16 passed, 18.6 min | clean clone of 50b6f6f, empty HOME (15.3 min at e35f818 with four place-and-route seeds beside it) |
| Four-state run | no unknown control output after reset, 232,612 checks | CI run at e35f818 |
| Line coverage | 97.07% of the 1,536 lines Verilator counts, top-level testbench alone (ten scenarios); 98.11% with the unit testbenches | `make coverage` at e35f818 |
| Netlist smoke test | short scenario passes on the synthesized netlist, 39,246 testbench and 63,870 scoreboard checks as on the RTL; a netlist with one MAC data bit tied high fails it (6,499 scoreboard failures, netlist of 91208c4) | `make gate-sim` at 077e817 |
| Synthesis | 26,796 LUT4, 2,193 CCU2C, 285 LUT RAM blocks, 34,161 FF, 128 PDPW16KD | `make synth` at e35f818 |
| Place and route | routed on all four seeds with every clock met, no hold violation, bitstream packed; core 60.61, 61.26, 60.61 and 59.49 MHz against 50 MHz, link clocks 77.99 MHz or more against 50, gear clocks 147.08 MHz or more against 100, SPI 86.46 MHz or more against 20 | `runs/routing_closure.md`, commit e35f818 |
| Clock crossings | 6 bounded crossings within their bounds in the routed delays on every seed, 268 synchronizer paths reported | `runs/routing_closure.md` |
| SPI pin timing | budget with its assumed figures marked (`doc/interface.rst`); 8 checks pass on each of the four seeds, smallest margin 1.37 ns (MOSI setup, seed 4) | `make check-io` on the seeds of e35f818 |

Sizes by unit against the requirements' table (`make unit-luts` at
e35f818, Yosys without flattening, 31,783 LUTs in all against 31,182 for
the flattened netlist; a CCU2C counts as two LUTs, and the 285 LUT RAM
blocks are counted apart):

| Unit | Count | LUTs | Table | LUT RAM | FFs | RAMs | Table |
|---|---|---|---|---|---|---|---|
| LVDS capture, alignment and deskew (with group shells) | 8 | 4,046 | 4,800 | 120 | 8,122 | 0 | 0 |
| Frame decoder and Reed-Solomon correction | 8 | 10,528 | 19,200 | 0 | 7,776 | 0 | 0 |
| Mixed-width clock-crossing FIFO | 8 | 1,760 | 3,200 | 0 | 5,760 | 56 | 56 |
| Packet assembly and ECC buffer manager | 1 | 7,232 | 5,000 | 23 | 9,479 | 72 | 72 |
| Header builder | 1 | 487 | 3,000 | 0 | 212 | 0 | 0 |
| Read pipeline, MAC port and speed bridge checker | 1 | 4,961 | 4,000 | 142 | 2,306 | 0 | 10 |
| Gigabit MAC with register and readback protocol | 1 | not built | 3,000 | | | not built | 4 |
| Trace trigger, filters and SDRAM controller | 1 | not built | 2,500 | | | not built | 8 |
| SPI port, registers, clock and reset wrappers | 1 | 2,769 | 1,500 | 0 | 3,532 | 0 | 0 |
| Total | | 31,783 | 46,200 | 285 | 37,187 | 128 | 150 |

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
short top-level scenario against the Python reference model, Yosys
synthesis of the whole design, nextpnr packing for the LFE5U-85F, the pin
plan check and the planted-fault runs, and ends with one summary line.
`.ci/run` installs pytest and numpy with pip and falls back to Debian's
packages for any missing tool.

| Target | What it does |
|---|---|
| `make lint`, `make synth`, `make pack` | single CI stages |
| `make pnr` | synthesis, place and route on the committed seed (`flow/seed`) with the block RAM sites of `scripts/floorplan.py`, bitstream, placement picture, crossing check and SPI pin budget |
| `make full-pnr-seeds` | place and route on four seeds, two at a time, and the summary of all four (clocks, hold, routed, bitstream) |
| `make coverage` | line coverage of ten top-level scenarios, fails under 90% (about 20 min) |
| `make gate-sim` | the short scenario on the synthesized netlist (about 20 min) |
| `make unit-luts` | synthesis without flattening and the size of each unit against the requirements' table |
| `make check-io` | the SPI pin timing budget on the four seeds' routed reports |
| `make full-sim` | full-length simulations at N = 147 and N = 320 |
| `make full` | `make full-sim` and `make full-pnr-seeds` |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make -C tb/top run SCENARIO=name` | one top-level scenario (see `doc/test_plan.rst`) |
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

1. The gigabit MAC with its RGMII port, register and readback protocol and
   ARP reply is not built. Its pins are driven inactive, the host register
   master of the slice is tied off in `fpga_top`, and the speed bridge does
   not forward packets (no filter, no 16 KB forward FIFO, no drop counter).
   Review findings M4 (at the top level) and M7 have no top-level test.
2. The trace unit (record mux, filters, trigger, SDRAM controller) is not
   built. The SDRAM pins are driven inactive, and the SDRAM and RGMII
   transmit clocks are held low because there is no ODDRX1F simulation
   model yet.
3. The later header change (bunch-crossing counter and per-link correction
   counts) is not started.

Misses and weaknesses:

4. nextpnr has no constraints on the I/O. The SPI pins are checked against
   a budget built from the routed delays and assumed figures (the master's
   timing, board traces, the I/O buffers and a 0 to 4 ns bound on the SCLK
   insertion delay, which nextpnr does not report); its MOSI setup margin is
   only 1.37 ns on seed 4, mostly because the SPI logic is placed near the
   middle of the device, far from its pins in bank 7. A region that kept it
   beside its pins made routing diverge on three of four seeds, because
   group A's logic fills that edge (`runs/routing_closure.md`). The RGMII and SDRAM
   pins have no budget because their units are not built, and the 200 MHz
   edge clocks of the capture, on their dedicated routing, get no figure. Hold is nextpnr's
   own min-delay analysis of the one speed-grade model. The core's margin
   moves between seeds, and its critical path with it: the buffer read
   through the SECDED decoder on the committed seed (14.69 ns), the write
   arbiter's grant into another link's FIFO read enable, and the register
   read mux, whose address bits drive about 800 loads
   (`runs/routing_closure.md`).
5. Per-unit LUT counts above the requirements' table (see Status):
   packet assembly and ECC buffer manager 7,232 against 5,000 (the 9-way
   bank select alone is 1,762; the framers' staging rings cost about 1,530
   and save 384 in the packer, and are kept because the earlier separate
   staging registers made the merge the most congested region of the
   device), read side with the speed bridge 4,961
   against 4,000 (the bridge alone 3,384), registers, SPI and resets 2,769
   against 1,500 (the register read mux is about 2,000).
6. Release checks not yet run from a clean checkout as a release: the four
   seeds, coverage and the netlist smoke test were run in the working tree
   of the commits named in Status. The four-state Icarus run exists and
   passes, but it brings group A's links only partly into frame lock and
   leaves group B's pairs low. Coverage counts lines only (Verilator's
   line points; continuous assignments carry none), and the register unit
   testbench, written for Icarus, is not part of the coverage figure.
7. The SPI cannot make an access in the first cycle after a hard core reset
   (the reset lasts 18 cycles and an SPI read reaches the bus at SCLK 24).
   The register unit testbench makes that access through the host port.
8. Hardware facts that simulation cannot settle and that the models assume:
   which IDDRX2F output is the earliest bit, the DELAYF step (25 ps) and
   control behaviour, the CPHASE convention of the PLLs, and the order of
   the two 18-bit halves of a 36-bit PDPW16KD read port, where Yosys's own
   memory mapping and nextpnr's pin mapping disagree. All 128 EBRs depend
   on the last one.
9. The Murphi models are cut down to finish in five minutes (one-place
   mailboxes, short packets, no core reset in the cycle model) and check no
   liveness property; whether a slot could be freed one stage earlier is
   undecided (`doc/slot_protocol.rst`).
10. The latency bound is derived for rare gaps. A link that sends a gap on
    every row closes one-frame packets faster than the read side can send
    them, and its FIFO overflows (seen in the packet buffer unit testbench).
11. A row written just before a link clock stops becomes visible to the
    core only when the clock runs again, after the group restart. It is a
    good frame and keeps its order, but its packet leaves late.
12. Lane lock after start-up or a group restart takes 230 to 430 us in the
    capture testbench and about 270 us in the top-level testbench. No
    specification figure bounds it yet.
13. The packet buffer out of context, with the block RAM sites of the
    first floorplan, routed but reached 64.45 MHz against the 67 MHz that
    a unit should reach alone; the grant-to-take path is the same as the
    full design's critical path (`runs/routing_closure.md`).
