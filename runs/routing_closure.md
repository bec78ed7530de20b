# Routing closure of the full design

The first full-size runs never finished routing (runs/first_full_pnr.md).
Two changes made the whole `fpga_top` route on the committed seed with every
clock met: fixed sites for the 128 block RAMs, and one staging ring per
framer instead of separate row and residue staging registers. A third, a
write address register beside every block RAM of the packet buffer,
followed from a seed that routed but missed the core clock. All runs used
nextpnr-ecp5 0.11.1 for the LFE5U-85F, grade 8, CABGA756, with router2 and
without `--timing-allow-fail`.

## Cause

Two readings of run E (commit 1259aa1) pointed at the block RAMs. The
congestion by coordinate peaked on the rows next to EBR rows 22 and 70, and
the placement showed those two rows filled (50 and 49 of 52 sites) while rows
46 and 82 held 15 and 14 blocks:

    row 22  50  BBBBFFBBFBBBBBBBBBBBBBBBBBBBBBBBBBFFBFFFBBFFFFBBBF..
    row 46  15  ......FFF..F.....BBBB.BBB.....BBBB..................
    row 70  49  FFFFFFFFFFFBBBBBFBFFBBBBBBBFBBBBFFFFFFFBFFFBBFBBB...
    row 82  14  ......FFF...F.F.F..F.....FFB....FFFF................

(B packet buffer, F link FIFO, . empty). Every block uses both ports at 36
bits, so a block brings about 100 signals into two columns of the EBR row.

With the blocks spread (run H below), router2 still stalled near 5,000
overused wires. The heatmap of its iteration 12 put 36% of the remaining
congestion on the merge of the framers into the packer: the FIFO rows into
the framers (`row_payload`, 14.0%), the row and residue staging registers
(10.2%), the framers (3.5%), the packer's OR (3.1%) and the take strobes
(5.0%). The RS decoders held another 19.2%, spread over their own
regions. On that netlist HeAP's legaliser also took about two minutes per
iteration (25 minutes in all), against seconds after the second fix below.
We did not find which part of the change made the difference. The old
staging registers had 14 synchronous clears per framer, and commit 077e817
brought back 8 per framer with HeAP still done in 146 s.

## Fixes

1. `scripts/floorplan.py`, run by `make pnr` before placement, gives every
   block RAM a fixed site. Rows 46 and 22 hold the packet buffer (36
   blocks each, one buffer column of nine banks after another) and rows 82
   and 70 hold the FIFOs, group A's on the left and group B's on the right.
   About a third of the sites of each stretch stay empty.
   doc/floorplan.rst gives the plan.
2. Each framer now builds its 256-bit part of the packer's ring itself,
   and the packer ORs the four links of each LVDS group into a kept net
   before the final OR (commit 4ef6343). This halves the wires into the
   merge (3,584 to 2,048) for 1,645 more LUT4 and 1,536 fewer flip-flops.
   The change is exact to the cycle. The packet buffer unit testbench (165
   checks), its smoke test and the short top-level scenario pass unchanged.
   Commit 077e817 then cleared the unused chunks through the flip-flops'
   synchronous reset, which took the framer from 498 to 277 LUT4.
3. The blocks write on the falling edge, so the path from the RAM wrapper's
   write registers into a block has half a cycle. Yosys had merged the
   write address registers of the nine buffer banks into one, which drove
   72 blocks across two EBR rows. On seed 2 of 077e817 that route took
   11.35 ns and the core reached 41.84 MHz:

       Info:   clk-to-q  0.40  0.40 Source slice.u_packet_buffer.u_ram.banks[8].u_sram.write_address_TRELLIS_FF_Q_1.Q
       Info:    routing  11.35  11.75 Net slice.u_packet_buffer.u_ram.banks[0].u_sram.write_address[1] (76,49) -> (31,22)
       Info:      setup  0.20  11.95 Source slice.u_packet_buffer.u_ram.banks[8].u_sram.ram[4].block.ADA6

   Commit 84e2f84 gave every block of every RAM wrapper its own write
   address and enable register, kept apart in synthesis (1,182 more
   flip-flops). Seeds 1, 2 and 4 then met every clock, seed 2's core at
   66.97 MHz, but seed 3 did not route: router2 fell to 56 overused wires
   at iteration 84 and rose to 334 at iteration 118, when it was stopped,
   and its heatmap put the rest of the congestion on the FIFO wrappers'
   nets (24.3%) and the FIFO rows into the framers (18.2%) beside group A's
   FIFOs. A FIFO's seven blocks sit side by side and need no copies, so
   commit e35f818 keeps the copies only for the packet buffer's banks
   (a `SPREAD` parameter of the wrapper, which the chip macro ignores).

