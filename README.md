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
clause 22 PHY model and an SDRAM model. A link with frequent uncorrectable
frames next to full-rate links loses frames of its own above the specified
gap rate, while the other links lose nothing (known issue 2). Release 2,
the slice header with the bunch crossing and correction counts, is
specified and modelled but not built (known issue 1).

Release 1.0 is commit c2a5bdd: `make release` from a clean clone of it (run
P) passed every step, and its place and route meets every clock, hold
included, on all four seeds, with every clock crossing and every pin budget
within bounds (`runs/release_1_0.md`, with runs N and O before it). The RTL
has changed since then. The SPI target counts every write as made or
dropped (SPI_WRITES, SPI_WRITES_DROPPED), the trace capture never drives
SDRAM DQ unknown, registers its buffer hit and refuses an arm before the
SDRAM is ready, the gigabit port replies from the address a request was
sent to, gives back trace words that a port reset cut, and holds MDIO
through a PHY reset pulse and 5 ms after it, and the capture's eye sweep
lands every lane 32 taps from its eye's edges. Run Q is the four seeds of
that RTL (`runs/robustness_pnr.md`). The release steps that have not been
repeated on it (full-length runs, coverage) keep their figures of run P and
say so. Figures below name the commit and the run that made them.

| Item | Result | Source |
|---|---|---|
| Specification and model | link frame, packets, buffer, interface and host protocol, PHY management, trace, clocks and resets, lock time, frequent gaps, floorplan, pin timing budgets, and the release-2 slice header; 73 model tests pass, 13 of them on the release-2 format | CI at a45845c |
| Slot protocol | both Murphi models pass (5.9 M and 7.5 M states), broken copies caught | `runs/murphi/README.md` |
| Top-level testbench | 56 scenario runs; 53 pass with no failed check, among them register_map, phy_management, trace_port_reset, host_port, host_meetings, rx_errors, stranded_rows, the gap-rate runs at the specified rate and the 24 reset_edges runs, and 3 fail in the scoreboard as listed misses (gap_one_spread_147 10 checks, gap_one_spread_320 4,029, gap_rate2_320 13; known issue 2); scoreboard byte for byte against the model and the uplink, frame-lock bound asserted in each (longest 315.3 us) | `make -C tb/top all-scenarios` at f6cadcf |
| Full rate, N = 147 and 320 | 11.20 Gb/s of payload, FIFO peak 2 rows, no idle cycle between packets when the next is ready; 0 of 134,304 and 0 of 133,828 testbench checks and 0 of 229,358 and 0 of 228,137 scoreboard checks fail | all-scenarios at f6cadcf (run P at c2a5bdd gave the same rates) |
| Largest word latency | 97.4 us at most over the passing scenarios (m1_hard_reset; bound 128 us, s4_long_stall outside its stall), 67.2 and 78.9 us at full rate; words of a link above its gap rate took up to 180.7 us (gap_one_spread_320) | all-scenarios at f6cadcf; the stall allowance of s4_long_stall in `runs/top_level_sims.md` |
| Frequent gaps | with seven full-rate links in phase, a link with 1 uncorrectable frame in 64 loses nothing else at N = 147 and 320 and one with 2 in 64 at N = 147 (the specified rate); above it (2 in 64 at N = 320, 7 in 64 spread) its FIFO overflows, every loss counted and shown as a gap, and the other seven links lose nothing and stay within 74 us | gap scenarios at 341101a and ebb59b9, `doc/rates.rst` |
| Rows stranded by a clock stop | the last row written before each of ten stops (k = -1 to 8 link cycles after a write) reached the uplink 3.8 to 12.5 us after the stop; stranded_rows passes again at f6cadcf | stranded_rows at ebb59b9 (figures) and f6cadcf |
| Reset edges | each reset of the clock plan alone in traffic, with an access at its port in the first cycle after it, each scenario at three phases of the other clocks; the status byte, data and outcome of every SPI access at a reset edge checked against the interface specification, SPI writes against SPI_WRITES and SPI_WRITES_DROPPED; 24 runs pass, and each new check failed once on a wrong expectation | all-scenarios at f6cadcf, planted expectations in `doc/test_plan.rst` |
| Host port | 276 cycles in which SPI and host requests met on the register bus, 68 of them in one cycle, same-address reads and writes both ways, every outcome as specified; bad-FCS, RX_ER, runt, oversize and wrong-address frames counted exactly and never answered; replies from the address a request was sent to; a port reset that cuts trace reads gives their words back (trace_port_reset); host_port aims four hard core resets at its requests | host_meetings and rx_errors at ebb59b9 (cycle counts), all-scenarios at f6cadcf |
| Frame-lock time | bound of 1,830 us (probability 1 - 1e-6, any skew) derived and asserted in every scenario; every lane's tap at least 33.7 taps from its modelled eye edges over 3,360 random starts, longest lock 464.9 us; a forced overshoot beyond the upper edge and a round limit pass, and the release-1.0 sweep fails all three | `doc/capture.rst`, `runs/capture_eye_centring.md` (capture unit testbench at f6cadcf) |
| Block RAM half order | every block as Yosys maps an inferred 512 x 36 memory, pin for pin (`make check-bram`); a swapped copy fails | CI | 22 steps, 22 passed, 4.6 min on a clean clone of 52ad863 with an empty HOME on a quiet machine of 15 cores, and 22 of 22 in 6.1 min on a clean clone of a45845c beside eight top-level simulations | clean clone, empty HOME |
| Unit testbenches | all pass: decoder, link FIFO (clock stops, hysteresis, DP16KD model), capture (sequence 19, forced overshoot 5, round limit 1, random starts 4; `regress` with three frame-file seeds and PRBS-7), packet buffer 165 and smoke 66, speed bridge 37, registers 125, emulator, forward path 251, gigabit port 3,894 (reply address, PHY wait, pulse after the reply, and 830 checks of the receive delay), trace mux 83, trace store 187 with the SDRAM model's own 35 | CI clean clone of a45845c; capture `regress` at f6cadcf |
| Review findings | every row of `doc/design_review.rst` has its test or run; R4 (frequent gaps) and R11 (half order through the output register) are open, and T1 to T10 of release 2 are open or not built | `doc/design_review.rst` |
| Planted faults | 6 of 6 caught (one in the LVDS constraints); a seventh, in the gigabit engine's reset value, is equivalent and listed as such | `tests/mutants.tsv`, CI at a45845c |
| CI | 22 steps, 22 passed, 4.3 min on a clean clone of d836f47 with an empty HOME on a quiet machine of 15 cores, and 22 of 22 in 6.6 min on a clean clone of 5357046 beside the coverage step of run P | clean clone, empty HOME |
| Four-state run | no unknown on any output, inout or output enable of `fpga_top` after reset: release run 955,945 checks, 0 failed, with all eight links in frame lock and RGMII, SDRAM and MDIO driven; SDRAM DQ driven and checked at 310 SDRAM clock edges, and the planted write data before the first burst fails 2 checks; CI runs a shorter one | `make -C tb/fourstate release` and `planted-dq` at a45845c |
| Line coverage | 99.0% of the 2,977 lines Verilator counts over all RTL files at the top level (2,946 covered, 37 scenarios), 99.6% with 11 unit testbenches merged; the report's self-test fails 7 of 7 bad inputs; not measured on the RTL after release 1.0 | run P at c2a5bdd |
| Lockstep runs | SDRAM controller and forward path against those of 3f1d7c5, and the trace capture against that of 9a46568, on the same random inputs: 0 mismatches (3 M cycles each; 506 packets); a planted line in each gives mismatches (101,161, 343 and 84,293) | `make -C tb/lockstep`, `make -C tb/lockstep planted` at a45845c |
| Netlist smoke test | short scenario on the synthesized netlist: 0 of 58,071 testbench and 0 of 95,974 scoreboard checks fail, 185 packets; the planted netlist fails 9,924 scoreboard checks | `make gate-sim` and `make gate-sim-planted` at a45845c |
| Synthesis | 31,076 LUT4, 2,945 CCU2C, 315 LUT RAM blocks, 37,750 FF, 141 DP16KD; placed 40,520 of 83,640 TRELLIS_COMB, 120 of 365 I/O | run Q at the RTL of 5339fbb |
| Place and route | run Q at the RTL of 5339fbb: all four seeds route, meet every clock with no hold violation and pack; worst of four seeds: core 57.91 MHz against 50, link clocks 63.71, gear clocks 171.14 against 100, rgmii_rx 127.98, rgmii_tx 150.01, sdram 135.24 against 125, SPI 85.25 against 20. Release 1.0 (run P at c2a5bdd) had sdram at 127.39 | `runs/robustness_pnr.md`, `runs/release_1_0.md` |
| Clock crossings | 38 of 38 rows within their bounds on all four seeds of run Q (and of runs N, O and P before it); every crossing of the netlist must match a row and every row must be found, each with its synchronizer structure; a late pointer bit and a removed synchronizer stage are caught | `make check-crossings-planted` at a45845c, the check of each seed in run Q |
| Pin timing budgets | LVDS capture, RGMII receive and transmit, MDIO, SDRAM commands, write data and read capture, and SPI, 38 rows with their assumed figures marked in the documents; 38 of 38 pass on all four seeds of run Q (and of runs N, O and P), smallest margin 0.028 ns (RGMII receive delay range at the largest assumed insertion); 36 of 36 planted inputs caught on the committed seed of run Q | `make check-io-planted` at a45845c, the check of each seed in run Q |

