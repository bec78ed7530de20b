# Place and route after the block RAM cell, link FIFO and PHY management changes

Three changes reached the netlist since run F (`runs/shell_integration.md`).
The SRAM wrapper now instantiates DP16KD in its 36-bit mode, as Yosys maps an
inferred 512 x 36 memory, where it used PDPW16KD. The link FIFOs write their
blocks on the rising edge straight from the decoder, without the fabric write
register, and announce each row at its write edge. The gigabit port gained the
MDIO master and the PHY reset count. Each run is `flow/pnr.sh` (static placer,
router2, the block RAM sites of `scripts/floorplan.py`) on a snapshot of the
commit named, four seeds side by side, nextpnr-ecp5 0.11.1.

## Runs

| Run | Commit | Change against the run before | Result |
|---|---|---|---|
| F | 6187c2a | (run of `runs/shell_integration.md`) | seeds 3 and 4 meet every clock; seed 1 misses rgmii_tx (121.79 MHz), seed 2 the core (40.95 MHz) |
| G | 5e34a7d | DP16KD cell, link FIFO write on the rising edge, overflow hysteresis | all four seeds route and meet every clock, hold included |
| I | 8b1237a | PHY management (MDIO master, PHY reset count) | all four seeds route; seed 1 misses rgmii_rx (121.17 MHz), seed 2 the core (42.41), seed 3 rgmii_rx (115.62) and sdram (123.61), seed 4 rgmii_rx (124.92); no bitstream |
| J | ebb59b9 | receive MAC verdicts registered, SDRAM wait flag, packet buffer write data registered per block | router2 did not converge: 1,012, 769, 777 and 1,209 overused wires after 254, 400, 274 and 154 iterations; stopped |
| K | c1d045e | run J without the per-block data registers | all four seeds route; seeds 3 (committed) and 4 meet every clock, hold included, and pack; seed 1 misses sdram (119.63 MHz), seed 2 rgmii_tx (124.41) and sdram (120.03) |

## Figures of run G

Achieved frequency in MHz, from each seed's `pnr_report.json`:

| Clock (target) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core (50) | 58.36 | 56.67 | 59.79 | 58.27 |
| link A (50) | 72.08 | 74.67 | 70.45 | 70.88 |
| link B (50) | 77.40 | 80.03 | 77.45 | 73.74 |
| gear A (100) | 210.00 | 221.98 | 182.62 | 194.51 |
| gear B (100) | 190.37 | 219.11 | 180.80 | 169.89 |
| rgmii_rx (125) | 146.76 | 127.45 | 136.74 | 147.04 |
| rgmii_tx (125) | 131.93 | 128.44 | 127.76 | 147.15 |
| sdram (125) | 127.60 | 126.77 | 140.53 | 133.21 |
| SPI (20) | 83.22 | 87.47 | 87.66 | 90.81 |

The crossing check (`scripts/check_crossings.py`) and the SPI pin budget
(`scripts/check_io_budget.py`, 8 of 8) passed on every seed.

## Cause and effect

Run F's seed 2 failed the core on one packet buffer write-data net routed
11.69 ns between block rows, and its seed 1 failed rgmii_tx on the forward
path's byte multiplexer. Neither path was changed on purpose. The DP16KD
cell and the removal of 2,016 write-register flops (the link FIFOs' 252-bit
write words, 36,749 flops against 38,685) changed the placement on every
seed, and both paths came out shorter. We take this as luck of placement,
not as a fix. The forward path's byte multiplexer is still the slowest
rgmii_tx path on seed 3:

    Info: Critical path report for clock '$glbnet$rgmii_tx_clock' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source forward.byte_select_TRELLIS_FF_Q_19.Q
    Info:    routing  3.19  3.59 Net forward.byte_select[17] (112,24) -> (113,23)
    ...
    Info:      setup  0.00  7.83 Source forward.fwd_data_TRELLIS_FF_Q_2.DI
    Info: 1.12 ns logic, 6.71 ns routing

It is four LUT levels of a one-hot byte select with 6.71 ns of routing,
2.4% faster than 125 MHz on this seed. The rising-edge write of the link
FIFOs is timed as an ordinary link-clock path from the decoder's output
register into the block, a full 20 ns period where the falling-edge write
had 10 ns.

## Run I, and the fixes that followed

Run I added about 160 LUTs and 110 flops of PHY management in the corner of
the gigabit port, and the placement moved again. Three paths failed, each of
them one that runs F and G had passed with little margin.