## Runs

| Run | Netlist | Placement | Router2, overused wires | Result |
|---|---|---|---|---|
| E | 1259aa1 | HeAP | 63,846 at iteration 1, 9,216 at 11, rising after | not routed (runs/first_full_pnr.md) |
| F | 1259aa1 | HeAP, `--placer-heap-beta 0.6` | 4,815 at 11, 4,784 at 12 | stopped, stalled |
| H | 1259aa1 | HeAP, `--placer-heap-beta 0.6`, first floorplan (buffer in all four rows, FIFOs at the row ends) | 59,973 at 1, 4,597 at 15, 5,906 at 23 | stopped, diverging |
| D2 | packet buffer alone, out of context | HeAP, first floorplan | 0 at iteration 32 | routed, 64.45 MHz (FAIL at the 67 MHz unit target) |
| I | 4ef6343 | HeAP, floorplan as committed | 56,437 at 1, 0 at 75 (236 s) | routed, all clocks met, bitstream packed |
| J | 4ef6343 | static placer, floorplan as committed | 55,122 at 1, 0 at 103 (277 s) | routed, all clocks met |
| seeds 1 to 4 | 4ef6343 | HeAP | 0 on every seed | all four routed and met every clock |
| K, seeds 1 to 4 | 077e817 | HeAP | 0 on every seed | seed 2 missed the core clock (41.84 MHz), the others met every clock |
| seeds 1 to 4 | 84e2f84 | HeAP | 0 on seeds 1, 2 and 4; seed 3 diverging from 56 at iteration 84 to 334 at 118 | seeds 1, 2 and 4 met every clock (core 68.05, 66.97 and 59.04 MHz), seed 3 stopped |
| seeds 1 to 4 | e35f818 | HeAP | 0 on every seed | all four met every clock (below) |
| seeds 1 to 4 | e35f818, SPI target in a region by its pins | HeAP | 1,519, 496, 1,100 and 106 at iterations 46, 75, 67 and 89, rising on three | stopped, region not used |

The last row tried to win back SPI pin margin (doc/interface.rst, 1.37 ns
for MOSI setup on seed 4) by keeping the SPI target's 254 cells in a region
beside its pins in bank 7 (X 1 to 16, Y 30 to 46). Group A's capture and
decoders fill that edge, and on three of the four seeds router2 first fell
to a few hundred overused wires and then climbed again (seed 1: 716 at
iteration 20, 1,085 at 40, 1,519 at 46). The runs were stopped and the
region was left out of the committed floorplan.

Run G was H without the density option. It gave the same wirelength at
every placer iteration and the same estimates after placement, so it was
stopped. The density option is not used.

Placement of run I took 74 s for HeAP and 247 s for its annealing
refinement, against 22 to 25 minutes in runs C to H. The whole run I, from
reading the netlist to the bitstream, took about ten minutes.

## Figures of the committed netlist

Commit e35f818, seed 1 (`make pnr`). Utilization:

    TRELLIS_FF:   34161/  83640    40%
  TRELLIS_COMB:   34035/  83640    40%
  TRELLIS_RAMW:     285/  10455     2%
        DP16KD:     128/    208    61%
    TRELLIS_IO:     119/    365    32%
       EHXPLLL:       3/      4    75%

Four seeds (`make full-pnr-seeds` and `flow/seed_summary.py`, which also
fails a seed that is not routed, has no bitstream or has a hold violation):

    clock                                     seed_1            seed_2            seed_3            seed_4
    $glbnet$core_clk                  60.61/50.00 P    61.26/50.00 P    60.61/50.00 P    59.49/50.00 P
    $glbnet$group_a.gear_clk         181.92/100.00P   207.04/100.00P   169.64/100.00P   165.15/100.00P
    $glbnet$group_b.gear_clk         196.66/100.00P   201.25/100.00P   173.22/100.00P   147.08/100.00P
    $glbnet$grpa_link_clk             87.19/50.00 P    77.99/50.00 P    87.40/50.00 P    81.07/50.00 P
    $glbnet$grpb_link_clk             85.42/50.00 P    82.93/50.00 P    81.91/50.00 P    89.56/50.00 P
    $glbnet$spi_sclk$TRELLIS_IO_IN   100.50/20.00 P    96.32/20.00 P    86.46/20.00 P    88.59/20.00 P
    seed_1: pass (ok)
    seed_2: pass (ok)
    seed_3: pass (ok)
    seed_4: pass (ok)

