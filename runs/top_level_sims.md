# Top-level simulations at commit 197b6a3

Every scenario of the test plan was run on the whole `fpga_top` with the
Verilator 5.046 testbench and checked by the scoreboard against the Python
model:

    make -C tb/top run SCENARIO=<name> LIMIT_US=6000

The design was that of commit 197b6a3. The first `s6_spi_reset` run failed
one testbench check: the scenario wrote 300 to FLUSH_TIME and read back the
234 that the register now limits it to. The scenario was changed to write
150 (commit e9bc3e3, no design change) and run again; the figures below are
from that run.

## Results

| Scenario | Testbench checks | Scoreboard checks | Packets | Largest word latency | FIFO peak (rows) |
|---|---|---|---|---|---|
| short | 39,246 passed, 0 failed | 63,870 passed, 0 failed | 124 (1 aborted) | 77.8 us | 2 |
| s3_clock_stop | 27,189 / 0 | 45,957 / 0 | 109 | 71.1 us | 1 |
| s4_long_stall | 26,065 / 0 | 26,140 / 0 | 81 | 114.9 us | 512 (every link) |
| s5_burst | 9,527 / 0 | 15,850 / 0 | 40 | 67.3 us | 1 |
| s6_spi_reset | 10,360 / 0 | 17,156 / 0 | 23 | 74.1 us | 1 |
| m1_hard_reset | 19,432 / 0 | 32,719 / 0 | 38 (1 aborted) | 97.4 us | 2 |
| m2_n_change | 31,550 / 0 | 53,566 / 0 | 77 | 76.5 us | 2 |
| m3_first_seq | 15,000 / 0 | 23,505 / 0 | 53 | 84.6 us | 1 |
| m8_group_reset | 22,657 / 0 | 38,259 / 0 | 92 | 68.0 us | 2 |
| dead_link | 18,187 / 0 | 30,659 / 0 | 73 | 69.2 us | 2 |
| full147 | 134,372 / 0 | 229,954 / 0 | 519 | 68.1 us | 2 |
| full320 | 133,894 / 0 | 228,696 / 0 | 240 | 77.3 us | 2 |

In `s4_long_stall` the words that waited through the 138 us ready-low stall
took up to 166.8 us. That stall is outside the allowance of the rates
document, so the scoreboard exempts those words from the bound and checks
instead that every frame dropped while the FIFOs were full shows as a
sequence gap.

## Runs at commit 077e817

The packet framer's staging changed at commits 4ef6343 and 077e817 without a
change in cycle behaviour. At 077e817 every scenario was run again: ten of
them under `make coverage` (the same testbench built with Verilator's line
coverage, `LIMIT_US=6000`) and full147 and full320 with `make -C tb/top
full`. Every testbench count, scoreboard count and packet count is the same
as in the table above, and the full-rate summaries are the same line for
line. At e35f818 (block RAM wrapper change) the ten scenarios of `make
coverage` were run again, with the same counts.

## Full-rate runs

Both runs drive all eight links at full rate and in phase for 1.5 ms after
lock, with no bit errors and no stalls.

| Figure | full147 | full320 |
|---|---|---|
| Payload delivered | 11.20 Gb/s | 11.20 Gb/s |
| Data frames sent and delivered | 86,844 of 86,844 | 86,844 of 86,844 |
| Packets | 519 | 240 |
| LINK_FIFO_PEAK, every link | 2 rows | 2 rows |
| Read-port idle cycles per packet, mean | 21.25 | 39.44 |
| Idle cycles between packets when the next was ready | 0 (37 pairs) | 0 (174 pairs) |
| Largest word latency | 68.1 us | 77.3 us |

The mean idle count is of the size of the read side's spare budget. With
N frames per packet the read port has N cycles per packet and uses
B(N) = ceil((42 + 28N) / 32), which leaves 17 spare cycles at N = 147 and
38 at N = 320. The measured means are a few cycles above those budgets. We did not
analyse the difference. The largest latency at N = 320 stays
below the 97.5 us the rates document derives for the worst in-phase case.

## Runs with the shell units, commit 6187c2a

With the gigabit port, the forward path and the trace store in `fpga_top`,
the testbench also drives an RGMII host (ARP, register requests, forwarded
frames checked against the uplink) and an SDRAM model, and every scenario
gains those checks. All fourteen scenarios were run again on the design of commit
6187c2a (`make -C tb/top run SCENARIO=<name> LIMIT_US=6000`, 8000 for
trace). An earlier build of the same testbench on the tree before the
register bus's busy fix failed one host_port check (an access granted just
before a core reset was answered busy with its real data); with the fix it
passes.

| Scenario | Testbench checks | Scoreboard checks | Packets | Largest word latency |
|---|---|---|---|---|
| short | 59,518 passed, 0 failed | 98,091 passed, 0 failed | 187 (1 aborted) | 68.7 us |
| host_port | 181,081 / 0 | 298,781 / 0 | 673 (4 aborted) | 68.7 us |
| trace | 225,524 / 0 | 390,679 / 0 | 851 | 69.1 us |
| full147 | 134,775 / 0 | 230,204 / 0 | 520 | 68.5 us |
| full320 | 134,295 / 0 | 228,941 / 0 | 240 | 77.3 us |
| s3_clock_stop | 27,733 / 0 | 46,388 / 0 | 106 | 71.8 us |
| s4_long_stall | 26,171 / 0 | 25,733 / 0 | 78 | 114.9 us |
| s5_burst | 9,894 / 0 | 16,082 / 0 | 39 | 66.9 us |
| s6_spi_reset | 10,267 / 0 | 16,599 / 0 | 22 | 74.9 us |
| m1_hard_reset | 19,667 / 0 | 32,724 / 0 | 38 (1 aborted) | 97.4 us |
| m2_n_change | 31,925 / 0 | 53,804 / 0 | 78 | 76.5 us |
| m3_first_seq | 15,323 / 0 | 23,664 / 0 | 51 | 84.5 us |
| m8_group_reset | 23,443 / 0 | 39,155 / 0 | 91 | 69.2 us |
| dead_link | 18,585 / 0 | 30,921 / 0 | 71 | 68.3 us |

In host_port, SPI and gigabit requests met on the bus in 16 cycles, 277
SPI reads were timed and the longest had its data loaded 119.7 ns after
SCLK 24 (240 ns allowed), and the host saw 2 ARP replies, 27 register
replies, 13 forwarded frames and the 2 frames that its port resets cut. In
trace, the store triggered on an uncorrectable frame at record 1,307 and
froze after TRACE_POST records with TRACE_MUX_LOST 0, TRACE_FIFO_LOST 0 and
TRACE_FIFO_PEAK 6. Of the 2,048 records read back around the trigger, 89
were header records, each matching an uplink packet's link and sequence
number in order, and after the trace reset 128 more records read back
correctly. full147 and full320 still deliver 11.20 Gb/s with FIFO peaks of
2 rows.

## Not run

The simulations are two-state, so unknown values after reset are not
checked here. Receive errors on the gigabit port are driven only in its
unit testbench. MDIO is not built.
