# Release 2 closure: the trace queue and the register bus read mux

Runs W to Y are `make synth` and `make full-pnr-seeds` (static placer,
router2, seeds 1 to 4, block RAMs on their fixed sites) on the RTL that
followed run V (`runs/release_2_pnr.md`): the trace record mux's packet
queue, then the register bus change that took LINK_PACKETS out of its read
mux. Run Y is the RTL of 9963b35, and all four seeds route and meet every
clock with no hold violation, 38 of 38 crossings and 38 of 38 pin budgets
each. The release run of the same commit is run Z (end of this record).

## Run W: the trace queue, strict priority (b9a266e)

The packet queue of the trace mux (32 records, 28 more LUT RAM blocks)
moved the placement enough that seed 4 routed for the first time on
release 2, in 392 iterations, but its core clock missed by 1.0 ns. The
path ran from the gigabit port's register answer at x = 41 across 40
columns to the register bus, then through the bus's grant and answer
logic. Seeds 1 to 3 routed in 118 to 179 iterations.

    Info:   clk-to-q  0.40  0.40 Source port.read_pending_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    Info:    routing  9.60  9.99 Net bridge.header_fault_..._A[1] (41,25) -> (81,25)
    Info: 2.02 ns logic, 19.01 ns routing
    ERROR: Max frequency for clock '$glbnet$core_clk': 47.57 MHz (FAIL at 50.00 MHz)

## Run X: packets and corrections in turn (c262cab)

With the turn rule and the dropped crossing of a lost header, seeds 1, 2
and 4 routed (165, 144 and 192 iterations), and the committed seed 3 did
not. Its overuse fell to 2 wires at iteration 159 and then grew to 792 at
iteration 634 (about 1,009,000 wires), and the run was stopped. The
congestion maps of seed 3 named the same block as runs R to V, at x = 64
to 91, y = 12 to 47: the MAC port's beat multiplexer, the block RAM read
staging, the speed bridge's tap and the register bus's grant and write
data.

## Run Y: LINK_PACKETS picked beside each link (9963b35)

The register bus took all eight LINK_PACKETS counters, 256 bits, into its
AND-OR read mux, which the placer keeps beside the read side because the
bus also feeds the header builder's settings. The other link words were
already picked by a `link_register_word` beside each link's counter copy,
so only 32 bits per link reached the bus. LINK_PACKETS is now word 5 of
that pick, which takes 256 wires and their gates out of the congested
block. Register reads are unchanged (registers unit testbench 171 of 171).
All four seeds routed with fewer wires and in fewer iterations on three of
them.

| Seed | X iterations | X wires | Y iterations | Y wires |
|---|---|---|---|---|
| 1 | 165 | 983,216 | 139 | 980,229 |
| 2 | 144 | 981,830 | 165 | 977,188 |
| 3 (committed) | not routed | about 1,009,000 | 157 | 978,154 |
| 4 | 192 | 985,020 | 458 | 984,813 |

Routed figures, MHz (targets in brackets):

| Clock | W 1 | W 2 | W 3 | W 4 | X 1 | X 2 | X 4 | Y 1 | Y 2 | Y 3 | Y 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| core (50) | 62.10 | 57.85 | 56.22 | 47.57 | 59.56 | 61.84 | 60.66 | 62.49 | 61.97 | 59.48 | 61.89 |
| gear A (100) | 182.78 | 194.14 | 161.26 | 175.78 | 209.12 | 216.17 | 148.54 | 183.02 | 196.00 | 182.48 | 183.02 |
| gear B (100) | 174.19 | 207.17 | 189.29 | 199.84 | 197.59 | 193.91 | 173.94 | 205.25 | 168.49 | 170.68 | 197.82 |
| link A (50) | 69.40 | 71.78 | 65.29 | 75.22 | 71.94 | 67.76 | 73.25 | 75.51 | 69.43 | 60.55 | 66.85 |
| link B (50) | 70.45 | 60.32 | 63.78 | 72.55 | 71.99 | 72.30 | 70.78 | 72.37 | 73.33 | 73.09 | 62.10 |
| rgmii_rx (125) | 136.02 | 149.39 | 163.53 | 145.86 | 138.31 | 164.69 | 127.71 | 155.88 | 159.85 | 138.77 | 161.63 |
| rgmii_tx (125) | 166.33 | 173.22 | 167.95 | 154.44 | 143.14 | 149.72 | 165.07 | 164.66 | 152.37 | 161.16 | 145.07 |
| sdram (125) | 147.84 | 141.82 | 138.87 | 131.56 | 145.58 | 140.15 | 150.60 | 137.99 | 128.44 | 149.52 | 146.18 |
| SPI (20) | 99.03 | 84.40 | 96.96 | 88.75 | 106.66 | 99.17 | 84.92 | 96.94 | 86.60 | 113.53 | 88.21 |

