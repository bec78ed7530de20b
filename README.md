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

All units of the requirements' table are built: the main path for all eight
links at full width, the speed bridge with its forward path, the gigabit
port with the host register protocol, PHY management (MDIO and the PHY
reset) and a tunable receive delay, and the trace unit with its SDRAM
controller. They sit inside the real FPGA top level and run under the
self-checking top-level testbench, which drives the links, an RGMII host, a
clause 22 PHY model and an SDRAM model. The later header change is not
started. A link with frequent uncorrectable frames next to full-rate links
loses frames of its own above the specified gap rate, while the other links
lose nothing (known issue 2). Release 1.0 is commit c2a5bdd: `make
release` from a clean clone of it (run P) passed every step, and its place
and route meets every clock, hold included, on all four seeds, with every
clock crossing and every pin budget within bounds. The release runs are in
`runs/release_1_0.md`: run N is `make release` from a clean clone of
3f1d7c5, whose two seed misses led to the SDRAM decision and forward read
enable restructuring of 1fa15af; run O is the four seeds of 1fa15af; run P
is the release run. Later commits change documents and scripts outside the
release steps only. Figures below name the commit and the run that made
them.

| Item | Result | Source |
|---|---|---|
| Specification and model | link frame, packets, buffer, interface and host protocol, PHY management, trace, clocks and resets, lock time, frequent gaps, floorplan, pin timing budgets; 60 model tests pass | CI |
| Slot protocol | both Murphi models pass (5.9 M and 7.5 M states), broken copies caught | `runs/murphi/README.md` |
| Top-level testbench | 39 scenarios; 36 pass with no failed check, among them register_map, phy_management, host_meetings, rx_errors, stranded_rows, the gap-rate runs at the specified rate and the eight reset_edges runs, and 3 fail in the scoreboard as listed misses (gap_one_spread_147 8 checks, gap_one_spread_320 4,074, gap_rate2_320 17; known issue 2); scoreboard byte for byte against the model and the uplink, frame-lock bound asserted in each | run P at c2a5bdd: full147 and full320, and the other 37 in the coverage step (`runs/release_1_0.md`) |
| Full rate, N = 147 and 320 | 11.20 Gb/s of payload, FIFO peak 2 rows, no idle cycle between packets when the next is ready; 0 of 134,783 and 0 of 134,303 testbench checks and 0 of 230,204 and 0 of 228,941 scoreboard checks fail | run P at c2a5bdd |
| Largest word latency | 113.5 us at most over the passing scenarios (bound 128 us, s4_long_stall outside its stall), 68.5 and 77.3 us at full rate; words of a link above its gap rate took up to 174.5 us (gap_one_spread_320) | run P at c2a5bdd; the stall allowance of s4_long_stall in `runs/top_level_sims.md` |
| Frequent gaps | with seven full-rate links in phase, a link with 1 uncorrectable frame in 64 loses nothing else at N = 147 and 320 and one with 2 in 64 at N = 147 (the specified rate); above it (2 in 64 at N = 320, 7 in 64 spread) its FIFO overflows, every loss counted and shown as a gap, and the other seven links lose nothing and stay within 74 us | gap scenarios at 341101a and ebb59b9, `doc/rates.rst` |
| Rows stranded by a clock stop | the last row written before each of ten stops (k = -1 to 8 link cycles after a write) reached the uplink 3.8 to 12.5 us after the stop | stranded_rows at ebb59b9 |
| Reset edges | each reset of the clock plan alone in traffic, with an access at its port in the first cycle after it, among them SPI reads and writes reaching the bus in the first core cycle after a hard reset; 8 scenarios pass | reset_edges scenarios at ebb59b9, e1d388d and c1d045e (`runs/top_level_sims.md`) |
| Host port | 276 cycles in which SPI and host requests met on the register bus, 68 of them in one cycle, same-address reads and writes both ways, every outcome as specified; bad-FCS, RX_ER, runt, oversize and wrong-address frames counted exactly and never answered | host_meetings and rx_errors at ebb59b9 |
| Frame-lock time | bound of 1,180 us (probability 1 - 1e-6) derived and asserted in every scenario; longest measured 315.3 us at start-up, 196.2 us after a restart | `doc/capture.rst`, capture unit testbench (19 of 19 at fe711cc) |
| Block RAM half order | every block as Yosys maps an inferred 512 x 36 memory, pin for pin (`make check-bram`); a swapped copy fails | CI |
| Unit testbenches | all pass: decoder, link FIFO (clock stops, hysteresis, DP16KD model), capture 19, packet buffer 165 and smoke 66, speed bridge, registers, emulator, forward path 251 (also at 1fa15af), gigabit port 3,631 (PHY management with the 10 ms PHY reset, and 830 checks of the receive delay), trace mux, trace store 175 with the SDRAM model's own 35 (also at 1fa15af) | CI clean clone of aa79408, and runs at c02c192 (gigabit port), 02bad33 (packet buffer, trace store) and fe711cc (capture) |
| Review findings | every row of `doc/design_review.rst` has its test or run; R4 (frequent gaps) and R11 (half order through the output register) are open | `doc/design_review.rst` |
| Planted faults | 6 of 6 caught (one in the LVDS constraints); a seventh, in the gigabit engine's reset value, is equivalent and listed as such | `tests/mutants.tsv`, CI |
| CI | 22 steps, 22 passed, 4.3 min on a clean clone of d836f47 with an empty HOME on a quiet machine of 15 cores, and 22 of 22 in 6.6 min on a clean clone of 5357046 beside the coverage step of run P | clean clone, empty HOME |
| Four-state run | no unknown on any output, inout or output enable of `fpga_top` after reset: release run 734,051 checks, 0 failed, with all eight links in frame lock and RGMII, SDRAM and MDIO driven (SDRAM DQ unknown outside write words at 2 SDRAM clock edges, known issue 15); CI runs a shorter one | run P at c2a5bdd |
| Line coverage | 99.0% of the 2,977 lines Verilator counts over all RTL files at the top level (2,946 covered, 37 scenarios), 99.6% with 11 unit testbenches merged; the report's self-test fails 7 of 7 bad inputs | run P at c2a5bdd |
| Lockstep runs | SDRAM controller and forward path of 1fa15af against those of 3f1d7c5 on the same random inputs: 0 mismatches (3 M cycles; 506 packets); a planted line in each gives mismatches | `make -C tb/lockstep`, `make -C tb/lockstep planted` at 1fa15af |
| Netlist smoke test | short scenario on the synthesized netlist: 0 of 58,105 testbench and 0 of 96,043 scoreboard checks fail, 185 packets; the planted netlist fails 9,927 scoreboard checks | run P at c2a5bdd |
| Synthesis | 30,553 LUT4, 2,869 CCU2C, 307 LUT RAM blocks, 37,532 FF, 141 DP16KD; placed 39,717 of 83,640 TRELLIS_COMB, 120 of 365 I/O | run P at c2a5bdd (the same as run O) |
| Place and route | run P at c2a5bdd: all four seeds route, meet every clock with no hold violation and pack, with the figures of run O at 1fa15af, whose netlist and placement it repeats; worst of four seeds: core 58.12 MHz against 50, link clocks 70.66, gear clocks 157.58 against 100, rgmii_rx 134.95, rgmii_tx 147.86, sdram 127.39 against 125, SPI 82.97 against 20. Run N at 3f1d7c5 missed sdram on seed 2 and rgmii_tx on seed 4 | `runs/release_1_0.md` |
| Clock crossings | 38 of 38 rows within their bounds on all four seeds of runs N, O and P; every crossing of the netlist must match a row and every row must be found, each with its synchronizer structure; a late pointer bit and a removed synchronizer stage are caught | `make check-crossings`, `make check-crossings-planted` |
| Pin timing budgets | LVDS capture, RGMII receive and transmit, MDIO, SDRAM commands, write data and read capture, and SPI, 38 rows with their assumed figures marked in the documents; 38 of 38 pass on all four seeds of runs N, O and P, smallest margin 0.028 ns (RGMII receive delay range at the largest assumed insertion); 36 of 36 planted inputs caught on the committed seed of runs O and P (run N missed one, since fixed) | `make check-io`, `make check-io-planted` |

