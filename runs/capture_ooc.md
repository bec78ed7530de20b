# Capture place and route on its own

We placed and routed the capture of all eight links without the rest of the
design. The wrapper `fpga/ooc/capture_ooc_top.v` holds both `group_io` shells
and eight `link_capture` instances. It folds each code word into one output
bit, so that nothing is optimized away. The I/O cells need real pins, so the
run uses `fpga/pins/lvds.lpf` and a wrapper LPF for the reset and the folded
outputs. The commands are in `fpga/ooc/Makefile`: `synth_ecp5 -nowidelut`,
then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
--seed 1`. Only seed 1 was run.

## Clock routing

Without a placement constraint nextpnr put each group PLL at the corner of
its forwarded-clock pin and routed CLKOP to the bank's edge clock, so the
PCLKT6_0 and PCLKT3_0 fallback is not needed. `group_io` now fixes the PLL to
that corner through its `SIDE` parameter, and the final run routes the same
way.

```
Info: placed PLL 'side[0].io.pll' at bel 'X2/Y94/EHXPLL_LL'
Info: placed PLL 'side[1].io.pll' at bel 'X124/Y94/EHXPLL_LR'
Info: Promoted 'side[0].io.edge_clk' to bank 6 ECLK0.
Info: Promoted 'side[1].io.edge_clk' to bank 3 ECLK0.
Info:     Derived frequency constraint of 200.0 MHz for net side[0].io.edge_clk$eclk6_0
```

## First run and fix

The first run used one lane controller per lane. Timing was met easily, but
a link took 715 LUT4 and 60 CCU2C, about 835 LUTs, against a budget of 600
for capture. Most of it was the control logic that each lane repeated
(counters, next-state logic and the eye sweep). We moved that logic into one
controller per link, which serves the four lanes in turn and keeps their
state in distributed RAM. The bit slip, tap mover and predictor stay per
lane. The testbench results of the two versions are below (checks passed out
of checks run). They differ with the frames file, where start-up time depends
on where the sync bit errors fall.

| Testbench run (Verilator) | Controller per lane | Shared controller |
|---|---|---|
| PRBS-7 generator, seed 1 | 14 of 14 | 14 of 14 |
| `frames_line.txt`, seed 1 | 15 of 15 | 13 of 15, restart above 500 us |
| `frames_line.txt`, seed 2 | 7 of 15, bit errors after centring | 12 of 15, relock and restart above 500 us |
| `frames_line.txt`, seed 3 | not run | 15 of 15 |

| Figure | Controller per lane | Shared controller | Target |
|---|---|---|---|
| link_capture, LUT4 + 2 x CCU2C + 2 x DPR16X4 (Yosys) | 835 | 490 | |
| group_io, same count (Yosys) | 123 | 123 | |
| Eight links and both shells (Yosys) | 6,926 | 4,166 | 4,800 |
| TRELLIS_COMB of the whole wrapper (nextpnr) | 8,202 | 5,398 | |
| Link clock Fmax after routing, group A / B | 159.6 / 152.0 MHz | 121.3 / 122.1 MHz | 67 MHz |
| Gear clock Fmax after routing, group A / B | 275.5 / 280.1 MHz | 297.8 / 318.4 MHz | 133 MHz |

The wrapper's folding logic takes 697 LUT4 of the nextpnr count, which leaves
about 4,700 TRELLIS_COMB for the capture itself. That is more than the Yosys
count, because nextpnr adds feed-through LUTs, and it is within 2% of the
budget.

```
Info: Max frequency for clock '$glbnet$side[0].io.gear_clk': 297.80 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock         '$glbnet$link_clk[0]': 121.30 MHz (PASS at 50.00 MHz)
Info: Max delay posedge $glbnet$side[0].io.gear_clk -> posedge $glbnet$link_clk[0]        : 1.33 ns
```

## Crossings

The largest routed gear-to-link delay is 1.44 ns (CFLAG into its
synchronizer), so the gear FIFO's Gray pointer skew is below the 10 ns bound
of crossing 11. The link-to-gear paths (the FIFO start request and the DELAYF
controls) are at most 2.61 ns.

## Not checked

The edge clock drives only IDDRX2F cells, and nextpnr reports no Fmax for it,
so the 200 MHz edge clock target is not shown by this run. nextpnr reported no
hold figures. The other three seeds were not run. The sampling window of the
IDDRX2F at the pins is not modelled by nextpnr, which is why the eye is
centred by the DELAYF sweep at run time.
