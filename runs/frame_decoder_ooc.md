# Frame decoder, out-of-context place and route

One `frame_decoder` with its `rs_decoder` and the prototype clock gate from
`fpga/cells`, synthesized alone and placed and routed out of context on the
LFE5U-85F, grade 8, CABGA756. The target of 67 MHz is the 50 MHz link clock
with a third added as margin for the full device.

```
yosys -p "read_verilog rtl/slice/rs_decoder.v rtl/slice/frame_decoder.v fpga/cells/cell_clock_gate.v; \
          synth_ecp5 -nowidelut -top frame_decoder -json build/unit/frame_decoder/fd.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
          --json build/unit/frame_decoder/fd.json --freq 67 --placer static
```

The same commands run as `make -C tb/unit/frame_decoder ooc` (Yosys 0.69).

| Figure | One link | Eight links | Budget |
|---|---|---|---|
| LUT4 | 1,284 (1,150 logic, 134 carry) | 10,272 | 19,200 |
| Flip-flops | 972 | 7,776 | |
| Fmax after routing | 116.86 MHz | | 67 MHz |

The first pass already met the target. Two later changes moved the figures.
The control check of the specification now also rejects an idle frame with a
non-zero payload, which adds an OR over the 224 payload bits to the outcome.
With it, the longest path ran from the payload through the OR, the lock
loss decision and the cancel of frames in flight into the clock enables of
the whole decoder. We now take the cancel from the `relock` flop one cycle
later. Frames in flight are dropped exactly as before, and the clock gate
enable is fed from flops and ports only.

| Version | LUT4 | Flip-flops | Fmax |
|---|---|---|---|
| reserved-bit check only | 1,200 | 972 | 123.11 MHz |
| idle payload check, cancel from the outcome | 1,295 | 972 | 107.24 MHz |
| idle payload check, cancel from `relock` | 1,284 | 972 | 116.86 MHz |

The critical path now runs from the output register through the payload OR
and the lock loss decision into the clock enable of the frame lock state:

```
Info:   clk-to-q  0.40  0.40 Source u_rs_decoder.data_TRELLIS_FF_Q_117.Q
Info:    routing  0.61  1.01 Net dec_payload[132] (68,54) -> (68,54)
[...]
Info:      logic  0.18  6.88 Source lose_lock_LUT4_Z.F
Info:    routing  0.52  7.39 Net lose_lock (58,48) -> (58,48)
[...]
Info:      setup  0.00  8.56 Source lose_lock_LUT4_D_Z_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.CE
Info: 2.19 ns logic, 6.36 ns routing
Info: Max frequency for clock 'clk': 116.86 MHz (PASS at 67.00 MHz)
```

The check was seen to fail once on a bad input. With `FREQ=150` the same
target stops with `ERROR: Max frequency for clock 'clk': 123.11 MHz (FAIL at
150.00 MHz)` and a non-zero exit (run on the first version).

Not checked here: hold times, paths to and from the ports (out of context,
so unconstrained), and placement beside the capture and FIFO of the full
design. Eight decoders were not placed together.
