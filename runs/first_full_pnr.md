# First full-size place and route

The whole `fpga_top` (slice, both group shells, core PLL, speed bridge, all
119 I/O with their LPF constraints) was synthesized with
`synth_ecp5 -nowidelut` and placed and routed with nextpnr-ecp5 0.11.1 for
the LFE5U-85F, grade 8, CABGA756, seed 1 (`flow/seed`), no
`--timing-allow-fail`. Routing did not converge in any run, so there is no
routed timing, no hold figure and no bitstream yet. The figures below are
nextpnr's estimates after placement and its router statistics.

## Utilization

From the pack of run E (netlist of commit 1259aa1):

    TRELLIS_IO:     119/    365    32%
        DP16KD:     128/    208    61%
    TRELLIS_FF:   34995/  83640    41%
  TRELLIS_COMB:   32899/  83640    39%
       EHXPLLL:       3/      4    75%

The per-unit figures against the requirements' table are in the README.

## Runs

| Run | Netlist | Placer, router | Router progress | Result |
|---|---|---|---|---|
| A | tree between 0ceeac5 and 5acd339 | static, router1 | 91,888 arcs still to route after 166,000 iterations (30 min) | ended without a result |
| B | same as A | static, router2 | overused wires 65,163, 46,126, 36,130, 30,517, 27,872, 27,119, 26,969 (iterations 1 to 7, 40 min) | stopped, stalled |
| C | same as A | HeAP, router2 | 62,156 at iteration 1, 4,920 at 10, 4,784 at 12, 4,898 at 13 | stopped, stalled |
| D | packet_buffer alone, out of context | static, router2 | 17,268 at iteration 1, 5,486 at 9, 5,012 at 12 | stopped, stalled |
| E | commit 1259aa1 | HeAP, router2 with congestion heatmaps | 63,846 at iteration 1, 9,216 at 11, then rising to 11,684 at 15 (45 min) | stopped, diverging |

The netlist of runs A to C was synthesized before the lane-lock change of
the capture and the FLUSH_TIME limit; run E uses the RTL that the README's
figures come from.

Estimates after placement (the routed figures are usually somewhat better):

| Clock | Target | Run A (static) | Run E (HeAP) |
|---|---|---|---|
| core | 50 MHz | 49.95 MHz, FAIL | 43.37 MHz, FAIL |
| group A link | 50 MHz | 60.50 MHz | 82.33 MHz |
| group B link | 50 MHz | 77.08 MHz | 66.95 MHz |
| group A gear | 100 MHz | 292.91 MHz | 195.35 MHz |
| group B gear | 100 MHz | 322.16 MHz | 280.19 MHz |
| spi | 20 MHz | 134.44 MHz | 120.57 MHz |

Both group PLLs, ECLKSYNCB, CLKDIVF and the three clocks of each group were
placed and their clocks promoted to global nets, so the clock structure of
review finding S1 is accepted by nextpnr. The 200 MHz edge clocks use the
dedicated edge-clock routing and get no figure.

## Cause

Router1 made almost no progress, and router2 falls quickly and then stalls
at 5,000 to 9,000 overused wires with HeAP and at about 27,000 with the
static placer, which packs the design more tightly (run A's wirelength after
placement 502,802 against run C's 538,056). The packet buffer alone stalls
at the same level, so the buffer is the first place to look.

The congestion heatmaps of run E (iteration 1) give the share of the
congestion by net:

| Nets | Share |
|---|---|
| packet buffer RAM (write data and address to 72 EBRs, 2,592 read bits, bank select) | 20.7% |
| link FIFOs (EBR ports, pointers) | 16.2% |
| frame decoders | 14.6% |
| LVDS capture | 8.5% |
| FIFO rows into the framers (`row_payload`) | 6.1% |
| register bus read mux | 3.6% |

By location, the cells of the packet buffer sit on 2.7 units of congestion
each against 1.5 to 1.6 for the capture and decoders. The worst single nets
are two address bits of the register read mux (congestion 1,045 and 986,
about 800 loads each), the bank select of the buffer's 9-way read mux
(about 400 each) and the write address of the buffer banks (200 to 290).
Most of the load is on the wires into and out of the EBRs, whose ports are
used at the full 36 bits on both sides, and the picture shows the buffer
spread over half of the device instead of sitting in the central EBR rows.

![placement](first_full_pnr_placement.png)

Red is group A's capture and decoders, blue group B's, cyan the link
FIFOs, green the packet buffer, orange the speed bridge, purple the
registers and resets (run E, made by `scripts/placement_png.py` from the
placement that `scripts/dump_placement.py` wrote before routing).

## Next fixes

1. Floorplan as the plan asks: the buffer's 72 EBRs and its read and write
   logic in the central EBR rows, the FIFO EBRs between each group and the
   centre, group A and B at their edges (region constraints from a
   `--pre-place` script).
2. Keep the cell wrapper's write registers per bank (Yosys merges them
   across the nine banks today), so each write address and data bit drives
   8 EBRs from a register beside them instead of 72 from one place.
3. Select the buffer bank without a 9-way fabric mux, for example by
   clearing the output registers of the banks not read, which turns the
   select into an OR and removes the select nets. The same change saves
   about 900 LUTs.
4. Restructure the register read mux: copy the link counters into LUT RAM
   rather than 1,280 flops, and pre-select each register group locally with
   its own copy of the address.
5. Reset only the control flops of wide datapaths, which shortens the
   reset nets of up to 2,216 loads.

## Not checked

No routed timing, hold, crossing delays or bitstream exist yet. Only seed 1
was run.
