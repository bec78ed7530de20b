# Trace capture buffer hit, out-of-context timing

In release runs O and P, sdram on seed 2 reached 127.39 MHz against 125. Its
worst path (7.85 ns) ran through the trace capture's read event logic in three
levels with 6.91 ns of routing. The buffer hit was a gate of five terms, and
it drove two loads far apart: the held answer (`answer_data`,
`answer_toggle`), which the placer keeps beside its reader in the gigabit
port, and the pending flag and read request inside the capture. The placer
put the gate between the two, so the path crossed the device twice in one
cycle.

We made `buffer_hit` a flop. It is loaded from the next values of its terms
(`hit_next`): the pending flag, the buffer valid and filling flags, the block
compare and the stale cycle after a new read or a read start. Both loads now
hang off one flop, and the levels sit in front of it, next to their own
terms. `make -C tb/lockstep capture` runs commit 944e6a3 against
the capture of 9a46568 on 3 million cycles of the same random records,
commands, read data and resets: 4,524 WRITE, 13,493 READ, 39,266 answers, 0
mismatches. The planted copy, whose hit ignores a write burst to the
buffered block, gave 343. `make -C tb/unit/trace_store run` passes 175 of
175.

The same change also holds the capture's write data at zero until a record
has reached the record FIFO's output register, and refuses an arm while the
SDRAM is not ready. Both are in the netlist timed here.

## Out-of-context runs

`trace_store` was synthesized and placed as in the trace store's
out-of-context record, with the I/O cells replaced by flops and the clocks
set to 67 MHz (core_clk) and 167 MHz (sdram_clock and sdram_pin_clock). The
synthesis also keeps `cell_reset_sync` apart until mapping, as the full flow
does. Seeds 1, 2 and 3 ran side by side, each on one thread, for the files of
9a46568 (before) and of this change (after). sdram_pin_clock drives only the
stand-in flop of the clock pin, so nextpnr reports no figure for it.

| Seed | core_clk before | core_clk after | sdram_clock before | sdram_clock after |
|---|---|---|---|---|
| 1 | 165.92 MHz | 174.83 MHz | 150.40 MHz (fail) | 162.63 MHz (fail) |
| 2 | 160.26 MHz | 180.93 MHz | 171.17 MHz | 165.26 MHz (fail) |
| 3 | 167.59 MHz | 170.71 MHz | 182.48 MHz | 171.94 MHz |

Synthesis gives 877 LUT4 and 1,320 flip-flops before, 882 and 1,322 after,
with 155 CCU2C, 8 TRELLIS_DPR16X4 and 2 DP16KD in both.

```
before, seed 1
ERROR: Max frequency for clock 'sdram_clock': 150.40 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source capture.write_address_TRELLIS_FF_Q_8.Q
Info: 1.29 ns logic, 5.35 ns routing
after, seed 1
ERROR: Max frequency for clock 'sdram_clock': 162.63 MHz (FAIL at 167.00 MHz)
Info:   clk-to-q  0.40  0.40 Source capture.write_start_TRELLIS_FF_Q.Q
Info:      setup  0.26  6.15 Source fifo.ram.ram[1].block.CEB
Info: 1.55 ns logic, 4.60 ns routing
```

Out of context, the read event logic is not the worst path of either
version. The worst and next-worst sdram_clock paths are the record FIFO's
read enable (into the read pointer, the block RAM's CEB and the capture's
burst flops), the write request from the FIFO level, the region wrap of the
write address and the arm from the control synchronizer. The next-worst
figures below are the latest arrivals at other endpoints in nextpnr's
detailed net timing, counting only nets that the same clock launches.

| Run | Worst sdram_clock path | Next-worst |
|---|---|---|
| before, seed 1 | 6.65 ns, write address wrap | 6.35 ns `word_active` via `fifo_read`, 5.91 ns read pointer CE |
| before, seed 2 | 5.84 ns, control synchronizer to `pop_late` CE | 5.84 ns read pointer CE, 5.77 ns controller `write_now` |
| before, seed 3 | 5.48 ns, `write_request` (9 levels) | 5.45 ns controller `row_hit`, 5.42 ns a CE of the hit's loads |
| after, seed 1 | 6.15 ns, `write_start` to FIFO CEB | 5.79 ns `write_request`, 5.61 ns read pointer CE |
| after, seed 2 | 6.05 ns, FIFO read pointer to `write_request` (10 levels) | 5.58 ns read pointer CE and `state` CE |
| after, seed 3 | 5.82 ns, control synchronizer to write address CE | 5.33 ns `state`, 5.32 ns `buffer_hit` from `hit_next` |

