# Release 1.0 runs

Three runs decided this release. Run P is the release run: release 1.0 is
commit c2a5bdd.

| Run | Commit | What ran | Result |
|---|---|---|---|
| N | 3f1d7c5 | `make release` in a clean clone with an empty HOME: synthesis, four place-and-route seeds, full147 and full320, coverage over 37 scenarios and 11 unit testbenches, the coverage report's self-test, the netlist smoke test and its planted copy, the four-state run, `make check-io` and its planted inputs, the crossing check and its planted faults | every step passed except two: seeds 2 and 4 missed a clock, and one planted pin input was not caught |
| O | 1fa15af | `make synth` and `make full-pnr-seeds` in the working checkout, whose design and flow files are those of 1fa15af; the unit testbenches of the two changed units; `make -C tb/lockstep` and `make -C tb/lockstep planted`; `make check-io-planted` and `make check-crossings-planted` on its seeds | all four seeds meet every clock with no hold violation and pack; crossings 38 of 38 and pin budgets 38 of 38 on every seed |
| P | c2a5bdd | `make release` in a clean clone with an empty HOME, the same steps as run N | every step passed |

All three use nextpnr-ecp5 0.11.1 with the static placer and router2
through `flow/pnr.sh`. Run O's design differs from run N's in two files
only, and the lockstep runs show both units cycle for cycle unchanged
against run N's versions (below). The design and flow files of c2a5bdd are
those of 1fa15af; the commits between them change records and documents.

## Run P, the release

`make release` in a clean clone of c2a5bdd with an empty HOME, on a machine
of 15 cores with nothing else running for most of it (a CI run of a later
commit, which changes only a unit-size script and the README, ran beside
its coverage step for 7 minutes). 148 minutes in all; every step passed:

| Step | Result | Wall (s) |
|---|---|---|
| synthesis | 30,553 LUT4, 2,869 CCU2C, 307 TRELLIS_DPR16X4, 37,532 TRELLIS_FF, 141 DP16KD, as run O | 173 |
| place and route, four seeds | all four route, meet every clock with no hold violation and pack; every clock figure equal to run O's (table below) and the committed seed's placement picture the same file as run O's | 1,155 |
| full147, full320 | 0 of 134,783 and 0 of 134,303 testbench checks fail, 0 of 230,204 and 0 of 228,941 scoreboard checks; 11.20 Gb/s of payload; largest word latency 68.5 and 77.3 us; no idle cycle between packets with a packet ready; longest frame lock 236.4 us | 1,225 |
| coverage | 37 scenarios each ran to its end; 98.96% of 2,977 lines at the top level (2,946 covered), 99.6% with the unit testbenches (2,966) | 7,813 |
| coverage self-test | 7 of 7 bad inputs fail as expected | 2 |
| netlist smoke test | short scenario on the netlist: 0 of 58,105 testbench and 0 of 96,043 scoreboard checks fail, 185 packets | 982 |
| planted netlist | 9,927 of 96,043 scoreboard checks fail | 827 |
| four-state run | 734,051 checks, 0 failed; 18 output and inout ports of 30 with 256,454 checks; SDRAM DQ driven unknown outside write words at 2 SDRAM clock edges (a known issue at c2a5bdd, fixed in 944e6a3) | 336 |
| `make check-io` | 38 of 38 rows pass on each of the four seeds (152 of 152) | 3 |
| `make check-io-planted` | 36 of 36 planted inputs caught | 16 |
| crossing check | 38 of 38 rows within bounds on each of the four seeds | 26 |
| crossing check, planted | 2 of 2 faults caught | 25 |

The simulations give the figures of run N to the check, so the
restructured SDRAM controller and forward path changed no count that the
testbenches, the scoreboard or the four-state run keep. The scenario
results of the coverage step: 34 scenarios pass with no failed check, and
the three known misses fail only in the scoreboard with run N's counts
(gap_one_spread_147 8, gap_one_spread_320 4,074 and gap_rate2_320 17 failed
checks). The largest word latency over the passing scenarios is 113.5 us
(s4_long_stall, 173.0 us across the stall outside its allowance); the
misses reach 112.4, 123.4 and 174.5 us.

    gap_one_spread_320     ran    simulation 0    testbench 130208 checks passed, 0 failed, 908 packets, 0 aborted, scoreboard 218092 passed, 4074 failed
    register_map           ran    simulation 0    testbench 82904 checks passed, 0 failed, 141 packets, 0 aborted, scoreboard 132342 passed, 0 failed
    Total                                2977     2946    99.0%
    total 98.96% of 2977 lines, minimum 90%: pass

