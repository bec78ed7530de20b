# Top-level simulations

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

## Runs with PHY management, error isolation and reset edges

The scenarios below were run on three builds of the testbench, each of one
commit, with `make -C tb/top run SCENARIO=<name> LIMIT_US=8000` or
`make -C tb/top all-scenarios`. The design changed between them only in
ways that do not touch the slice's data path: ebb59b9 registered the
receive MAC's verdicts and the SDRAM controller's wait flag, e1d388d gave the
packet buffer's SRAM wrappers per-block write-data copies, and c1d045e took
those out again. One scenario, reset_edges_trace, ran on c1d045e.

| Scenario | Commit | Testbench checks | Scoreboard checks | Packets | Notes |
|---|---|---|---|---|---|
| short | ebb59b9 | 58,315 / 0 | 96,043 / 0 | 185 (1 aborted) | |
| s4_long_stall | ebb59b9 | 26,023 / 0 | 25,462 / 0 | 77 | |
| full147 | ebb59b9 | 134,783 / 0 | 230,204 / 0 | 520 | |
| host_port | ebb59b9 | 181,115 / 0 | 298,757 / 0 | 673 (4 aborted) | |
| trace | ebb59b9 | 225,532 / 0 | 390,679 / 0 | 851 | |
| host_meetings | ebb59b9 | 88,107 / 0 | 144,735 / 0 | 327 | 276 meeting cycles, 68 in one cycle |
| rx_errors | ebb59b9 | 26,952 / 0 | 44,769 / 0 | 103 | every receive counter exact |
| gap_one_spread_147 | ebb59b9 | 135,788 / 0 | 232,050 / 8 | 1,423 | miss: link 5 loses 509 frames in its FIFO |
| gap_rate1_320 | ebb59b9 | 134,450 / 0 | 229,395 / 0 | 358 | |
| gap_rate2_147 | ebb59b9 | 135,162 / 0 | 231,059 / 0 | 749 | |
| gap_rate2_320 | ebb59b9 | 133,072 / 0 | 227,111 / 17 | 487 | miss: link 5 loses 916 frames in its FIFO |
| stranded_rows | ebb59b9 | 186,432 / 0 | 317,071 / 0 | 735 | last rows drained 3.8 to 12.5 us after each stop |
| reset_edges_core | ebb59b9 | 52,361 / 0 | 80,745 / 0 | 182 (5 aborted) | SPI read and write at the first core edge after a hard reset |
| reset_edges_port | ebb59b9 | 36,075 / 0 | 60,397 / 0 | 136 | |
| phy_management | e1d388d | 73,214 / 0 | 122,658 / 0 | 276 | 420 PHY management checks, 17 frames, no model error |
| reset_edges_checker | e1d388d | 40,451 / 0 | 67,451 / 0 | 152 | |
| reset_edges_group_a | e1d388d | 30,243 / 0 | 50,527 / 0 | 117 | |
| reset_edges_group_b | e1d388d | 30,014 / 0 | 50,138 / 0 | 116 | |
| reset_edges_spi | e1d388d | 30,637 / 0 | 51,000 / 0 | 116 | |
| reset_edges_power_on | e1d388d | 31,186 / 0 | 51,566 / 0 | 118 (1 aborted) | |
| reset_edges_trace | c1d045e | 64,040 / 0 | 108,175 / 0 | 244 | |
| full320 | e1d388d | 134,303 / 0 | 228,941 / 0 | 240 | |
| m1_hard_reset | e1d388d | 19,675 / 0 | 32,724 / 0 | 38 (1 aborted) | |
| m2_n_change | e1d388d | 31,933 / 0 | 53,804 / 0 | 78 | |
| m3_first_seq | e1d388d | 15,329 / 0 | 23,661 / 0 | 51 | |
| m8_group_reset | e1d388d | 23,455 / 0 | 39,155 / 0 | 91 | |
| s3_clock_stop | e1d388d | 27,741 / 0 | 46,382 / 0 | 105 | |
| s5_burst | e1d388d | 9,902 / 0 | 16,082 / 0 | 39 | |
| s6_spi_reset | e1d388d | 10,275 / 0 | 16,598 / 0 | 22 | |
| dead_link | e1d388d | 18,594 / 0 | 30,921 / 0 | 71 | |

The other gap scenarios ran on 341101a, with the scenarios that 8b1237a
committed. gap_one_bunched_147 and _320, gap_all_147 and _320,
gap_half_147 and _320 (the gap links overloaded by design, every loss
counted) and gap_rate1_147 passed, and gap_one_spread_320 failed as a miss
(2,822 frames lost by link 5). The three gap runs repeated at ebb59b9 gave
the same figures as on 341101a.

Per link, the gap runs give:

| Scenario | Gap links | Lost besides uncorrectable frames | Largest latency, other links | FIFO peak, other links |
|---|---|---|---|---|
| gap_one_spread_147 | 5 | 509 | 68.5 us | 2 |
| gap_one_spread_320 | 5 | 2,822 | 73.7 us | 2 |
| gap_one_bunched_147 and _320 | 5 | 0 | 68.5 and 73.7 us | 2 |
| gap_rate1_147 and _320 | 5 | 0 | 68.5 and 73.9 us | 2 |
| gap_rate2_147 | 5 | 0 | 68.5 us | 2 |
| gap_rate2_320 | 5 | 916 | 74.2 us | 2 |
| gap_half_147 | 0, 1, 4, 5 | 29, 66, 0, 19 | 67.4 us | 2 |
| gap_half_320 | 0, 1, 4, 5 | 1,284, 1,317, 1,300, 1,297 | 72.4 us | 2 |
| gap_all_147 and _320 | all | 0 | - | 57 to 80 rows on the gap links |

Every loss besides the uncorrectable frames equals the link's
LINK_OVERFLOWS, closes the packet and steps the sequence number by two. The
longest time to frame lock in all these runs was 315.3 us, against the
bound of 1,180 us.