rgmii_rx failed on three seeds through the receive MAC's commit: the frame
verdict, with its 32-bit compare of the FCS residue, fed the enable of the
buffer word and the counters in one cycle (seed 3):

    Info:      logic  0.18  7.54 Source port.receive.write_word_TRELLIS_FF_Q_CE_LUT4_Z.F
    Info:    routing  1.11  8.65 Net port.receive.write_word_TRELLIS_FF_Q_CE (112,47) -> (116,48)
    Info:      setup  0.00  8.65 Source port.receive.write_word_TRELLIS_FF_Q_31.CE
    Info: 1.65 ns logic, 6.99 ns routing

The FCS and length verdicts are now registered. Their inputs stand still
from the last byte of a frame, and the verdict is used one cycle later, in
the CHECK state, so the registered values are the frame's own.

sdram failed on seed 3 (123.61 MHz) from the SDRAM controller's wait count,
through its compare with zero, into the decision and the next command's
address. The controller now keeps a wait_over flag beside the count, set
with every load and every step, so the decision reads one flop.

The core failed on seed 2 (42.41 MHz) where run F's seed 2 had failed, on a
packet buffer write-data net:

    Info:   clk-to-q  0.40  0.40 Source slice.u_packet_buffer.u_ram.banks[0].u_sram.registered_write.word_TRELLIS_FF_Q_260.Q
    Info:    routing  11.22  11.61 Net slice.u_packet_buffer.u_ram.banks[0].u_sram.write_word[228] (52,25) -> (78,22)
    Info:      setup  0.18  11.79 Source slice.u_packet_buffer.u_ram.banks[8].u_sram.ram[6].block.DIA12
    Info: 0.57 ns logic, 11.22 ns routing

The nine banks share their write data, and Yosys had merged the nine
identical write registers of the SRAM wrappers into one, which drove blocks
across 26 columns in the half cycle before the falling-edge write. A spread
instance of the wrapper now registers its data per block, kept apart in
synthesis as its address and enable already were (39,162 flops against
36,855).

Run J kept the first two fixes and took the third out again. The 2,304
per-block data flops sat beside the buffer's block RAM rows, where run F had
already needed fixed block sites to route, and router2 was still far from a
legal routing after four times the iterations that run G needed. The
shared write register stays, with the seed-2 path of run I as its known
risk (README known issues).

## Figures of run K

Achieved frequency in MHz, from each seed's report:

| Clock (target) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core (50) | 59.72 | 66.30 | 60.66 | 65.36 |
| link A (50) | 71.16 | 61.47 | 81.64 | 82.83 |
| link B (50) | 73.32 | 72.94 | 80.43 | 73.45 |
| gear A (100) | 179.82 | 214.73 | 189.39 | 166.47 |
| gear B (100) | 189.39 | 213.27 | 186.22 | 199.84 |
| rgmii_rx (125) | 138.87 | 159.69 | 136.61 | 150.58 |
| rgmii_tx (125) | 130.40 | 124.41 | 147.93 | 143.25 |
| sdram (125) | 119.63 | 120.03 | 131.15 | 134.92 |
| SPI (20) | 87.09 | 79.78 | 93.18 | 83.49 |

router2 finished at iterations 155, 129, 139 and 120. On seeds 3 and 4 the
crossing check passed 20 of 20 rows (seed 3: largest link-to-core hop
3.27 ns against 40, core-to-sdram 7.22 ns against 16) and the SPI pin budget
8 of 8, and both bitstreams packed. The receive MAC's commit is no longer
the slowest rgmii_rx path on any seed (136.61 to 159.69 MHz, against 115.62
to 127.98 in run I).

Seeds 1 and 2 miss sdram on one net, the trace capture's synchronized reset
into the SDRAM controller's read_valid flop, which the placer put 61
columns away:

    Info:   clk-to-q  0.40  0.40 Source store.capture_reset_sync.cdc_reset_stage2_TRELLIS_FF_Q.Q
    Info:    routing  6.24  8.07 Net store.capture_reset_sync.cdc_reset_stage2_LUT4_D_Z (33,33) -> (94,35)
    Info:      setup  0.29  8.36 Source store.controller.read_valid_TRELLIS_FF_Q.LSR
    Info: 0.86 ns logic, 7.50 ns routing

Seed 2 also misses rgmii_tx on the forward path's byte multiplexer (1.12 ns
of logic, 6.92 ns of routing), the path of run F's seed 1. Both stay open in
the README's known issues.

![Placement of run K, seed 3](units_complete_placement.png)

## Not checked

The pin timing of RGMII, SDRAM and MDIO has no budget from the routed
delays (README known issues). Hold is nextpnr's own analysis of the one
speed-grade model. The placement picture is that of the committed seed of
run K.
