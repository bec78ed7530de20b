# Place and route with the shell units

With the forward path, the gigabit port, the trace record mux and the trace
store in `fpga_top`, the design grew from 26,796 to 30,246 LUT4 (run A's netlist) and from 128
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
| E, seeds 1 to 4 | the trace store's read-buffer compare registered | static | routed at iterations 148, 111, 160 and 133 | sdram_clock 102.86, 113.79, 114.90 and 112.02 MHz; rgmii_rx 124.12 MHz on seed 1; every other clock met |
| F, seeds 1 to 4 | SDRAM decision on registered compares, one reset synchronizer per sdram block | static | routed at iterations 140, 168, 86 and 117 | seeds 3 and 4 meet every clock; seed 1 misses rgmii_tx, seed 2 the core |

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

Run E moved the sdram path elsewhere. On seeds 2 to 4 it ran from the write
address through the controller's row compare (target block against the open
row and bank) into the command decision, eight LUTs and about 6.5 ns of
routing:

    Info:   clk-to-q  0.40  0.40 Source store.capture.write_address_TRELLIS_FF_Q_17.Q
    Info:    routing  1.26  1.65 Net store.write_block[15] (28,21) -> (29,18)
    Info:      setup  0.00  8.70 Source store.controller.address_first_TRELLIS_FF_Q_2.DI
    Info: 2.38 ns logic, 6.33 ns routing

On seed 1 it was the sdram reset, one synchronizer output inverted in one
LUT and routed to the reset of every flop of the domain:

    Info:   clk-to-q  0.40  0.40 Source store.sdram_reset_sync.cdc_reset_stage2_TRELLIS_FF_Q.Q
    Info:    routing  7.64  9.44 Net store.sdram_reset_sync.cdc_reset_stage2_LUT4_D_Z (43,26) -> (28,23)
    Info: 0.86 ns logic, 8.86 ns routing

The controller now takes its decision on the requests and blocks of the
capture registered one cycle late, together with the row compares made from
them, so all inputs of a decision belong to one cycle and the compares are
off the path. Every command that changes the open row waits two cycles or
more, so the compares have caught up before the next decision. The FIFO
read side, the capture and the controller now each have their own reset
synchronizer. The trace store's unit testbench passed 175 of 175 checks
after each change. Seed 1's rgmii_rx path (8.06 ns, receive byte error
through the buffer room into the write enable) was left for this run.

## Run F, commit 6187c2a

`flow/seed_summary.py` on the four seeds (achieved and target MHz, P for a
clock that passes):

    clock                                         seed_3            seed_1            seed_2            seed_4
    $glbnet$core_clk                      60.58/50.00 P    56.08/50.00 P    40.95/50.00 F    58.03/50.00 P
    $glbnet$group_a.gear_clk             202.55/100.00P   190.77/100.00P   209.03/100.00P   192.90/100.00P
    $glbnet$group_b.gear_clk             208.20/100.00P   204.83/100.00P   168.38/100.00P   213.31/100.00P
    $glbnet$grpa_link_clk                 75.86/50.00 P    70.37/50.00 P    75.12/50.00 P    77.27/50.00 P
    $glbnet$grpb_link_clk                 74.91/50.00 P    78.73/50.00 P    81.54/50.00 P    73.75/50.00 P
    $glbnet$rgmii_rx_clk$TRELLIS_IO_IN   135.34/125.00P   128.65/125.00P   132.54/125.00P   131.75/125.00P
    $glbnet$rgmii_tx_clock               145.20/125.00P   121.79/125.00F   141.46/125.00P   155.93/125.00P
    $glbnet$sdram_clock                  131.27/125.00P   130.24/125.00P   144.30/125.00P   131.10/125.00P
    $glbnet$spi_sclk$TRELLIS_IO_IN        76.41/20.00 P    85.95/20.00 P    71.16/20.00 P    90.88/20.00 P
    seed_3: pass (ok)
    seed_1: fail (no bitstream)
    seed_2: fail (no bitstream)
    seed_4: pass (ok)

Seeds 3 and 4 meet every clock, have no hold violation, pack their
bitstreams, pass all 20 rows of the crossing check and all 8 checks of the
SPI pin budget (smallest margin 2.877 ns, MOSI setup, seed 3). The committed
seed (`flow/seed`) moves from 1 to 3, because seed 1 of this design misses
rgmii_tx. Its path runs from the forward path's one-hot byte select into the
byte multiplexer (3.54 ns for the first hop, 8.22 ns in all). Seed 2's core
path is one packet buffer write-data net that router2 routed over 11.69 ns
between two neighbouring rows of blocks:

    Info:   clk-to-q  0.40  0.40 Source slice.u_packet_buffer.u_ram.banks[0].u_sram.write_word_TRELLIS_FF_Q_22.Q
    Info:    routing  11.69  12.08 Net slice.u_packet_buffer.u_ram.banks[0].u_sram.write_word[275] (79,23) -> (89,22)
    Info: 0.52 ns logic, 11.69 ns routing

Neither was changed for this run. The core now makes 58 to 61 MHz on the
seeds that pass, against 59.49 to 61.26 MHz before the shell units, and the
placement picture of seed 3 is `shell_integration_placement.png`. Each run
took about 50 minutes with four seeds side by side.

| Figure | Before (e35f818, HeAP) | After (6187c2a, static, seed 3) |
|---|---|---|
| LUT4 / CCU2C / FF | 26,796 / 2,193 / 34,161 | 30,212 / 2,797 / 38,685 |
| Block RAMs | 128 | 141 |
| Seeds that route and meet every clock | 4 of 4 | 2 of 4 |
| Core | 60.61 MHz | 60.58 MHz |
| SPI pin budget, smallest margin | 1.37 ns (seed 4) | 2.877 ns |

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
