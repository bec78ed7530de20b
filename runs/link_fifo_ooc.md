# Link FIFO, out-of-context place and route

One `link_fifo` with its prototype cells (`cell_sync2`, `cell_sram_2p`),
synthesized alone and placed and routed out of context on the LFE5U-85F,
grade 8, CABGA756. Both clocks are constrained to 67 MHz, the 50 MHz link
and core clocks with a third added as margin.

```
yosys -p "read_verilog rtl/slice/link_fifo.v rtl/slice/cdc_handshake.v fpga/cells/cell_sync2.v \
          fpga/cells/cell_sram_2p.v; synth_ecp5 -nowidelut -top link_fifo -json link_fifo.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer heap --freq 67 \
          --json link_fifo.json --report report.json --detailed-timing-report
```

The same commands run as `make -C tb/unit/link_fifo ooc` (Yosys 0.69,
nextpnr-ecp5 0.11.1). The placer is HeAP and not static, for the reason
given below.

| Figure | One link | Eight links | Budget |
|---|---|---|---|
| LUT4 | 221 (129 logic, 92 carry) | 1,768 | 3,200 |
| Flip-flops | 710 | 5,680 | |
| EBR | 7 PDPW16KD (7 DP16KD after packing) | 56 | 56 |
| Fmax rd_clk after routing | 173.67 MHz | | 67 MHz |
| Fmax wr_clk after routing | 204.62 MHz | | 67 MHz |

Of the 710 flip-flops, 252 hold the head row, 262 are the write registers of
the RAM wrapper and 66 are synchronizer stages. The longest core path runs
from the pointer compare into the RAM read enable:

```
Info: Critical path report for clock 'rd_clk' (posedge -> posedge):
Info:      logic  0.18  4.51 Source rows.rd_en_LUT4_Z.F
Info:      setup  0.26  5.76 Source rows.ram[2].block.CEB
Info: 1.73 ns logic, 4.03 ns routing
Info: Max frequency for clock 'rd_clk': 173.67 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock 'wr_clk': 204.62 MHz (PASS at 67.00 MHz)
```

## Static placer

With `--placer static` the run never left placement. The first run stopped
improving at 25% flip-flop overlap and was still there after more than
40,000 iterations, when we ended it. The cause is the 252 write registers
that the RAM wrapper puts in front of the block (it writes on the falling
edge so that a read in the cycle of a write returns the old word). Out of
context their D inputs come straight from the unplaced ports and their Q
outputs go only to the EBRs. A diagnostic copy of the wrapper without these
registers placed with the static placer in 611 iterations. Loading the
registers only on a write did not help.

| Netlist | Placer | Result |
|---|---|---|
| as committed, seed 1 | static | no convergence, FF overlap 25% after 40,000 iterations |
| as committed, seed 2 | static | FF overlap 27% after 1.5 min, ended |
| write registers with clock enable | static | no convergence, FF overlap 20% after 4,455 iterations |
| wrapper without write registers (diagnostic only) | static | routed, 189.00 MHz rd_clk, 195.73 MHz wr_clk |
| as committed | HeAP | routed, 173.67 MHz rd_clk, 204.62 MHz wr_clk |

We kept the registers because the old-word rule of `cell_sram_2p` needs them,
and report the HeAP figures. The full design places these registers behind
the decoder's own flip-flops, so this result does not show whether the
static placer has the same trouble there. That is open.

## Crossings and the half-cycle path

From the routed net delays (`--detailed-timing-report`), the spread of the
routed delays into the `cdc_stage1` flops of each Gray bus was 0.17 ns
(write count), 0.34 ns (freed count) and 0.16 ns (core time), against the
20 ns bound. nextpnr tags the EBR write port endpoints `negedge wr_clk`, so
it times the half-cycle path from the write registers. The longest of those
312 routes was 2.13 ns, against 7.46 ns of half period.

The check was seen to fail once. With `FREQ=250` the target stops with
`ERROR: Max frequency for clock 'rd_clk': 173.67 MHz (FAIL at 250.00 MHz)`
and a non-zero exit.

Not checked here: the static placer result, hold times, paths to and from
the ports (unconstrained out of context), and eight FIFOs placed together
beside the decoders and the buffer.