Every seed routed and packed its bitstream. No log has a hold (min-delay)
violation line, which nextpnr prints, and fails the run on, only when
there are violations. The crossing check (`scripts/check_crossings.py`)
passed on every seed; on seed 1:

    crossing                          paths  largest ns  bound ns  result
    1-2 FIFO pointers, Gray             160        1.88      20.0  pass
    3 core time count, Gray              24        1.60      20.0  pass
    6 link counters, held data         1280        2.12      40.0  pass
    11 gear FIFO pointer, Gray           20        6.49      10.0  pass
    12 SPI request, held fields         108        8.61      40.0  pass
    13 SPI read data, held               45       13.92     135.0  pass
    single-bit synchronizers            268        6.64         -  reported
    7 passed, 0 failed

The core's critical path on seed 1 (16.50 ns, 13.78 ns of it routing) runs
from group A's FIFO head tag through framer 0's request, the write
arbiter's carry chain and the grant into the take strobe of link 3's FIFO:

    Info:   clk-to-q  0.40  0.40 Source slice.lane[0].u_fifo.head_row_TRELLIS_FF_Q_48.Q
    Info:    routing  1.87  2.27 Net slice.row_tag[3] (24,77) -> (25,77)
    Info:      setup  0.00  16.50 Source slice.lane[3].u_fifo.head_row_TRELLIS_FF_Q_56.CE
    Info: 2.72 ns logic, 13.78 ns routing

The placer and router times of these four runs are not representative,
because CI ran on the same machine at the time. Run I, alone on the
machine with one other run, took 74 s in HeAP, 247 s in annealing and 236 s
in router2.

## Earlier netlists

| Clock | Target | Run I, 4ef6343 | Run J, 4ef6343, static | Run K, 077e817 |
|---|---|---|---|---|
| core | 50 MHz | 65.46 MHz | 61.29 MHz | 65.13 MHz |
| group A link | 50 MHz | 90.87 MHz | 75.20 MHz | 93.25 MHz |
| group B link | 50 MHz | 88.58 MHz | 89.38 MHz | 93.72 MHz |
| group A gear | 100 MHz | 204.04 MHz | 156.81 MHz | 203.00 MHz |
| group B gear | 100 MHz | 209.16 MHz | 187.23 MHz | 187.30 MHz |
| SPI | 20 MHz | 89.70 MHz | 114.36 MHz | 98.04 MHz |

Core clock on four seeds: 65.46, 62.89, 64.95 and 57.34 MHz at 4ef6343;
65.13, 41.84 (FAIL), 64.83 and 63.34 MHz at 077e817; 68.05, 66.97, not
routed and 59.04 MHz at 84e2f84. Every other clock met its target on every
routed run. The longest core paths of these netlists were the write
arbiter's grant into another link's FIFO read enable (run I, 15.28 ns),
the register bus's read mux, whose address bits drive about 800 loads (run
K, 15.35 ns), and the buffer read through the SECDED decoder (84e2f84 seed
1, 14.69 ns).

![placement](routing_closure_placement.png)

Red is group A's capture and decoders, blue group B's, cyan the link
FIFOs, green the packet buffer, orange the speed bridge, purple the
registers and resets (commit e35f818, seed 1, placement before routing).

## Not checked

nextpnr has no constraints for the I/O, so the SPI, RGMII and SDRAM pins
have no timing figure from these runs, and the 200 MHz edge clocks of the
capture, which use the dedicated edge-clock routing, get none either. Hold
is nextpnr's own min-delay analysis of the single speed-grade model. The
core's margin moves between netlists and seeds (57 to 68 MHz where it was
met, 59.49 to 61.26 MHz at e35f818), and its critical path moves with it
between the write arbiter's grant, the buffer read and the register read
mux, so those three are the first places to look if it shrinks. The
density option of runs F and H was not tried with the committed floorplan,
and the static placer was run on one netlist only (run J).