The coverage count grew from run N's 2,971 lines to 2,977 with the new
SDRAM controller and forward path, both at 100%. The files under 100% are
those of run N, with the same figures: link_capture 92.6%, group_io 95.7%,
gigabit_port 96.7%, gigabit_rx 98.1%, trace_mux 98.5% and trace_store
99.1%.

The coverage step took 2.2 hours against run N's 3.6, five scenarios at a
time; run N shared the machine with other work.

## Run N, release steps

| Step | Result | Wall (s) |
|---|---|---|
| synthesis | 30,551 LUT4, 2,870 CCU2C, 307 TRELLIS_DPR16X4, 37,553 TRELLIS_FF, 141 DP16KD | 294 |
| place and route, four seeds | seeds 3 and 1 meet every clock; seed 2 misses sdram (117.05 MHz), seed 4 rgmii_tx (125.00, short by picoseconds) | 1,195 |
| full147, full320 | 0 of 134,783 and 0 of 134,303 testbench checks fail, 0 of 230,204 and 0 of 228,941 scoreboard checks; 11.20 Gb/s of payload; largest word latency 68.5 and 77.3 us | 2,263 |
| coverage | 37 scenarios each ran to its end; 99.0% of 2,971 lines at the top level (2,940 covered), 99.6% with the unit testbenches | 13,091 |
| coverage self-test | 7 of 7 bad inputs fail as expected | 4 |
| netlist smoke test | short scenario on the netlist: 0 of 58,105 testbench and 0 of 96,043 scoreboard checks fail, 185 packets | 1,696 |
| planted netlist | 9,927 of 96,043 scoreboard checks fail | 1,612 |
| four-state run | 734,051 checks, 0 failed; 18 output and inout ports of 30 with 256,454 checks; SDRAM DQ driven unknown outside write words at 2 SDRAM clock edges (a known issue at c2a5bdd, fixed in 944e6a3) | 825 |
| `make check-io` | 38 of 38 rows pass on the committed seed | 7 |
| `make check-io-planted` | 35 of 36 planted inputs caught, 1 missed (below) | 35 |
| crossing check | 38 of 38 rows within bounds | 57 |
| crossing check, planted | 2 of 2 faults caught | 62 |

The coverage step ran five scenarios at a time beside the seeds and the
other simulations, which is why it took 3.6 hours. Its scenario results:
34 scenarios pass with no failed check. The three known misses fail only in
the scoreboard, with the counts of the README (gap_one_spread_147 8,
gap_one_spread_320 4,074 and gap_rate2_320 17 failed checks). Every other
scoreboard and every testbench check passes.

    gap_one_spread_147     ran    simulation 0    testbench 135788 checks passed, 0 failed, 1423 packets, 0 aborted, scoreboard 232050 passed, 8 failed
    stranded_rows          ran    simulation 0    testbench 186432 checks passed, 0 failed, 735 packets, 0 aborted, scoreboard 317071 passed, 0 failed
    register_map           ran    simulation 0    testbench 82904 checks passed, 0 failed, 141 packets, 0 aborted, scoreboard 132342 passed, 0 failed
    Total                                2971     2940    99.0%

### Two seeds missed

Seed 2, sdram, eleven levels from the controller's decision:

    Info:   clk-to-q  0.40  0.40 Source store.controller.read_now_LUT4_D_1_Z_LUT4_C_1_B_LUT4_A_Z_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:      logic  0.18  2.69 Source store.controller.write_now_LUT4_Z.F
    Info:      logic  0.18  5.17 Source store.controller.read_row_hit_LUT4_C_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z_1.F
    Info:      setup  0.00  8.54 Source store.controller.power_rst_n_LUT4_D_Z_TRELLIS_FF_LSR_Q_LUT4_A_1_Z_LUT4_D_Z_TRELLIS_FF_Q.DI
    Info: 2.38 ns logic, 6.17 ns routing

The decision read `phase == RUN`, `active_wait == 0` and a row hit chosen
between two registered compares by the read request, so its inputs were
already two levels deep. Run M had the same path at nine levels (7.24 ns).

Seed 4, rgmii_tx, the forward path's read enable:

    Info:   clk-to-q  0.40  0.40 Source forward.pick_last_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    Info:    routing  1.42  4.18 Net forward.advance (118,37) -> (117,24)
    Info:    routing  1.19  6.83 Net forward.read_enable (112,23) -> (108,25)
    Info:      setup  0.00  8.00 Source forward.free_gray_TRELLIS_FF_Q_1.CE
    Info: 1.29 ns logic, 6.70 ns routing

A taken byte reached the read enable through `advance`, five levels spread
over 18 rows beside the eight block RAMs of the FIFO.

### The missed planted input

    MISSED  SDRAM flops to ODDRX1F, sdram_a[4] TXDATA1 6 ns later: 3.368 to 0.219

