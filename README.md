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
FPGA top level, and runs end to end under the self-checking top-level
testbench. The gigabit port, the trace unit and the SDRAM controller are
not built yet (see the known issues). Figures below name the commit and the
run that made them. The RTL has not changed since commit eb2d95a, so every
figure from a later commit is of the same design.

| Item | Result | Source |
|---|---|---|
| Specification and model | link frame, packets, buffer, interface, clocks and resets; 60 model tests pass | CI run at 26cd6d8 |
| Slot protocol | both Murphi models pass (5.9 M and 7.5 M states), broken copies caught | `runs/murphi/README.md` |
| Top-level testbench | 12 scenarios pass, scoreboard byte for byte against the model | `runs/top_level_sims.md`, commit 197b6a3 |
| Full rate, N = 147 and 320 | 11.20 Gb/s of payload, FIFO peak 2 rows, no idle cycle between packets when the next is ready | `runs/top_level_sims.md` |
| Largest word latency | 114.9 us at most over all scenarios (bound 128 us), 77.3 us at full rate; words held by the 138 us stall of `s4_long_stall`, beyond the allowance, took up to 166.8 us | `runs/top_level_sims.md` |
| Unit testbenches | all pass (decoder 4,859 vectors, FIFO, capture, packet buffer, speed bridge, registers, emulator) | CI run at 26cd6d8 |
| Planted faults | 4 of 4 caught (one in the LVDS constraints) | `tests/mutants.tsv`, CI run at 26cd6d8 |
| CI | 16 steps, 16 passed, 20.5 min with a place and route running beside it | clean clone of 26cd6d8, empty HOME |
| Four-state run | no unknown control output after reset, 232,612 checks | CI run at 26cd6d8 |
| Synthesis | 25,662 LUT4, 2,192 CCU2C, 285 LUT RAM blocks, 34,995 FF, 128 PDPW16KD | CI run at 26cd6d8 |
| Place and route | placed; routing does not converge yet, so no routed timing or bitstream; core clock estimated at 43.4 to 50.0 MHz after placement | `runs/first_full_pnr.md` |

Synthesis by unit against the requirements' table (Yosys without
flattening at e9bc3e3, 30,640 LUTs in all against 30,046 for the flattened
netlist; a CCU2C counts as two LUTs; the 285 LUT RAM blocks are not
counted, 120 of them in the capture and 142 in the read side and bridge):

| Unit | Count | LUTs | Table | RAMs | Table |
|---|---|---|---|---|---|
| LVDS capture, alignment and deskew (with group shells) | 8 | 4,046 | 4,800 | 0 | 0 |
| Frame decoder and Reed-Solomon correction | 8 | 10,528 | 19,200 | 0 | 0 |
| Mixed-width clock-crossing FIFO | 8 | 1,760 | 3,200 | 56 | 56 |
| Packet assembly and ECC buffer manager | 1 | 6,089 | 5,000 | 72 | 72 |
| Header builder | 1 | 487 | 3,000 | 0 | 0 |
| Read pipeline, MAC port and speed bridge checker | 1 | 4,664 | 4,000 | 0 | 10 |
| Gigabit MAC with register and readback protocol | 1 | not built | 3,000 | not built | 4 |
| Trace trigger, filters and SDRAM controller | 1 | not built | 2,500 | not built | 8 |
| SPI port, registers, clock and reset wrappers | 1 | 2,799 | 1,500 | 0 | 0 |

The documents in `doc/` are the specification:

| Document | Content |
|---|---|
| `link_frame.rst` | frame, code, scrambler, lanes, lock rules, emulator pattern |
| `rates.rst` | rates, read-side budget, 128 us latency bound, sizes |
| `packet.rst` | packet format, sequence rules, buffer, SECDED, slots, read pipeline |
| `slot_protocol.rst` | what the Murphi models of the slot protocol check and decided |
| `interface.rst` | MAC client port, SPI target, register bus and register map |
| `clocks_resets.rst` | clock plan, resets of each domain, group restart, crossing list |
| `pins.rst` | pin and bank plan (generated) |
| `units.rst` | hierarchy, cells and unit boundaries |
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
| `make pnr` | synthesis, place and route on the committed seed (`flow/seed`), bitstream |
| `make full-pnr-seeds` | place and route on four seeds, two at a time |
| `make full-sim` | full-length simulations at N = 147 and N = 320 |
| `make full` | both of the above |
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
| `fpga` | FPGA top, cell wrappers, shell (group I/O, core PLL, speed bridge), pin constraints |
| `model` | Python reference model of the codec and packet stream, with tests |
| `formal/murphi` | Murphi models of the slot protocol |
| `tb` | top-level testbench, scoreboard, unit testbenches, ECP5 primitive models |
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

4. Place and route does not converge yet: router2 falls to 5,000 to 9,000 overused
   wires and stalls, router1 makes no progress, so there is no routed timing,
   hold figure or bitstream. After placement the core clock is estimated at
   43.4 MHz (HeAP) and 49.95 MHz (static), below its 50 MHz. The heatmaps
   put the congestion on the wires into and out of the EBRs (buffer, FIFOs)
   and on the register read mux. `runs/first_full_pnr.md` has the figures,
   the cause and the next fixes (floorplan, per-bank write registers, bank
   select without a fabric mux, register mux restructure, fewer resets).
5. Per-unit LUT counts above the requirements' table (see Status):
   packet assembly and ECC buffer manager 6,089 against 5,000 (the 9-way
   bank select alone is 1,762), read side with the speed bridge 4,664
   against 4,000 (the bridge alone 3,384), registers, SPI and resets 2,799
   against 1,500 (the register read mux is about 2,000).
6. The release checks not yet in place: 90% line coverage, the smoke test
   on the synthesized netlist, four seeds with hold reported, and the
   routed-delay check of every crossing (`scripts/check_crossings.py`
   exists but has run only on an out-of-context FIFO, where it fails for
   want of the full design's paths). The four-state Icarus run exists and
   passes, but it brings group A's links only partly into frame lock and
   leaves group B's pairs low.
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
13. The static placer of nextpnr did not converge on the link FIFO out of
    context (the wrapper's write registers), and the packet buffer out of
    context routed on only two of four seeds within 25 minutes.
