# Release 2 place and route: routing congestion beside the read side

Runs R to V are `make synth` and `make full-pnr-seeds` (static placer,
router2, seeds 1 to 4, the block RAMs on their fixed sites) on the release 2
RTL while it was being integrated, on the way to commit 80948d2. Run V is
the RTL of 80948d2: seeds 1 to 3 meet every clock with no hold violation,
38 of 38 crossings and 38 of 38 pin budgets each, and seed 4 does not
route. Runs W to Z, which closed all four seeds, follow in
`runs/release_2_closure.md`. Release 1 routed every seed with router2
in 113 to 226 iterations at about 922,000 wires (run Q). Release 2 adds
about 1,500 LUT4, 700 CCU2C and 2,100 flops, and on most seeds router2 no
longer converges: its overuse falls to a few hundred wires by iteration 50
and then grows again.

Synthesis of the RTL of run V gave 32,578 LUT4, 3,639 CCU2C, 39,656
TRELLIS_FF, 367 TRELLIS_DPR16X4 and 141 DP16KD (run Q: 31,076, 2,945,
37,750, 315 and 141). Placed on seed 1: 44,054 of 83,640 TRELLIS_COMB,
141 of 208 DP16KD, 120 of 365 I/O. By unit (`make unit-luts` on the same
files) the eight framers grew from 2,695 to 3,707 LUTs, the speed bridge
from 3,362 to 4,110, and the packet buffer's own logic (slice field mux,
first crossing rebuild, slice header LUT RAM) is 1,029.

## Where the congestion is

The router's congestion maps put the overused wires of every failing seed
between x = 64 and 91 and y = 12 and 47, the stretch of block RAM row 22
that holds packet buffer columns 6 and 7, below the speed bridge and above
the register bus. That block holds the packet buffer's read side, the MAC
port, the register bus, both reset controller groups and, with release 2,
the bunch-crossing counter, the slice header path to the merge stage and
the trace crossing records. Summed over the four seeds at iteration 16, its
16 by 12 tile block at x = 64, y = 24 gained more overuse than any other
against run Q (810 against the next 545), and the nets with the most
overused wires were the buffer's bank select, the read pipeline's start
beat, the register bus grant and the header builder's length adder.

    slice.u_packet_buffer.u_ram.selected_LUT4_Z_D_..._DI_3_Q[0],20
    slice.u_packet_buffer.beat_start,19
    slice.u_register_bus.grant_shell_..._TRELLIS_FF_DI_1_Q[1],14

## Attempts

| Run | RTL | Change | Seeds routed | Result |
|---|---|---|---|---|
| R | first integration | first crossing rebuilt in every framer, so BX_COUNT and BX_BEFORE_CLEAR (64 bits) reach all eight framers | 0 of 4 | overuse at iteration 84 to 105: 1,873, 2,612, 1,791, 2,743 and rising, stopped |
| S | after R | first crossing rebuilt once, in the packet buffer's close stages; the framer hands over its 13-bit stamp | 2 of 4 (1, 3) | seeds 2 and 4 at 1,756 and 2,609 overused wires after 305 and 121 iterations, stopped |
| T | after S | slice header fields written into their LUT RAM at close (146 flops fewer in the header builder), crossing records behind grant records | 1 of 4 (1) | seeds 2 to 4 at 1,387 to 1,559 overused wires, stopped |
| U | after T | both reset controller groups kept in a band left of the read side (a region constraint in the pre-place script) | 0 of 4 | the static placer did not legalise (penalty 21 and rising at iteration 523), stopped and reverted |
| V | 80948d2 | the slice header sum in the bridge one bit wider, a declaration moved; no change aimed at routing | 3 of 4 (1, 2, 3) | seed 4 came down to 14 overused wires by iteration 325 and rose again to 729 at iteration 459, stopped |

Routed seeds, MHz:

| Clock (target) | S seed 1 | S seed 3 | T seed 1 | V seed 3 | V seed 1 | V seed 2 |
|---|---|---|---|---|---|---|
| core (50) | 56.16 | 58.89 | 55.08 | 57.22 | 55.23 | 58.75 |
| gear A (100) | 197.59 | 201.29 | 191.17 | 196.39 | 196.70 | 162.21 |
| gear B (100) | 191.79 | 189.18 | 201.37 | 153.52 | 165.65 | 136.24 |
| link A (50) | 72.01 | 71.02 | 69.12 | 67.69 | 68.46 | 71.45 |
| link B (50) | 74.07 | 77.73 | 71.18 | 71.70 | 70.08 | 72.55 |
| rgmii_rx (125) | 152.93 | 143.68 | 152.98 | 160.00 | 154.97 | 156.52 |
| rgmii_tx (125) | 163.00 | 161.66 | 134.43 | 162.76 | 173.61 | 156.30 |
| sdram (125) | 128.39 | 142.13 | 136.61 | 136.76 | 152.21 | 137.68 |
| SPI (20) | 99.54 | 91.74 | 102.33 | 79.82 | 89.73 | 94.30 |

The core's worst path in run V (seed 1, 18.11 ns, of which 15.35 ns
routing) runs from a framer's slot choice through the write arbiter's
grant into another framer's take and the clock enable of its residue
register, the path that was worst on two seeds of run Q too.

    Info:      logic  0.18 14.69 Source slice.u_packet_buffer.framers[4].u_framer.keep_row_LUT4_Z.F
    Info:      setup  0.00 18.11 Source slice.u_packet_buffer.framers[4].u_framer.residue_TRELLIS_FF_Q_79.CE
    Info: 2.75 ns logic, 15.35 ns routing

On seed 1 of run S, `check_crossings.py` passed 38 of 38 rows and
`check_io_budget.py` 38 of 38 budgets, with the 13-bit core time count in
row 3. The core's worst path on that seed was the register bus's read
answer into its grant logic, 17.81 ns, of which 16.15 ns routing, so the
congestion takes the core margin too (run Q: 57.91 MHz at worst).

## What failed or went unchecked

Release 2 does not meet the four-seed target. Runs R, S and T each cut
logic from the congested block (the counter's fan-out, the header builder's
delay stages) and each left one to three seeds unrouted, run U's placement
constraint broke the placer, and in run V, whose RTL differs from run T's
only in the bridge, seed 4 failed while 2 and 3 routed. Whether a seed
routes therefore turns on small changes, and the design sits at the edge
of what router2 resolves in that block. The next attempt has to take
routing demand out of it rather than move cells about in it, for example
by narrowing the slice header path (the 73-bit LUT RAM, the held copy and
the 96 extra bits in the merge stage's beat 1 multiplexer) or by giving the
register bus's read multiplexer a pipeline stage. The runs were made while
the machine also ran simulations, and the seeds that were stopped have no
timing figures. Hold, pin budgets and crossings were checked only on the
seeds that routed.