Sizes by unit against the requirements' table (`make unit-luts` on the
design files of a45845c, Yosys without flattening, 38,176 LUTs in all; a
CCU2C counts as two LUTs, and the 315 LUT RAM blocks are counted apart):

| Unit | Count | LUTs | Table | LUT RAM | FFs | RAMs | Table |
|---|---|---|---|---|---|---|---|
| LVDS capture, alignment and deskew (with group shells) | 8 | 4,518 | 4,800 | 128 | 8,154 | 0 | 0 |
| Frame decoder and Reed-Solomon correction | 8 | 10,568 | 19,200 | 0 | 7,776 | 0 | 0 |
| Mixed-width clock-crossing FIFO | 8 | 1,992 | 3,200 | 0 | 3,672 | 56 | 56 |
| Packet assembly and ECC buffer manager | 1 | 7,232 | 5,000 | 23 | 7,751 | 72 | 72 |
| Header builder | 1 | 487 | 3,000 | 0 | 212 | 0 | 0 |
| Read pipeline, MAC port, speed bridge and forward path | 1 | 5,544 | 4,000 | 152 | 2,927 | 8 | 10 |
| Gigabit MAC with register and readback protocol, PHY management | 1 | 2,820 | 3,000 | 0 | 1,966 | 3 | 4 |
| Trace trigger, filters and SDRAM controller (with the record mux) | 1 | 1,680 | 2,500 | 12 | 2,241 | 2 | 8 |
| SPI port, registers, clock and reset wrappers | 1 | 3,335 | 1,500 | 0 | 3,652 | 0 | 0 |
| Total | | 38,176 | 46,200 | 315 | 38,351 | 141 | 150 |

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
| `make -C tb/top all-scenarios` | every top-level scenario, eight at a time, with one result line each (56 runs in about 70 min at f6cadcf) |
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