The planted 6 ns left a positive margin on this route, because another
SDRAM pin had 3.4 ns to spare. The planted delay of both SDRAM fabric-to-I/O
rows is now a whole sdram period (8 ns), which fails on any route. On run
O's committed seed all 36 planted inputs are caught.

## Run O, the fixes

- SDRAM controller: the decision starts from nine flops. `running` and
  `active_done` are flops of their own, and the block and the row hit are
  chosen by the read request before their register, as the decision chose
  them after it.
- Forward path: whether the next byte taken reads a word is a flop of its
  own (`read_armed`), computed from the next values of `pick_load_read`,
  `fwd_valid` and `fwd_last`, so a taken byte reaches the read enable
  through two levels.

Both are restructurings that must not change behaviour. `make -C
tb/lockstep` runs each unit beside its version at 3f1d7c5 on the same random
inputs and compares every output in every cycle: the SDRAM controller over 3
million cycles (34,996 READ, 89,972 WRITE, 64,631 ACTIVE, 2,868 REFRESH
commands, with resets), the forward path over 30 ms of core time (506
packets, 133,383 bytes, with random port readiness, register writes and
resets). Both show 0 mismatches. `make -C tb/lockstep planted` changes one
line of each unit and both show mismatches (101,161 and 84,293). A third
planted change, dropping `!fwd_last_next` from `read_armed`, showed no
mismatch; the term is masked by `!word_last`, since the last byte comes
from the last word. The forward path unit testbench (251 passed, 0 failed)
and the trace store unit testbench (175 passed, 0 failed) pass on the new
RTL.

| Clock (target) | N seed 3 | N seed 1 | N seed 2 | N seed 4 | O seed 3 | O seed 1 | O seed 2 | O seed 4 |
|---|---|---|---|---|---|---|---|---|
| core (50) | 61.21 | 64.74 | 65.43 | 63.53 | 58.12 | 63.39 | 61.47 | 59.86 |
| gear A (100) | 165.89 | 192.46 | 137.21 | 204.83 | 213.36 | 157.58 | 208.51 | 178.44 |
| gear B (100) | 175.50 | 175.47 | 201.25 | 175.53 | 214.04 | 191.35 | 209.69 | 221.78 |
| link A (50) | 76.82 | 75.28 | 69.39 | 76.47 | 74.13 | 75.60 | 78.14 | 75.71 |
| link B (50) | 76.29 | 80.45 | 76.93 | 75.76 | 76.42 | 81.30 | 73.31 | 70.66 |
| rgmii_rx (125) | 138.08 | 143.60 | 146.41 | 160.15 | 146.67 | 145.73 | 136.82 | 134.95 |
| rgmii_tx (125) | 157.90 | 134.16 | 154.27 | 125.00 (miss) | 157.58 | 183.12 | 167.28 | 147.86 |
| sdram (125) | 128.19 | 131.79 | 117.05 (miss) | 126.60 | 136.26 | 140.11 | 127.39 | 151.52 |
| SPI (20) | 90.55 | 83.86 | 84.02 | 83.18 | 100.46 | 90.33 | 82.97 | 90.33 |

Run O's synthesis: 30,553 LUT4, 2,869 CCU2C, 37,532 TRELLIS_FF, 141 DP16KD.
Placed: 39,717 of 83,640 TRELLIS_COMB, 141 of 208 DP16KD, 120 of 365 I/O.
Its worst sdram path (seed 2, 7.85 ns) is now in the trace capture's read
event logic, three levels and 6.91 ns of routing, and the controller's
decision is off the top:

    Info:   clk-to-q  0.40  0.40 Source store.capture.read_event_LUT4_Z_C_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  7.85 Source store.capture.read_event_LUT4_Z_C_LUT4_C_Z_LUT4_C_Z_TRELLIS_FF_CE.CE
    Info: 0.94 ns logic, 6.91 ns routing

The pin budgets give the same margins on all eight routes of both runs,
because the thin rows rest on assumed figures: RGMII receive delay range at
the largest insertion 0.028 ns, RGMII transmit 0.066 ns, SDRAM read capture
0.089 ns. Seed 3 of run O routed in 531 router2 iterations, against 100 to
178 for the other seeds, with a few overused wires for most of them; it
converged.

`runs/release_placement.png` is run O's committed seed.

## Not run or not checked

- Run O ran in the working checkout, not in a clean clone; run P repeats
  its synthesis and seeds from a clean clone with the same figures.
- sdram keeps little room on seed 2 of runs O and P (127.39 MHz against
  125).
- The netlist smoke test runs the short scenario only, without delays
  (README known issues).
- The release run does not run the unit testbenches outside the coverage
  step, the Murphi models or the CI steps; CI runs those on every commit.