| Run | Worst core_clk path | Next-worst |
|---|---|---|
| before, seed 1 | 6.03 ns, trigger flag into the FIFO write register | 5.65 ns register read data CE via the FIFO write enable |
| before, seed 2 | 6.24 ns, FIFO level into `trace_valid` and read data CEs | 6.22 ns, same group |
| before, seed 3 | 5.97 ns, same group as seed 2 | 5.95 ns, same group |
| after, seed 1 | 5.72 ns, same group | 5.70 ns, same group |
| after, seed 2 | 5.53 ns, same group | 5.53 ns, trigger flag into the FIFO write register |
| after, seed 3 | 5.86 ns, trigger flag into the FIFO write register | 5.59 ns, the FIFO level group |

The loads of the old hit gate reached 4.53 to 5.42 ns before. After, the
longest path into the read side is `hit_next` into the `buffer_hit` flop and
the read request's CE, 4.94 to 5.32 ns, and the held answer takes its enable
straight from the flop. The spread between seeds (150 to 182 MHz before, 162
to 172 after) is far larger than any effect of the change, so these runs
can show neither a gain nor a loss. The gain depends on where the full
design places the held answer. sdram_clock misses its out-of-context target
of 167 MHz on one seed before (150.40 MHz) and on two after (162.63 and
165.26 MHz), in each case on the FIFO read enable, the write request or the
write address, none of which the change touches.

## Full design, seeds 2 and 3

To see the gain where the path was, the whole design of this change was
synthesized (30,576 LUT4, 2,901 CCU2C, 37,601 TRELLIS_FF, 141 DP16KD) and
placed and routed on seeds 2 and 3 with the committed flow's placer, router
and block RAM sites, one thread each, without bitstream or pin and crossing
checks. Both routed with every clock met and no hold violation reported.
The netlist also holds the SPI changes since run O, so the comparison with
run O is not of this change alone.

| Clock (target) | run O seed 2 | this change, seed 2 | run O seed 3 | this change, seed 3 |
|---|---|---|---|---|
| sdram (125) | 127.39 MHz | 142.49 MHz | 136.26 MHz | 137.25 MHz |
| core (50) | 61.47 MHz | 60.07 MHz | 58.12 MHz | 64.66 MHz |

On seed 2 the worst sdram path is now one net of the read buffer, from the
pending address to the LUT RAM placed beside the held answer:

```
Info:   clk-to-q  0.40  0.40 Source store.capture.pending_address_TRELLIS_FF_Q_1.Q
Info:    routing  6.32  6.72 Net store.capture.pending_address[1] (41,20) -> (91,38)
Info:      logic  0.18  6.90 Source store.capture.buffer.0.6$DPRAM_COMB3.F
Info:      setup  0.00  7.02 Source store.answer_now_LUT4_D_Z_LUT4_Z_C_TRELLIS_FF_Q.DI
```

The read side still spans the device, so this path is where the next loss
on sdram would come from. On seed 3 the worst sdram path is the record
FIFO's read enable into the block RAM's CEB (7.29 ns, 5.38 ns of routing).

## Placement picture

No picture is kept of these runs. `scripts/placement_png.py` colours only
units of the full design, so every cell of the out-of-context placement
came out grey. The placement of the full design with this change is
`runs/robustness_placement.png` (run Q, `runs/robustness_pnr.md`), where
all four seeds were routed and checked.

## Not run or not checked

- The full design ran on seeds 2 and 3 only, with no bitstream, pin
  budget or crossing check, and not from a clean clone. Seeds 1 and 4
  were not run.
- Hold, the paths into the real I/O cells and the bounds of the crossings
  between the two clocks were not checked out of context.
- The next-worst figures leave out any path through a net that nextpnr
  labels with the other clock. Where the worst path is of that kind (before
  seed 1 and after seed 3 for sdram_clock), the table takes it from the
  critical path report.
- The lockstep run shows equal behaviour only as far as its random inputs
  reach.