1. Release 2, the bunch-crossing counter and per-link correction counts in
   a 12-byte slice header, is specified (packet, rates, link FIFO, clocks
   and resets, interface, trace and speed bridge documents, review rows T1
   to T10) and the model builds its format byte for byte under a format
   option (`model/tests/test_packet_release2.py`), but no RTL of it is
   built. The model and the scoreboard still default to release 1. The
   specification counts idle frames in the emulator's frame counter for the
   bridge's crossing check, which the link frame specification, the model's
   default and the testbench emulator do not do yet. The uncorrectable count
   in the header saturates at 511, the range of the nine tag bits that carry
   it, not at the field's 65,535.

Misses and weaknesses:

2. A link with frequent gaps next to full-rate links loses frames of its
   own (review finding R4). Its short packets can take only its two slots,
   which wait behind the other links' full packets, so above the specified
   gap rate of the rates document (2 uncorrectable frames in 64 at N = 147,
   1 in 64 at N = 320, spread) its FIFO fills with the other links at full
   rate and in phase. Three top-level scenarios fail on that and stay in as
   misses: gap_one_spread_147 (link 5 loses 514 frames in its FIFO besides
   its 1,026 uncorrectable ones, 10 scoreboard checks fail),
   gap_one_spread_320 (2,992 frames, 4,029 checks) and gap_rate2_320 (701
   frames, 13 checks), in the all-scenarios run at f6cadcf. In every gap run the other links lose nothing and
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
   forward path 605), registers, SPI and resets 3,335 against 1,500 (the
   per-link register words 1,400 and the register bus 1,132). The whole
   design is 38,176 of 46,200 LUTs and 141 of 150 block RAMs (`make
   unit-luts` on the design files of a45845c).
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
7. Frame lock is bounded at 1,830 us from a start-up or group restart with
   probability 1 - 1e-6 (capture specification, Start-up time), and every
   top-level scenario asserts it. The bound takes the start tap at the worst
   point of an edge for any skew, with two lost visits or one lock on a
   wrong position on top (12 rounds and 2 sweeps), so it is far above the
   230 to 465 us that start-ups take in the testbenches (`runs/capture_eye_centring.md`).
   It is longer than the 1,180 us of release 1.0, which left out locks on a
   wrong position and assumed skews spread evenly over a bit. The tap
   placement of at least 32 taps from the eye's edges rests on the assumed
   25 ps per tap and on scrambled code bits next to the sync bit.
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
    for in a host request starts about 1.35 us (67 core cycles) after the
    reply's last byte has reached TXD, on the assumption that the PHY has put the
    reply on the line by then. A PHY_CONTROL write over SPI while a host
    request is still being parsed starts the pulse at once, and that
    request's reply is lost.
