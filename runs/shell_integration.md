# Place and route with the shell units

With the forward path, the gigabit port, the trace record mux and the trace
store in `fpga_top`, the design grew from 26,796 to 30,116 LUT4 and from 128
to 141 block RAMs (`make synth`, Yosys 0.69). The flow of commit e35f818
(HeAP, router2, block RAM sites of `scripts/floorplan.py`) no longer routed.
Each run below is one nextpnr-ecp5 0.11.1 run of `flow/pnr.sh` (or of a copy
with another `--placer`) on a snapshot of the working tree.

## Runs

| Run | Design change | Placer | router2, overused wires | Result |
|---|---|---|---|---|
| A, seeds 1 and 2 | shell units added, their 13 blocks left to the placer | HeAP | 9,124 and 8,694 at iteration 13 | stalled, stopped |
| B, seeds 1 and 2 | trace corrections source reads bits 7:0 of the counter copies | HeAP | 11,554 at 7, 17,462 at 5 | stopped |
| B, seed 1 | the same | static | 5,292 at 15, 7,394 at 25 | diverged, stopped |
| C, seed 1 | each link picks its register word beside its counter copy | HeAP | 67,213 at 1 | stopped |
| C, seeds 1 and 2 | the same | static | 2,964 at 13 and 1,142 at 20, then 1,880 at 57 and 2,428 at 65 | stalled, stopped |
| D, seeds 1 and 2 | the shell's 13 blocks on fixed sites | static | routed at iterations 186 and 81 | sdram_clock 105.31 and 112.07 MHz against 125, every other clock met |
| E, seeds 1 to 4 | the trace store's read-buffer compare registered | static | see below | see below |

For comparison, the same flow on the tree before the shell units were
connected (slice and speed bridge only) came down to 1,171 overused wires
by iteration 13 and routed at iteration 64 with HeAP, and routed on seeds
1, 2 and 4 (core 61.41, 65.15 and 60.82 MHz) while seed 3 diverged.

## Causes and fixes

Run A's congestion sat in the middle of the device (x 32 to 63, y 24 to 55),
among the link logic, the packet buffer, the register bus and the new trace
mux. Two gathers met there. The register bus read 1,664 bits of link
counters, row peaks and status through its read mux, and the trace mux took
the 512 bits of the corrected and uncorrectable counter copies. Run B's
static placement showed where that led: the link counters of the decoders
and their core-domain copies were drawn up to the register bus at the top
of the middle, away from their links.

Two RTL changes remove most of those wires. The trace corrections source
now reads only bits 7:0 of each copy, which is exact because a link's
counts grow by at most 16 and 8 between two copies (trace specification,
Record mux). Each link now has a `link_register_word` beside its copy that
picks the word of a register read from a word select that the bus registers
at the grant, so 256 bits instead of 1,664 come to the bus. Run C then
converged much further, but only with the static placer.

Left to the placer, the forward FIFO's eight blocks were spread over 83
columns of row 22, between the packet buffer's blocks, and rgmii_tx was
estimated at 112 to 122 MHz. `scripts/floorplan.py` now fixes every block:
the forward FIFO side by side at the right end of row 22, whose buffer
columns move into sites 0 to 43, the trace record FIFO in two gaps of row 22
and the gigabit buffers in the last gaps of row 46. Run D routed on both
seeds, and the estimate of rgmii_tx rose to 155 and 165 MHz.

Run D's one failing clock was sdram_clock, with the same path on both seeds:

    Info: Critical path report for clock '$glbnet$sdram_clock' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source store.capture.pending_address_TRELLIS_FF_Q_10.Q
    Info:    routing  1.70  2.09 Net store.read_block[13] (34,18) -> (34,18)
    Info:    routing  2.45  6.09 Net store.capture.buffer_hit_LUT4_Z_D[3] (36,17) -> (62,33)
    Info:    routing  2.18  8.45 Net store.capture.buffer_hit (62,33) -> (37,18)
    Info: 1.29 ns logic, 7.63 ns routing

The read buffer's 21-bit block compare fed the enable of the held answer,
whose flops sit beside their core-side reader, so the hit went out and came
back across 26 columns. The compare is now registered, and no hit or SDRAM
read is decided in the cycle after the pending address or the buffered
block changes (the trace store's unit testbench: 175 passed, 0 failed, as
before the change).

## Crossing check

`scripts/check_crossings.py` found no path for crossing 13 (SPI read data)
on run D. Synthesis had renamed the held-data flops, so the names the check
matched were gone. Besides the synchronizer and Gray stages, which keep their
names, the check now takes every routed hop between two clocks from the
launch and capture clocks of nextpnr's report and holds it to the largest
bound of the listed crossings between that pair; a pair that is not listed
fails. On run D, seed 2, all 20 rows passed, and a copy of that report with
one link-to-core hop set to 99 ns and one hop relabelled from spi to sdram
failed both rows (19 passed, 2 failed).

## Not checked

The RGMII and SDRAM pins have no timing budget against the routed delays
yet (the SDRAM read capture window is derived from assumed figures in the
trace specification). HeAP was not tried again after run C.