Sizes by unit against the requirements' table (`make unit-luts` on the
design files of c2a5bdd, Yosys without flattening, 37,458 LUTs in all; a CCU2C counts as
two LUTs, and the 307 LUT RAM blocks are counted apart):

| Unit | Count | LUTs | Table | LUT RAM | FFs | RAMs | Table |
|---|---|---|---|---|---|---|---|
| LVDS capture, alignment and deskew (with group shells) | 8 | 4,038 | 4,800 | 120 | 8,154 | 0 | 0 |
| Frame decoder and Reed-Solomon correction | 8 | 10,568 | 19,200 | 0 | 7,776 | 0 | 0 |
| Mixed-width clock-crossing FIFO | 8 | 1,992 | 3,200 | 0 | 3,672 | 56 | 56 |
| Packet assembly and ECC buffer manager | 1 | 7,232 | 5,000 | 23 | 7,751 | 72 | 72 |
| Header builder | 1 | 487 | 3,000 | 0 | 212 | 0 | 0 |
| Read pipeline, MAC port, speed bridge and forward path | 1 | 5,544 | 4,000 | 152 | 2,927 | 8 | 10 |
| Gigabit MAC with register and readback protocol, PHY management | 1 | 2,759 | 3,000 | 0 | 1,843 | 3 | 4 |
| Trace trigger, filters and SDRAM controller (with the record mux) | 1 | 1,633 | 2,500 | 12 | 2,213 | 2 | 8 |
| SPI port, registers, clock and reset wrappers | 1 | 3,205 | 1,500 | 0 | 3,585 | 0 | 0 |
| Total | | 37,458 | 46,200 | 307 | 38,133 | 141 | 150 |

