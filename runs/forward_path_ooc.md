# Forward path, out-of-context place and route

`forward_path` with its prototype cells (`cell_sram_2p`, `cell_sync2`,
`cell_reset_sync`) was synthesized alone and placed and routed out of
context on the LFE5U-85F, grade 8, CABGA756. The core clock is constrained
to 67 MHz and rgmii_tx to 167 MHz, each its own clock plus a third as
margin for the full device.

```
yosys -p "read_verilog fpga/shell/forward_path.v fpga/cells/cell_sram_2p.v fpga/cells/cell_sync2.v \
          fpga/cells/cell_reset_sync.v; synth_ecp5 -nowidelut -top forward_path -json forward.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer heap --seed 1 \
          --json forward.json --pre-pack clocks.py --report report.json --detailed-timing-report
```

`clocks.py` holds the two lines `ctx.addClock("core_clk", 67)` and
`ctx.addClock("tx_clk", 167)`, because an LPF with FREQUENCY lines makes
nextpnr treat the clock ports as unconstrained IOs out of context. The tools
are Yosys 0.69 and nextpnr-ecp5 0.11.1. The placer is HeAP and not static,
for the reason given below. There is no make target for this run yet.

| Figure | Result | Target |
|---|---|---|
| LUT4 | 392 | |
| CCU2C | 72 | |
| LUT4 + 2 x CCU2C | 536 | 500 |
| LUT RAM | 10 TRELLIS_DPR16X4 (8 counters, 1 pending results, 1 keep queue) | |
| Flip-flops | 565 | |
| EBR | 8 PDPW16KD (8 DP16KD after packing) | exactly 8 |
| TRELLIS_COMB after packing | 654 | |
| Fmax core_clk, seed 1 / seed 2 | 151.61 / 150.35 MHz | 67 MHz |
| Fmax tx_clk, seed 1 / seed 2 | 207.94 / 196.23 MHz | 167 MHz |

Timing is met on both seeds. The LUT target is missed by 36.

## LUT count

Most of the count sits in a few parts that the registers and the stream
format fix. We measured each by replacing it with a trivial stand-in and
synthesizing again, on the netlist before the last two fixes, so the
figures are rough (ABC moves some ten LUTs either way between runs that
differ in one line).

| Part | LUT4 + 2 x CCU2C |
|---|---|
| byte multiplexer, 32 bytes to one | 162 |
| FORWARD_PACKETS, FORWARD_DROPS, FORWARD_FILTERED with their readback | 83 |
| sampling count and compare (16-bit M) | 37 |
| FORWARD_SELECT and FORWARD_SAMPLE readback | 24 |
| link from the UDP source port | 13 |
| everything else (reservation, pointers, Gray codes, queues, reader) | about 215 |

The byte multiplexer is an AND-OR tree on a one-hot byte select, which is
about 21 LUT4s per output bit and the least we found for 32 inputs without
wide multiplexers. In the first version the three 32-bit counters were
flip-flops with their own adders and a five-way read multiplexer, and the
module came to 651. The counters now sit in a LUT RAM with one shared adder,
and the end beat's flag and empty count go into the spare bits of the FIFO
word instead of a descriptor RAM, which removed the end compare in the
reader:

| Version | LUT4 + 2 x CCU2C | LUT RAM |
|---|---|---|
| counters in flip-flops, descriptor RAM with end address | 651 | 6 |
| end flag and empty count in the FIFO word | 638 | 2 |
| counters in LUT RAM with one adder, sampling compare on equality | 534 | 10 |
| reservations up to 512 beats, freed pointer catches up when idle | 536 | 10 |

Closing the rest would take removing a function the registers need, so the
miss stands. Note that the LUT RAM is not in the LUT4 figure. After packing,
nextpnr counts 654 TRELLIS_COMB and 10 TRELLIS_RAMW.

The last row fixes two faults that the unit testbench found in the version
before it. Reservations of 511 and 512 beats were refused, and the freed
pointer stayed one word behind after a packet, so the FIFO never offered all
512 beats again.

## Timing

The first routed version read the FIFO without the block's output
register and failed rgmii_tx at 121.40 MHz. The block's clock-to-out alone
is 4.26 ns without the register, and the end flag went from there into the
read enable:

```
Info:   clk-to-q  4.26  4.26 Source fifo_ram.ram[7].block.DOB9
Info:      setup  0.26  8.24 Source fifo_ram.ram[7].block.CEB
ERROR: Max frequency for clock   'tx_clk': 121.40 MHz (FAIL at 167.00 MHz)
```

With `OUTPUT_REG(1)` the word comes two cycles after its read, so the next
word is read when byte 30 is loaded instead of byte 31. That passed at
184.60 MHz on seed 1 but failed seed 2 at 163.91 MHz, on the queue compare
feeding the first read enable of a packet through 1.57 ns of routing to the
eight blocks. The first read now waits one cycle in a register:

| Version | tx_clk seed 1 | tx_clk seed 2 |
|---|---|---|
| no output register | 121.40 MHz (fail) | not run |
| output register | 184.60 MHz | 163.91 MHz (fail) |
| output register, first read registered | 189.11 MHz | 189.54 MHz |
| final netlist | 207.94 MHz | 196.23 MHz |

On the final netlist the longest rgmii_tx path runs from the block's output
register through the byte multiplexer into `fwd_data`, and the longest core
path from the base pointer through the reservation adder and the room check
into a clock enable (seed 1):

```
Info:   clk-to-q  0.72  0.72 Source fifo_ram.ram[6].block.DOB3
Info:      setup  0.00  4.81 Source fwd_data_TRELLIS_FF_Q_2.DI
Info: 1.44 ns logic, 3.37 ns routing
Info: 2.43 ns logic, 4.16 ns routing
Info: Max frequency for clock 'core_clk': 151.61 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock   'tx_clk': 207.94 MHz (PASS at 167.00 MHz)
```

## Static placer

With `--placer static` the placement never converged. On the netlist before
the first read was registered, seed 1 stayed at 25.2% flip-flop overlap for
5,638 iterations (six minutes) and seed 2 was at 26.4% after 504 iterations
when we ended them. On the netlist before the last two fixes, seed 1 was at
25.3% after 5,753 iterations when a five-minute limit stopped it. The link
FIFO place-and-route record reports the same for the same wrapper. Out of
context the RAM wrapper's write registers take their D inputs straight from
the unplaced ports and drive only the blocks.

## Crossings

From the routed net delays into the first synchronizer stage
(`--detailed-timing-report`, largest corner):

| No. | Crossing | Seed 1 | Seed 2 | Bound |
|---|---|---|---|---|
| 26 | FIFO freed pointer, `free_sync` | 0.35 ns skew | 0.17 ns skew | 8 ns |
| 27 | resolved pointer, `resolved_sync` | 0.15 ns skew | 0.14 ns skew | 20 ns |
| 27 | queue read pointer, `queue_sync` | 0.18 ns skew | 0.16 ns skew | 20 ns |
| 28 | port reset, `tx_reset_sync` | not seen, the reset comes from a port | | none |

Not checked here: hold times, paths to and from the ports (out of context,
so unconstrained), the static placer's figures, placement beside the speed
bridge and the gigabit port in the full design, and a netlist simulation.
The unit testbench (`make -C tb/unit/forward_path run`) passed 251 checks
with 0 failed on seeds 1, 2 and 3 with this RTL.
