# Speed bridge, out-of-context place and route

`speed_bridge` was synthesized alone and placed and routed out of context on
the LFE5U-85F, grade 8, CABGA756. As with the other core-domain units, the
target of 67 MHz is the 50 MHz core clock plus a third as margin for the full
device.

```
yosys -p "read_verilog fpga/shell/speed_bridge.v; synth_ecp5 -nowidelut -top speed_bridge -json build/unit/speed_bridge/sb.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
          --json build/unit/speed_bridge/sb.json --freq 67 --placer static
```

These are the commands of `make -C tb/unit/speed_bridge ooc` (Yosys 0.69).

| Figure | Result | Target |
|---|---|---|
| LUT4 | 3,829 (3,959 TRELLIS_COMB with the LUT RAM) | 2,500 |
| Flip-flops | 1,381 | |
| LUT RAM | 76 TRELLIS_DPR16X4 (64 for counters, 12 for link state) | |
| Fmax after routing | 86.71 MHz | 67 MHz |

Timing is met. The LUT aim is missed by about 1,300 LUT4s, and the bridge
alone is within the 4,000 LUT4s that the requirements give the arbiter and
uplink bridge with checker. The read scheduler's share of those 4,000 was not
counted here. Synthesis reports 2,690 LUT4 and 333 CCU2C. The largest parts
are the payload compare over 256 bits, which needs about two LUT4s per bit
because every position can belong to either of two words at seven phases,
the seven 32-bit adders and the 8-to-1 field select of the counter RAM, and
the header compare and checksum adders. This stays a known miss until the
bridge is reworked.

The first routed version ran at 89.57 MHz with 3,812 LUT4s. Two fixes from
the unit testbench followed. The frame count stored for the next packet took
word B as complete whenever the last window ended at phase 6, even when word
B was cut off, and the UDP-Lite sum used a constant for the checksum coverage
field instead of the received one. With both fixed:

| Version | LUT4 | Fmax |
|---|---|---|
| first version | 3,812 | 89.57 MHz |
| next frame count and coverage fixed | 3,829 | 86.71 MHz |

The critical path runs from the phase register through the word mismatch
flags into the carry chain of the packet's bad-word count:

```
Info:   clk-to-q  0.40  0.40 Source s3_phase_TRELLIS_FF_Q_2.Q
[...]
Info:      logic  0.33  10.70 Source errors_total_CCU2C_S1_3$CCU2_COMB0.F
Info:      setup  0.00  11.53 Source errors_total_CCU2C_S1_3_B0_TRELLIS_FF_Q.DI
Info: 3.27 ns logic, 8.26 ns routing
Info: Max frequency for clock 'clk': 86.71 MHz (PASS at 67.00 MHz)
```

Not checked here: hold times, paths to and from the ports (out of context, so
unconstrained), other seeds, and placement beside the slice in the full
design. The check was seen to fail once on a bad input. With `FREQ=100` the
same target stops with `ERROR: Max frequency for clock 'clk': 86.71 MHz (FAIL
at 100.00 MHz)` and a non-zero exit. After these runs the phase counter's
next-value expression was rewritten as an if-else chain with the same logic,
and the unit testbench passed again, but place and route was not repeated.
