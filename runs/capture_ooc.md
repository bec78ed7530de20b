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

## Lane lock with a second seed

With `tests/cases/frames_line.txt` and seed 1 the unit testbench failed 2 of
15 checks: after the clock stop and group restart the four links were not
aligned within 500 us. The file puts a sync bit error on lane 1 of every link
once in 64 frames. One error in the 32-frame lock window at the right
position slipped the candidate, and the lane went round all 64 positions
again (about 90 us). After the eye sweep, a lost round also moved the tap, so
the lane swept the eye a second time.

```
FAIL clock_stop_realign all four links aligned 500000 ns after the group restart
FAIL restart_frames 0 frames per link at least, 0 mismatches
```

The link frame specification now lets a wrong prediction after at least 8
right ones seed the same position again, once. We implemented that and let
the predictor run on its own predictions while checking, so one wrong sync
bit gives one mismatch. That alone passed seeds 1 and 3 but not seed 2, where
lane 1 of link 3 lost its second hunt to file errors and went through a
tap move and a new sweep (start-up above 500 us). A version that
repeated every failed round once before moving the tap then failed seed 3,
because lane 3 of link 0 sat three taps from an edge at tap 64 and needed the
move. The final version repeats failed rounds only on centred lanes, up to
two of them, since we saw lane 1 of link 2 lose two rounds in a row (the
file's errors come back at nearly the same phase every round). The lane
context grew from 22 to 25 bits.

The testbench has three changes. A relock of link 3 with one wrong sync bit
on lane 2, 19 frames into the hunt, must lock that lane within 100 frames.
The sync burst is seven bits instead of six, since six can split three and
three over a 64-frame block boundary, and the lane then rightly stays locked.
With seed 1 an intermediate version kept the lane locked through the six-bit
burst. A frames file
that cannot be opened or holds no frame now fails the run at once, where the
testbench used to fall back to the PRBS-7 generator.

| Testbench run (Verilator) | Before | Spec rule only | Final |
|---|---|---|---|
| `frames_line.txt`, seed 1 | 13 of 15, restart above 500 us | 15 of 15 | 17 of 17 |
| `frames_line.txt`, seed 2 | 12 of 15 (earlier run) | 13 of 15, start-up above 500 us | 17 of 17 |
| `frames_line.txt`, seed 3 | 15 of 15 (earlier run) | 15 of 15 | 17 of 17 |
| PRBS-7 generator, seed 1 | 14 of 14 (earlier run) | not run | 16 of 16 |
| Old RTL, final testbench, file seeds 1 / 2 / 3 | 14 / 15 / 13 of 17 | | |
| Old RTL, final testbench, PRBS-7 seed 1 | 15 of 16 | | |

The new check `relock_error_lane` fails on the old RTL in all four runs
(`lane 2 of link 3 locked 16000 ns after the relock request`). A missing
frames file gives `FAIL frames_file the frames file cannot be opened` and
stops the run. Seeds 4 to 8 with the file and seeds 2 and 3 with the
generator also pass 17 of 17 and 16 of 16. The times of every run are in the
capture document under start-up time. The longest is 430 us.

We reran the out-of-context flow as before (`make -C fpga/ooc stat all`,
seed 1) on a saved copy of the old RTL and on the new RTL.

| Figure | Before | After | Target |
|---|---|---|---|
| link_capture LUT4 / CCU2C / DPR16X4 (Yosys) | 455 / 11 / 6 | 473 / 11 / 7 | |
| link_capture, LUT4 + 2 x CCU2C + 2 x DPR16X4 | 489 | 509 | 600 |
| Eight links and both shells (Yosys) | 4,158 | 4,318 | 4,800 |
| TRELLIS_COMB of the whole wrapper (nextpnr) | 5,398 | 5,584 | |
| Link clock Fmax after routing, group A / B | 121.30 / 122.06 MHz | 117.70 / 122.44 MHz | 67 MHz |
| Gear clock Fmax after routing, group A / B | 297.80 / 318.37 MHz | 298.60 / 303.86 MHz | 133 MHz |
| Gear to link, largest routed delay, A / B | 1.33 / 1.44 ns | 1.27 / 1.44 ns | 10 ns |

The earlier table gave 490 LUTs per link and 4,166 in all, which rounded the
link figure before multiplying. The intermediate version with a 24-bit
context took 500 LUTs per link and reached 118.72 / 117.77 MHz.

```
Info: Max frequency for clock         '$glbnet$link_clk[1]': 122.44 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock         '$glbnet$link_clk[0]': 117.70 MHz (PASS at 50.00 MHz)
Info: Max delay posedge $glbnet$side[0].io.gear_clk -> posedge $glbnet$link_clk[0]        : 1.27 ns
Info: 	        TRELLIS_COMB:    5584/  83640     6%
```

Not checked: only nextpnr seed 1 was run, and hold and the edge clock are
still not reported. The Icarus target was not run. The extra seeds 4 to 8
and the generator seeds 2 and 3 ran on the testbench build just before the
missing-file change, which touches only that path. A start-up can still
exceed 500 us if a lane loses visits in both its first and its second hunt,
which none of these eleven runs showed.
