# Gigabit port, out-of-context place and route

`gigabit_port` with its submodules (`gigabit_rx`, `gigabit_engine`,
`gigabit_tx`, `gigabit_crc`, `rgmii_io`) and the prototype cells was
synthesized alone and placed and routed out of context on the LFE5U-85F,
grade 8, CABGA756. The core clock is constrained to 67 MHz and both RGMII
clocks (rgmii_rx and rgmii_tx) to 167 MHz, a third above their own
frequencies. The tools are Yosys 0.69 and nextpnr-ecp5 0.11.1.

```
yosys -p "read_verilog fpga/cells/cell_sram_2p.v fpga/cells/cell_sync2.v fpga/cells/cell_reset_sync.v \
          fpga/shell/gigabit_port.v fpga/shell/rgmii_io.v fpga/shell/gigabit_rx.v \
          fpga/shell/gigabit_engine.v fpga/shell/gigabit_tx.v fpga/shell/gigabit_crc.v; \
          synth_ecp5 -nowidelut -top gigabit_port -json gigabit_port.json; stat"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
          --json gigabit_port_ooc.json --pre-pack clocks.py --pre-place sites.py --report report.json
```

Two things differ from a plain run. Out of context nextpnr has no I/O
cells, so it refuses to pack IDDRX1F and ODDRX1F ("Q output must be
connected only to a top level output"). For place and route we therefore
read a stand-in `rgmii_io` with the same ports, in which fabric flops on
the rising and falling edge of the receive clock and on the transmit clock
take the place of the DDR cells. The sizes below come from the real
netlist, and the timing from the stand-in. An LPF with FREQUENCY lines
makes nextpnr treat the clock ports as unconstrained IOs, so `clocks.py`
holds the three `ctx.addClock` lines instead.

The first static placement of seeds 1 and 2 never converged. After 22,793
iterations (28 minutes) the overlap still read `RAM=33.3%`, one of the
three block RAMs without a site, and both runs were stopped. `sites.py`
now puts the three blocks on adjacent sites of EBR row 46 (X58, X60 and X62)
before placement, and the static placer then finishes in under two minutes.
There is no make target for this run yet.

| Figure | Result | Target |
|---|---|---|
| LUT4 | 1,768 | |
| CCU2C | 325 | |
| LUT4 + 2 x CCU2C | 2,418 | 2,600 (table 3,000) |
| Flip-flops | 1,666 | |
| EBR | 3 PDPW16KD | 3 (table 4, one kept for trace readback) |
| DDR cells | 5 IDDRX1F, 6 ODDRX1F | |
| TRELLIS_COMB after packing (stand-in I/O) | 2,585 | |
| Fmax rgmii_rx, seed 1 / seed 2 | 170.15 / 201.13 MHz | 167 MHz |
| Fmax rgmii_tx, seed 1 / seed 2 | 193.65 / 187.69 MHz | 167 MHz |
| Fmax core, seed 1 / seed 2 | 109.16 / 111.01 MHz | 67 MHz |

Timing is met on both seeds. The receive side has the least margin. Its
critical path on seed 1 runs from the frame state through the write
decode to the clock enable of the 32-bit receive word (5.88 ns). The core
path starts at the receive buffer's read port (4.10 ns clock to output) and
ends at the engine's parse flags.

## Sizes by module

Synthesis without flattening (`synth_ecp5 -nowidelut -noflatten`) gives
2,442 in all against 2,418 flattened.

| Module | LUT4 | CCU2C | LUT4 + 2 x CCU2C | FF |
|---|---|---|---|---|
| gigabit_engine (parse, operations, reply header, checksums, counters) | 865 | 189 | 1,243 | 586 |
| gigabit_rx (receive MAC, buffer write side, pointers, counters) | 298 | 94 | 486 | 353 |
| gigabit_port (settings, register read, Gray decode) | 339 | 0 | 339 | 163 |
| gigabit_tx (transmit MAC, reply buffer read side) | 189 | 42 | 273 | 170 |
| gigabit_crc, two instances | 98 | 0 | 98 | 0 |
| rgmii_io, synchronizers, reset cells and RAM write registers | 3 | 0 | 3 | 435 |

In the engine, the reply header multiplexer and what feeds only it take
about 370 LUT4 and 37 CCU2C. With the header word tied to zero the engine
alone drops from 882 to 516 LUT4 and from 187 to 150 CCU2C. The multiplexer
picks among some twenty 16-bit fields of the settings, the request and the
checksums for the 13 header steps of two reply types.

## Not run

The stand-in leaves the I/O cells and their paths to the fabric untimed,
and no run placed the port with its real pins. Hold was not checked.
