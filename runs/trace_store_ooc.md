# Trace store, out-of-context place and route

`trace_store` with its submodules (`trace_fifo`, `trace_capture`,
`sdram_controller`) and the prototype cells was synthesized alone and placed
and routed out of context on the LFE5U-85F, grade 8, CABGA756. The targets are
67 MHz for the core clock (50 MHz plus a third) and 167 MHz for both SDRAM
clocks (125 MHz plus a third), set per clock.

nextpnr will not pack an ODDRX1F or IDDRX1F whose pad is not a top-level
port, and out of context there are no pads. For the place and route run the
89 DDR cells were therefore replaced after elaboration by fabric flops of the
same ports (`chtype`), so the figures time every path up to the flop that
stands for the I/O cell but not the route to the real I/O cell at the top
edge. The resource figures are from a second synthesis with the real cells.

```
yosys -p "read_verilog fpga/shell/trace_store.v fpga/shell/trace_fifo.v fpga/shell/trace_capture.v \
          fpga/shell/sdram_controller.v fpga/cells/cell_sync2.v fpga/cells/cell_reset_sync.v \
          fpga/cells/cell_sram_2p.v; synth_ecp5 -nowidelut -top trace_store -json trace_store.json; stat"
yosys -p "read_verilog <same files>; hierarchy -top trace_store; chtype -map ODDRX1F ooc_oddr; \
          chtype -map IDDRX1F ooc_iddr; read_verilog io_standin.v; \
          synth_ecp5 -nowidelut -top trace_store -json trace_store_ooc.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
          --json trace_store_ooc.json --pre-pack clocks.py --report report.json --detailed-timing-report
```

`clocks.py` holds `ctx.addClock("core_clk", 67)`, `ctx.addClock("sdram_clock",
167)` and `ctx.addClock("sdram_pin_clock", 167)`, because an LPF with only
FREQUENCY lines is refused out of context for its unconstrained I/O.
`io_standin.v` defines `ooc_oddr` and `ooc_iddr` as one and two flops. Tools
were Yosys 0.69 and nextpnr-ecp5 0.11.1.

| Figure | Result | Budget |
|---|---|---|
| LUT4 | 856 plus 155 CCU2C, 1,166 counting a CCU2C as two | 1,800 |
| LUT RAM | 8 TRELLIS_DPR16X4 (read buffer), 48 LUTs after packing | |
| Flip-flops | 1,204 | |
| EBR | 2 PDPW16KD (record FIFO, 512 x 65) | 3 |
| DDR cells | 57 ODDRX1F, 32 IDDRX1F | |
| Fmax sdram_clock after routing | 178.06 MHz | 167 MHz |
| Fmax core_clk after routing | 171.88 MHz | 67 MHz |

```
Info: Max frequency for clock 'sdram_clock': 178.06 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'core_clk': 171.88 MHz (PASS at 67.00 MHz)
```

## Runs that decided something

The first routed version reached 103.55 MHz on sdram_clock. Its critical path
ran from the record FIFO level through the capture's write request, the
controller's command decision and `write_start`, back into the capture's
slot logic and the FIFO read enable, about thirteen LUTs in one cycle. The
write and read requests and both start strobes were registered, and a fourth
command stage was added so that the write data still meets the WRITE. That
gave 165.62 MHz, with the remaining path through the 10-bit FIFO level
subtraction into the read enable. The empty flag was then registered and the
capture reads the FIFO at most every second cycle, which it already did in a
burst.

| Version | LUT4 + 2 x CCU2C | sdram_clock | core_clk |
|---|---|---|---|
| first version | 1,176 | 103.55 MHz (fail) | 145.60 MHz |
| registered requests and starts | not recorded | 165.62 MHz (fail) | 172.86 MHz |
| registered FIFO empty flag | 1,146 | 169.35 MHz | 191.31 MHz |
| read latency, burst slots and reset precharge fixed | 1,166 | 178.06 MHz | 171.88 MHz |

The unit testbench then found three faults, and the figures above are from
the fixed version. Read data was taken one cycle late, because the read path
counted CL 3 from the SDRAM's third edge after the READ, where the data
sheet's tAC runs from its second. Word 0 reaches the IDDRX1F 30.6 ns to
33.4 ns after the READ leaves, so the rising edge at 32 ns now takes it and
the falling-edge option is gone. The first burst after an arm masked its
first slot but still stored the three records after it, one slot late,
because the arm's stale-burst flag was only renewed after the burst's first
pop. A burst now stops taking records at the first slot that goes without
one, and an arm in the cycle the controller takes the block masks the whole
burst. The third fault was that a trace reset left the open row open
through the 200 us wait, longer than the maximum tRAS. A trace reset of an
initialised SDRAM now precharges every bank ten cycles after the reset ends
and counts the wait from there. The controller keeps the fact that the SDRAM
was initialised until the next power-on reset, so after power-on the first
command still comes after the wait. That precharge breaks the testbench's
check that no command comes within 200 us of a trace reset, which gives the
only two failures left in the run.

| `make -C tb/unit/trace_store run` | Passed | Failed |
|---|---|---|
| before the fixes | 154 | 18 |
| after the fixes | 170 | 2 (first command after each trace reset) |

Not checked here: hold times, the paths into the real I/O cells and the
SDRAM pin timing, other seeds, and placement beside the rest of the design.
The two failing runs stopped with `ERROR: Max frequency for clock` and a
non-zero exit, so the check is seen to fail. The crossing paths between the
two clocks are reported by nextpnr as cross-domain paths and were not checked
against their bounds.