The documents in `doc/` are the specification:

| Document | Content |
|---|---|
| `link_frame.rst` | frame, code, scrambler, lanes, lock rules, emulator pattern |
| `rates.rst` | rates, read-side budget, 128 us latency bound, frequent gaps and the specified gap rate, sizes |
| `packet.rst` | packet format, sequence rules, buffer, SECDED, slots, read pipeline |
| `slot_protocol.rst` | what the Murphi models of the slot protocol check and decided |
| `interface.rst` | MAC client port, SPI target, register bus, register map, gigabit port protocol |
| `clocks_resets.rst` | clock plan, resets of each domain, group restart, crossing list |
| `floorplan.rst` | block RAM sites and where each unit is placed |
| `pins.rst` | pin and bank plan (generated) |
| `units.rst` | hierarchy, cells and unit boundaries |
| `gigabit_port.rst` | gigabit port and forward path: structure, buffers, forward filter, PHY management |
| `trace.rst` | trace records, record mux, trace store, SDRAM controller, readback |
| `capture.rst` (with the frame-lock time), `frame_decoder.rst`, `link_fifo.rst`, `packet_buffer.rst`, `registers_and_resets.rst`, `speed_bridge.rst` | how each unit works |
| `correction_statistics.rst` | uncorrectable and miscorrected frame rates (generated) |
| `test_plan.rst` | top-level scenarios and what they check |
| `design_review.rst` | review findings with their covering tests |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs Verilator lint, the model's pytest suite, every unit testbench, the
short top-level scenario against the Python reference model (in a build with
that scenario alone) and an elaboration of every other scenario, the
four-state Icarus run, Yosys synthesis of the whole design, nextpnr packing
for the LFE5U-85F, the pin plan check, the block RAM mapping check and the
planted-fault runs, six steps at a time, and ends with one summary line.
`.ci/run` installs pytest and numpy with pip and falls back to Debian's
packages for any missing tool.

| Target | What it does |
|---|---|
| `make lint`, `make synth`, `make pack` | single CI stages |
| `make pnr` | synthesis, place and route on the committed seed (`flow/seed`) with the static placer and the block RAM sites of `scripts/floorplan.py`, bitstream, placement picture, crossing check and pin budgets |
| `make full-pnr-seeds` | place and route on four seeds at once, and the summary of all four (clocks, hold, routed, bitstream) |
| `python3 scripts/unit_regions.py build/flow/seed_3/placement.json` | the floorplan document's table of unit regions from a placement dump |
| `make check-io`, `make check-io-planted` | every pin timing budget on the four seeds' routed reports; each row against a planted report or figure |
| `make check-crossings`, `make check-crossings-planted` | the netlist crossing scan and the routed bounds of every crossing on the four seeds; a late pointer bit and a removed synchronizer stage |
| `make coverage` | line coverage over all RTL files from every top-level scenario except full147 and full320 (five at a time; 2.2 h in release run P beside its other steps, before the 16 phase runs of the reset-edge scenarios were added) and from the unit testbenches; fails under 90% at the top level or when a scenario does not run to its end; `make -C tb/coverage selftest` runs the report on 7 bad inputs |
| `make -C tb/lockstep`, `make -C tb/lockstep planted` | the SDRAM controller and the forward path against their versions at 3f1d7c5 (from git history) on the same random inputs; a planted line in each must give mismatches |
| `make gate-sim`, `make gate-sim-planted` | the short scenario on the synthesized netlist, and on a copy with a planted MAC data fault that must fail |
| `make -C tb/fourstate release` | the four-state run until all eight links are in frame lock (about 10 min) |
| `make check-bram` | every block RAM of the SRAM wrapper against Yosys's own mapping of an inferred 512 x 36 memory, and a planted half swap that must fail |
| `make unit-luts` | synthesis without flattening and the size of each unit against the requirements' table |
| `make full-sim` | full-length simulations at N = 147 and N = 320, side by side |
| `make full` | `make full-sim` and `make full-pnr-seeds` |
| `make release` | synthesis, then `full-pnr-seeds`, `full-sim`, `coverage`, `gate-sim` and the four-state release run side by side, then the coverage report's self-test, the planted netlist, `check-io` and the crossing checks, with one summary in `build/release/summary.txt` (148 min in run P on 15 cores) |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make -C tb/top run SCENARIO=name` | one top-level scenario (see `doc/test_plan.rst`) |
| `make -C tb/top all-scenarios` | every top-level scenario, eight at a time, with one result line each (about an hour before each reset-edge scenario ran at three phases, which adds 16 runs of 5 to 8 min) |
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
| `tb` | top-level testbench, scoreboard, unit testbenches, ECP5 primitive models, SDRAM and PHY management models |
| `tests/cases` | vectors and inputs the project generates |
| `flow`, `scripts` | synthesis and place-and-route flow, generators and checks |
| `runs` | records of the runs that decided something |

