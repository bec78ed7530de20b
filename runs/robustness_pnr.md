# Four seeds after the trace capture and port changes (run Q)

Run Q is `make synth` and `make full-pnr-seeds` on the RTL of commit 5339fbb
(unchanged up to f6cadcf), the first full place and route after release
1.0. It holds the registered buffer hit and the zeroed write data of the
trace capture (944e6a3), the SPI write counters (9a46568), the port's reply
address, trace rewind and PHY wait (130a3ba) and the new capture sweep
(5339fbb).

In runs O and P the sdram clock reached 127.39 MHz against 125 on seed 2.
Its worst path ran through the trace capture's read event logic, where the
buffer hit gate sat between its two loads far apart on the device. The hit
is now a flop loaded from the next values of its terms, shown unchanged by
the capture lockstep run (3 M cycles, 0 mismatches, `runs/trace_capture_ooc.md`).
In run Q the read event logic is off the top on every seed, and sdram's
worst is 135.24 MHz on seed 4.

Synthesis: 31,076 LUT4, 2,945 CCU2C, 37,750 TRELLIS_FF, 315 TRELLIS_DPR16X4,
141 DP16KD (run O: 30,553, 2,869, 37,532, 307, 141). Placed on seed 3:
40,520 of 83,640 TRELLIS_COMB, 141 of 208 DP16KD, 120 of 365 I/O. All four
seeds routed and packed with no hold violation, and on each of them
`check_crossings.py` passed 38 of 38 rows and `check_io_budget.py` 38 of 38
budgets. Synthesis took 3 min and the four seeds 10 min side by side on a
machine of 15 cores with little else running.

| Clock (target) | O seed 3 | O seed 1 | O seed 2 | O seed 4 | Q seed 3 | Q seed 1 | Q seed 2 | Q seed 4 |
|---|---|---|---|---|---|---|---|---|
| core (50) | 58.12 | 63.39 | 61.47 | 59.86 | 58.01 | 57.91 | 62.02 | 61.36 |
| gear A (100) | 213.36 | 157.58 | 208.51 | 178.44 | 210.17 | 171.14 | 187.06 | 190.77 |
| gear B (100) | 214.04 | 191.35 | 209.69 | 221.78 | 188.64 | 185.19 | 209.12 | 183.99 |
| link A (50) | 74.13 | 75.60 | 78.14 | 75.71 | 74.27 | 65.96 | 70.49 | 76.29 |
| link B (50) | 76.42 | 81.30 | 73.31 | 70.66 | 63.71 | 71.98 | 75.47 | 70.62 |
| rgmii_rx (125) | 146.67 | 145.73 | 136.82 | 134.95 | 127.98 | 132.59 | 145.75 | 149.88 |
| rgmii_tx (125) | 157.58 | 183.12 | 167.28 | 147.86 | 167.39 | 172.98 | 166.22 | 150.01 |
| sdram (125) | 136.26 | 140.11 | 127.39 | 151.52 | 158.48 | 140.19 | 144.55 | 135.24 |
| SPI (20) | 100.46 | 90.33 | 82.97 | 90.33 | 113.20 | 85.25 | 102.63 | 101.67 |

The worst sdram paths of run Q, with nextpnr's critical path per seed:

| Seed | Delay | From | To |
|---|---|---|---|
| 4 | 7.39 ns | capture arm event (control synchronizer, 5 levels) | capture state |
| 1 | 7.13 ns | controller write decision | controller first command |
| 2 | 6.92 ns | controller write decision | controller write decision |
| 3 | 6.31 ns | capture reset synchronizer | capture fill index |

    Info:   clk-to-q  0.40  0.40 Source store.capture.control_sync.cdc_stage2_TRELLIS_FF_DI.Q
    Info:    routing  2.00  3.84 Net store.capture.arm_event (31,17) -> (31,15)
    Info:      logic  0.18  4.02 Source store.capture.keep_LUT4_Z.F

The next-worst of the other clocks: the core's worst path (57.91 MHz, seed 1)
runs from the packet buffer's read pointer to the gigabit port's register
read select, and on seeds 3 and 4 from a link FIFO head row into a framer,
as in run O. The link clocks lost margin on some seeds (63.71 MHz for link
B on seed 3, against 70.66 at worst in run O), where the capture's new
sweep adds a compare of the error count to the lane state read. The gear,
rgmii_tx and SPI clocks keep wide margins.

rgmii_rx on seed 3 reached 127.98 MHz. Its worst path is the receive
buffer's half-cycle write, from the registered write word on the rising
edge to the block RAM clocked on the falling edge, 3.91 ns against the 4 ns
half period with 3.38 ns of routing. The path has been in the design since
the receive buffer was built, and its figure depends on where the placer
puts the word register against the RAM (134.95 to 146.67 MHz in run O).

Not checked in this run: the full-length simulations, coverage, the netlist
smoke test and the four-state run of a release. Those come with the
release-2.0 run.