12. Each reset-edge scenario runs at three fixed phases of the other clocks
    (the SPI toggle at three points of its core cycle, the emulators, the
    PHY receive clock and the reset pin shifted), not over a sweep, and the
    rgmii_tx and sdram clocks keep their phase to the core in every
    variant. No run places SCLK 24 within 150 ns of a core reset edge,
    where the interface specification allows either status.
13. Timing on all four seeds holds with modest margins (run Q at the RTL of
    5339fbb, `runs/robustness_pnr.md`). sdram's worst is now 135.24 MHz
    against 125 (seed 4, the trace capture's arm event into its state),
    after the registered buffer hit took the read event logic off the top.
    rgmii_rx reached 127.98 MHz on seed 3 through the receive buffer's
    half-cycle write into its block RAM (3.91 ns of the 4 ns half period),
    and the core 57.91 MHz against 50 on seed 1. The link clocks reached
    63.71 MHz at worst, down from 70.66 in run O, with the capture's new
    sweep. The packet buffer's half-cycle write was the core's worst in runs
    F, I and L and depends on the three write-data stage copies staying
    apart in synthesis. Seed 3 of run O took 531 router2 iterations to
    resolve its last overused wires, against 100 to 178 for the other seeds.
14. CI's wall time depends on the machine: 4.3 min for d836f47 and 6.6 min
    for 5357046 beside five coverage simulations, 4.6 min for 52ad863 and
    6.1 min for a45845c beside eight top-level simulations, on a machine of
    15 cores;
    8.9 min for e1324fe and 21.3 min for an earlier commit while coverage
    and netlist runs loaded the machine (load 8 to 15), on an earlier
    machine.
15. The netlist smoke test runs the short scenario only and has no delays.
   Three testbench checks of host accesses (against the core reset, the SPI
   load time and the count of bus meetings) run on the RTL only, because no
   register bus signal keeps a driven name in the netlist. Synthesis leaves
   493 named nets with undriven bits, which the tap script refuses; other
   name-based scripts (planted faults, crossing scan) were not checked
   against them.
16. The crossing check shows no routed figure for the PLL lock inputs and the
   IDDRX2F resets, which nextpnr does not time, and takes each held-data
   input at its largest arrival, which can only overstate. nextpnr times
   OCEA of the 36-bit block RAMs against the write clock while the design
   drives it from the read clock; no tool here settles which clock the low
   half's output register uses in that mode.