## Known issues

Part not built yet:

1. The later header change (bunch-crossing counter and per-link correction
   counts) is not started.

Misses and weaknesses:

2. A link with frequent gaps next to full-rate links loses frames of its
   own (review finding R4). Its short packets can take only its two slots,
   which wait behind the other links' full packets, so above the specified
   gap rate of the rates document (2 uncorrectable frames in 64 at N = 147,
   1 in 64 at N = 320, spread) its FIFO fills with the other links at full
   rate and in phase. Three top-level scenarios fail on that and stay in as
   misses: gap_one_spread_147 (link 5 loses 509 frames in its FIFO besides
   its 1,026 uncorrectable ones, 8 scoreboard checks fail),
   gap_one_spread_320 (2,822 frames, 4,074 checks) and gap_rate2_320 (916
   frames, 17 checks). In every gap run the other links lose nothing and
   stay within 128 us, and every loss is counted in LINK_OVERFLOWS and
   shows as a sequence gap. The fix is a per-link ring with packet
   descriptors in place of the two fixed slots, which changes the slot
   protocol and its Murphi models. Eight links at 7 in 64 fit only because
   the read pipeline loses no cycle between packets, where the budget
   allows two.
3. nextpnr has no constraints on the I/O and does not report clock insertion,
   so every pin budget (`make check-io`) rests on assumed device and board
   figures marked in its document. The RGMII receive clock's insertion
   through the primary network is bounded only by an assumed 0 to 4.0 ns,
   so RXD and RX_CTL pass DELAYFs that software tunes over SPI (RX_DELAY).
   The default of 64 taps suits an insertion of about 0.9 to 2.5 ns
   (derived); outside that a board needs the tuning sweep of the gigabit
   port document before host traffic works. The 128 taps reach the largest
   assumed insertion with 0.028 ns to spare, which a real DELAYF delay at
   tap 0 (taken as nothing) would eat. RGMII transmit (0.066 ns) and SDRAM
   read capture (0.089 ns) have thin margins that rest on an assumed 0.3 ns
   of clock skew between two I/O cells of a bank. Hold is nextpnr's own
   min-delay analysis of the one speed-grade model.
4. Per-unit LUT counts above the requirements' table (see Status): packet
   assembly and ECC buffer manager 7,232 against 5,000 (the 9-way bank
   select alone is 1,762, the eight framers 2,695), read side with the
   speed bridge and forward path 5,544 against 4,000 (the bridge 3,362, the
   forward path 605), registers, SPI and resets 3,205 against 1,500 (the
   per-link register words 1,400 and the register bus 999). The whole
   design is 37,458 of 46,200 LUTs and 141 of 150 block RAMs (`make
   unit-luts` on the design files of c2a5bdd).
5. Hardware facts that simulation cannot settle and that the models assume:
   which IDDRX2F output is the earliest bit (Yosys has only a black box, and
   the Trellis database only the connections), the IDDRX1F and ODDRX1F
   conventions of the gigabit and SDRAM pins, the DELAYF step (25 ps) and
   control behaviour, the SDRAM timing figures, and the PHY figures (reset
   pulse, management timing). The order of the two 18-bit halves of a block
   RAM follows Yosys's own mapping of an inferred 512 x 36 memory for the 58
   blocks without an output register (`make check-bram`). The other 83
   (packet buffer, forward FIFO, gigabit and trace buffers) use the output
   register, which that mapping never uses, so their half order through it
   is still an assumption. For the PLLs, Trellis's ecppll and our instances
   differ on which CPHASE is zero phase. The design depends only on the
   phase of the SDRAM pin clock against the controller clock, two outputs
   with the same divider, where both conventions give the same 4 ns.
