# packet_buffer out of context

The unit was synthesized alone and placed and routed out of context at 67 MHz, a
third above the 50 MHz core clock, two seeds at a time. The buffer RAM goes through
the prototype wrapper of `cell_sram_2p`, so its 72 PDPW16KD blocks are in the
netlist (nextpnr lists them as DP16KD). Tools were yosys 0.69 and nextpnr 0.11.1.

    yosys -p "read_verilog -I rtl/slice rtl/slice/packet_buffer.v rtl/slice/packet_framer.v \
        rtl/slice/word_packer.v rtl/slice/write_arbiter.v rtl/slice/secded_encode.v \
        rtl/slice/secded_decode.v rtl/slice/buffer_ram.v rtl/slice/slot_table.v \
        rtl/slice/header_builder.v rtl/slice/ready_queue.v rtl/slice/buffer_read.v \
        rtl/slice/mac_port.v fpga/cells/cell_sram_2p.v; \
        synth_ecp5 -nowidelut -top packet_buffer -json packet_buffer.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
        --freq 67 --json packet_buffer.json --seed N --report report.json

## Result

| Figure | Final RTL (build 6) |
|---|---|
| LUT4 after synthesis | 6,987, plus 649 CCU2C and 89 TRELLIS_DPR16X4 |
| TRELLIS_FF | 9,146 |
| EBR | 72 PDPW16KD |
| TRELLIS_COMB after packing | 9,209 of 83,640 (seed 4) |
| Fmax | 82.47 MHz (seed 3) and 80.37 MHz (seed 4), seeds 1 and 2 not routed |

Builds 4 to 6 have the same datapath. Build 5 holds the MAC flag outputs low
while the output FIFO is empty, and build 6 also gates the row take strobes
while the core is in reset (a few LUT4 each).

| Build | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 4 | 86.55 MHz | 81.68 MHz | not routed in 25 min (9,830 overused wires left) | 84.57 MHz |
| 5 | 80.95 MHz | stopped after 15 min, replaced by build 6 | not run | not run |
| 6 | not routed in 25 min (16,799 left) | not routed in 25 min (4,439 left) | 82.47 MHz | 80.37 MHz |

The critical path on every routed seed of builds 4 to 6 runs from a
framer's state through the write arbiter to the synchronous clear of another
framer's staging registers (build 6, seed 4, 12.44 ns, 2.66 ns logic and
9.78 ns routing):

    Info:   clk-to-q  0.40  0.40 Source framers[4].u_framer.open_slot_TRELLIS_FF_..._TREL
    Info:      setup  0.29 12.44 Source framers[3].u_framer.stage_tail_TRELLIS_FF_Q_211.LSR
    Info: 2.66 ns logic, 9.78 ns routing
    Info: Max frequency for clock 'clk': 80.37 MHz (PASS at 67.00 MHz)

Each grant drives the clear and enable pins of about 670 flops in its framer
(residue, head and tail staging), so most of the path is routing. On the routed
seeds of builds 4 to 6, Fmax is 20% to 29% above 67 MHz. Routing is the weak point: 3
of the 11 runs that we did not stop ourselves did not finish within the
25-minute limit we set, and the others took 4 to 12 minutes on a loaded machine.

## Timing fix

The first build missed 67 MHz on seed 1 (64.53 MHz). Its critical path started
at the flush comparison of a framer (core time count minus first arrival, against
FLUSH_TIME), went through the close decision into the arbiter request and ended
at the residue enables (15.50 ns, 3.73 ns logic and 11.77 ns routing). A row
that is waiting can never be closed off by the flush or drain rule, so the
request now uses only the gap tag and a registered "packet full" flag, and the
flush and drain terms only decide the close. Build 4 then put the head and tail
staging into one 8-chunk ring with a 3-level rotation and made the bank select
one-hot, which cut LUTs and did not touch that path.

| Build | Change | LUT4 (yosys) | COMB (nextpnr) | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|
| 1 | first build | 7,361 | 9,581 | 64.53 MHz (fail) | not run |
| 2 | flush and drain out of the request, full flag registered | 7,414 | 9,640 | 82.22 MHz | stopped after 16 min of routing |
| 4 | ring packer, one-hot bank select | 7,009 | 9,231 | 86.55 MHz | 81.68 MHz |

## Budgets

LUT4 plus two per CCU2C, from a hierarchical synthesis of build 4 (flattening
changes the total by under 2%):

| Part | LUTs | Budget |
|---|---|---|
| framers (8) | 1,160 | |
| write arbiter | 69 | |
| packer (merge and rotation) | 2,008 | |
| SECDED encoder | 297 | |
| buffer RAM bank select | 1,762 | |
| SECDED decoder | 723 | |
| slot table, ready queue, table LUT RAM, counters | 790 | |
| packet assembly and ECC buffer manager | 6,809 | 5,000 (missed) |
| header builder (checksums and header bytes) | 487 | 3,000 |
| read issue, merge, output FIFO and MAC port | 549 and 66 DPR16X4 | part of 4,000 |

The packet assembly and buffer manager misses its budget by about 1,800 LUTs. The
nine-way bank select alone takes 1,762, six LUT4 per bit for 288 bits, because a
bank that is not read holds its last word at the `cell_sram_2p` output, so the
select must be a mux and not an OR. A cell option that clears `rd_data` after a
cycle without `rd_en` would make it an OR of nine (about 860 LUTs). The 72 EBRs
match the budget.

## Not checked

* Out of context, the unit's ports are not timed against the link FIFOs, the
  register bus or the speed bridge. Timing in the full design is still to be
  seen.
* The first run of build 5 on seed 1 ended without a result after 222 s of
  routing, for a reason we did not find, and was repeated.
* The LUT budget of the packet assembly and buffer manager is missed, as given
  above.
