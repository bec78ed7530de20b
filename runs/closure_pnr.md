# Place and route for timing on all four seeds

Run K (`runs/units_complete_pnr.md`) met every clock on seeds 3 and 4 only.
Runs L and M follow its misses. Each run is `flow/pnr.sh` (static placer,
router2, the block RAM sites of `scripts/floorplan.py`) on a snapshot of the
commit named, four seeds side by side, nextpnr-ecp5 0.11.1. Since run L the
flow also runs the netlist crossing check and every pin timing budget on each
seed.

## Runs

| Run | Commit | Change against the run before | Result |
|---|---|---|---|
| L | 0cfea9d | two-step byte pick in the forward path, trace store reset synchronizers kept apart, SDRAM DQ enable a cycle earlier, RGMII receive DELAYFs | all four seeds route; seeds 1 and 4 meet every clock; seed 2 misses the core (46.40 MHz), seed 3 sdram (121.82) |
| M | 02bad33 | packet buffer write data from three stage copies, SDRAM wait loads as constants, LVDS MOVE from a flop | all four seeds route, meet every clock with no hold violation and pack; crossings 38 of 38 and pin budgets 38 of 38 on every seed |

## Run L

Run K's two misses had separate causes. On seed 2 rgmii_tx failed through the
forward path's 32-way AND-OR byte multiplexer, four LUT levels behind a
one-hot select routed 4.5 ns. The reader now picks a byte in two registered
steps, a lane in each group of four and then one group of eight, and reads the
next word a byte earlier to make room for the extra stage. On seeds 1 and 2
sdram failed on a reset net of 6.2 ns into the SDRAM controller. The trace
store has a reset synchronizer per block for exactly that reason, but Yosys had
merged the three (same clock, same input) into one. `cell_reset_sync` now
keeps its hierarchy until mapping is done, and the netlist is flattened after
it. rgmii_tx then met on all four seeds, 143.68 MHz at worst.

Two other paths took over:

    seed 2, core, posedge to negedge
    Info:    routing  10.25  10.65 Net slice.u_packet_buffer.u_ram.banks[0].u_sram.write_word[272] (79,23) -> (82,22)
    Info:                          Sink slice.u_packet_buffer.u_ram.banks[1].u_sram.ram[7].block.DIB2
    Info: 0.52 ns logic, 10.25 ns routing

    seed 3, sdram, ten levels through a CCU2C
    Info:      logic  0.18  6.74 Source store.controller.write_now_LUT4_B_Z_LUT4_Z_3_D_LUT4_Z_1_C_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z.F
    Info: 2.19 ns logic, 6.01 ns routing

The first is the shared write register of the packet buffer that run I had
already found. The nine banks' identical write-data registers were still merged
into one (note banks[0] driving a block of banks[1]), and each of its bits
reached nine blocks of a buffer column across 26 columns of one EBR row, where
three columns took 10.25 ns through the congestion beside the blocks. The
second is the SDRAM controller's decision, into which Yosys had folded the load
`(read_now ? AFTER_READ : AFTER_WRITE) - 1` as an adder.

| Clock (target) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core (50) | 53.62 | 46.40 (miss) | 64.25 | 58.69 |
| link A (50) | 78.16 | 76.13 | 73.22 | 72.79 |
| link B (50) | 80.25 | 68.72 | 80.52 | 74.16 |
| gear A (100) | 179.69 | 171.56 | 188.61 | 192.46 |
| gear B (100) | 183.62 | 182.55 | 190.01 | 160.08 |
| rgmii_rx (125) | 150.47 | 162.15 | 166.50 | 154.51 |
| rgmii_tx (125) | 166.33 | 186.29 | 143.68 | 158.28 |
| sdram (125) | 128.37 | 138.87 | 121.82 (miss) | 135.23 |
| SPI (20) | 81.99 | 85.03 | 91.64 | 87.37 |

## Run M

A new cell, `cell_sram_stage`, registers the packet buffer's write data once
for each group of three banks, which holds three adjacent blocks of every
buffer column, and keeps its hierarchy through synthesis so the copies stay
apart. The wrapper takes the staged data without a register of its own. That
is 576 flops more (37,546 in all), a quarter of the per-block copies that left
router2 unable to route in run J. The SDRAM wait loads are now written as
constants. The netlist crossing scan had meanwhile found that each LVDS DELAYF's
MOVE was decoded from a two-bit counter and could pulse as it wrapped, so MOVE
now leaves a flop. All four seeds meet every clock, hold included:

| Clock (target) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| core (50) | 63.39 | 61.25 | 61.22 | 65.55 |
| link A (50) | 75.93 | 75.65 | 72.83 | 73.04 |
| link B (50) | 71.50 | 78.46 | 82.59 | 78.14 |
| gear A (100) | 176.77 | 183.08 | 206.31 | 206.74 |
| gear B (100) | 220.12 | 185.63 | 179.60 | 212.09 |
| rgmii_rx (125) | 151.81 | 155.09 | 161.13 | 153.05 |
| rgmii_tx (125) | 163.29 | 160.26 | 170.85 | 145.62 |
| sdram (125) | 138.93 | 134.46 | 138.14 | 138.62 |
| SPI (20) | 86.70 | 104.25 | 93.48 | 93.55 |

The packet buffer's half-cycle write path is no longer the core's worst on any
seed. The worst core path is now a full-cycle one (seed 2, 16.33 ns of 20,
from the MAC port's read pointer through 38 levels into a group's write gate),
and the worst sdram path is still the controller's decision, now nine levels
and 7.24 ns (seed 3). Both are the next things to shorten if the design grows.

On every seed `scripts/check_crossings.py` finds the 38 rows of the crossing
list in the netlist and within their bounds, and `scripts/check_io_budget.py`
passes its 38 rows (LVDS, RGMII, MDIO, SDRAM and SPI), the smallest margin
being the RGMII receive delay range at the largest assumed insertion, 0.028 ns,
which no routed figure enters. The placement of seed 3 is in
`runs/closure_placement.png` (packet buffer green, link FIFOs teal, group A
capture and decoders red, group B blue, speed bridge gold, registers and
resets purple, the rest grey).

Not checked by these runs: the design was not simulated at the netlist level
of this commit, and the pin budgets rest on the assumed figures of their
documents.