6. The Murphi models are cut down to finish in five minutes (one-place
   mailboxes, short packets, no core reset in the cycle model) and check no
   liveness property; whether a slot could be freed one stage earlier is
   undecided (`doc/slot_protocol.rst`).
7. Frame lock is bounded at 1,180 us from a start-up or group restart with
   probability 1 - 1e-6 (capture specification, Start-up time), and every
   top-level scenario asserts it. Two properties of the capture make the
   tail long. A lane that has not been centred yet repeats a failed hunt
   round without limit whenever some position had 12 right predictions in
   a row. About 3e-4 of the lanes end their eye sweep a few taps past an
   edge and lock on the neighbouring bit there, against the capture
   document's statement that the tap lands at least 32 taps from an edge.
8. Out of context, the packet buffer reached 64.45 MHz against the 67 MHz
   that a unit should reach alone, and the forward path only placed with
   HeAP (the static placer did not converge on it alone).
9. The trace corrections records are exact only while a link's counts
    grow by less than 256 between two copies, which the slice guarantees
    (16 and 8 at most). Above the specified record rates a corrections
    record can wait longer than about 40 cycles; the unit testbench checks
    the bound only at the specified rates.
10. A power-on reset from the reset pin or the PLL lock while the SDRAM is
    running leaves its open row open through the 200 us wait, longer than
    tRAS allows. A trace reset precharges first.
11. The PHY reset timing rests on assumed PHY figures: the port refuses
    management commands for 5 ms after PHY_RESET_N rises, and a pulse asked
    for in a host request starts about 1.35 us after the reply has left, on
    the assumption that the PHY has put the reply on the line by then.
12. Each reset-edge scenario runs at three fixed phases of the other clocks
    (the SPI toggle at three points of its core cycle, the emulators, the
    PHY receive clock and the reset pin shifted), not over a sweep, and the
    rgmii_tx and sdram clocks keep their phase to the core in every
    variant. No run places SCLK 24 within 150 ns of a core reset edge,
    where the interface specification allows either status.
13. Timing on all four seeds holds with modest margins (runs O and P): sdram's
    worst is 127.39 MHz against 125 on seed 2, through the trace capture's
    read event logic (three levels, 6.91 ns of routing), and the core's
    58.12 MHz against 50 on seed 3. The packet buffer's half-cycle write was
    the core's worst in runs F, I and L and depends on the three write-data
    stage copies staying apart in synthesis. Seed 3 of run O took 531
    router2 iterations to resolve its last overused wires, against 100 to
    178 for the other seeds.
14. CI's wall time depends on the machine: 4.3 min for d836f47 and 6.6 min
    for 5357046 beside five coverage simulations, on a machine of 15 cores;
    8.9 min for e1324fe and 21.3 min for an earlier commit while coverage
    and netlist runs loaded the machine (load 8 to 15), on an earlier
    machine.
15. Before the first write burst after power-up the SDRAM DQ pins are driven
    for one SDRAM clock edge with the empty record FIFO's unknown read data,
    because the DQ enable rises a cycle before word 0. No WRITE samples
    that edge. The four-state run counts such edges (2 in the release run,
    which has a power-up and a core reset request) and does not fail on them.
16. The netlist smoke test runs the short scenario only and has no delays.
   Three testbench checks of host accesses (against the core reset, the SPI
   load time and the count of bus meetings) run on the RTL only, because no
   register bus signal keeps a driven name in the netlist. Synthesis leaves
   493 named nets with undriven bits, which the tap script refuses; other
   name-based scripts (planted faults, crossing scan) were not checked
   against them.
17. The crossing check shows no routed figure for the PLL lock inputs and the
   IDDRX2F resets, which nextpnr does not time, and takes each held-data
   input at its largest arrival, which can only overstate. nextpnr times
   OCEA of the 36-bit block RAMs against the write clock while the design
   drives it from the read clock; no tool here settles which clock the low
   half's output register uses in that mode.
18. Behaviour found by reading the RTL and specified as it is, not changed:
   records are lost if the trace store is armed before the SDRAM is ready.