The core's worst path on the committed seed of run Y runs from a link
FIFO's head row through a framer's discard decision into another link
FIFO's head row enable:

    Info:   clk-to-q  0.40  0.40 Source slice.lane[6].u_fifo.head_row_TRELLIS_FF_Q_222.Q
    Info:      setup  0.00  16.81 Source slice.lane[2].u_fifo.head_row_TRELLIS_FF_Q_8.CE
    Info: 2.73 ns logic, 14.08 ns routing

Synthesis of run Y: 32,658 LUT4, 3,644 CCU2C, 395 TRELLIS_DPR16X4,
39,508 TRELLIS_FF, 141 DP16KD; 120 of 365 I/O.

`flow/pnr.sh` now gives each seed 100 minutes, because router2 has no
iteration limit and a seed that does not converge, as seed 3 of run X,
would otherwise hold the release run.

## What failed or went unchecked

Runs W and X each missed on one seed, and run X on the committed one.
Whether a seed routes still turns on small changes to the netlist, and run
Y is one netlist on four seeds. The runs were made while top-level
simulations loaded the machine. The register answer path of run W's seed 4
(a shell register read crossing 40 columns into the bus's grant logic) has
no pipeline stage, and the core's margin on it depends on where the placer
puts the gigabit port. Crossings and pin budgets were checked only on the
seeds that routed.

## Run Z: release run of 9963b35

`make release` on a clean clone of 9963b35 with an empty build folder.
Every step passed except coverage, whose unit part stopped: the trace mux
unit testbench of 9963b35 still modelled the mux before the queue, which
was brought to it in the next commit (cfde3d7, same RTL). The coverage
units and report were then run again in the same checkout with the trace
mux testbench of cfde3d7.

    synth pass 193
    pnr_seeds pass 1280
    full_sim pass 1543
    coverage FAIL (2) 10139, log build/release/coverage.log
    coverage_selftest pass 2
    gate_sim pass 1066
    gate_sim_planted pass 866
    four_state pass 534
    check_io pass 4
    check_io_planted pass 16
    crossings pass 25
    crossings_planted pass 25

Its four seeds gave the figures of run Y exactly (same netlist, same
iterations). The top-level scenarios of the coverage step passed 59 of 62;
the three misses of R4 fail on scoreboard checks only (gap_one_spread_147
12, gap_one_spread_320 3,979, gap_rate2_320 13). full147 and full320 failed
none of 135,383 and 135,039 testbench and 231,980 and 231,372 scoreboard
checks at 11.20 Gb/s. The netlist short run failed none of 58,288 and
96,483 checks, and its planted copy 10,152 scoreboard checks. The
four-state release run passed 949,085 checks. check-io passed 152 budgets
(38 on each seed) and caught 36 of 36 planted inputs, and the crossing
check passed 38 rows on each seed and caught 2 of 2 planted faults.

Coverage, units and report run again with the trace mux testbench of
cfde3d7:

    Top-level testbench, 60 scenarios: 60 coverage files, 274740 points, 47 RTL files
    total 98.94% of 3312 lines, minimum 90%: pass
    Top-level and unit testbenches: 94 coverage files, 302703 points, 47 RTL files
    total 99.61% of 3312 lines, minimum 0%: pass

Unchecked in run Z: the lockstep runs and the top-level planted-release2
targets were not part of it (last run at 80948d2).
