Floorplan
=========

The LFE5U-85F has its 208 block RAM sites in four rows (Y = 22, 46, 70 and
82 in nextpnr's grid of 127 by 95, with Y = 0 at the top edge), 52 sites to
a row at a pitch of about two columns. The slice uses 128 of them and the
shell 13. Every block of the slice uses both ports at the full 36 bits, so
each brings about 100 signals into two columns of its row. We therefore fix
the site of every block and leave a fifth to a third of the sites of each
stretch the slice uses empty. The logic is left to the placer, which puts
it around the blocks and the I/O it connects to.

The figures on this page come from the release run (run P, commit c2a5bdd)
on seed 3, the committed seed: the block, pin and PLL positions and the
unit regions from its placement dump (``placement.json``, written by ``make
pnr`` before routing), read by ``scripts/unit_regions.py``. Only the block
RAM sites and the pins are the same on every seed, and the logic moves from
seed to seed.

Block RAM sites
---------------

===  ===================================================  ========  =======
Row  Blocks                                               Sites     Used
===  ===================================================  ========  =======
22   packet buffer columns 4 to 7                         0 to 43   36
     trace record FIFO, in the first two gaps             0 to 43   2
     forward FIFO, side by side                           44 to 51  8
46   packet buffer columns 0 to 3                         0 to 51   36
     gigabit receive and reply buffers, in the last       0 to 51   3
     three gaps
70   FIFOs of links 2 and 3, and of links 6 and 7         0 to 20   14 + 14
                                                          31 to 51
82   FIFOs of links 0 and 1, and of links 4 and 5         0 to 20   14 + 14
                                                          31 to 51
===  ===================================================  ========  =======

Sites are counted from the left (X = 4) in each row, and the last site of
a row is at X = 120. A buffer column is the nine blocks, one per bank, that
hold the same 36 bits of every stored word (bits 36c to 36c + 35 of column
c). Its blocks are placed next to each other, so the write data of those 36
bits and the OR that selects the bank on the read side stay within one
stretch of one row. The blocks of one link FIFO are also neighbours. Group
B's FIFOs are placed from the right edge inwards, mirroring group A's.

In run P the forward FIFO sits at X = 105 to 120 of row 22, the trace
record FIFO at X = 8 and 22 of row 22, and the gigabit buffers at X = 102,
111 and 118 of row 46.

Pins and PLLs
-------------

Both LVDS groups enter between rows 68 and 92, group A on the left edge
(bank 6, X = 0) and group B on the right edge (bank 3, X = 126), and their
PLLs sit in the lower corners (X = 2 and 124, Y = 94). The SDRAM pins are on
the top edge (Y = 0) between X = 6 and 85. The RGMII pins are on the right
edge at Y = 32 to 44 (the receive clock at 44), MDC and MDIO at Y = 32 and
the PHY reset at Y = 29, and the URC PLL, which makes the core, rgmii_tx and
sdram clocks, in the upper right corner (X = 125, Y = 4). The SPI pins are
on the left edge at Y = 38 to 44.

Where the logic is placed
-------------------------

The table gives the region that holds the middle 80% of each unit's cells
in both directions (10th to 90th percentile of X and of Y, nearest rank)
in run P, counting the cells of the placement dump whose names lie in the
unit; ``scripts/unit_regions.py`` prints the table. The 4,622 of 77,936
cells that nextpnr names after a net or a port belong to no unit.

============================  ======  =========  ========
Unit                          Cells   X          Y
============================  ======  =========  ========
group A capture and decoders  16,046  5 to 45    48 to 90
group B capture and decoders  16,035  75 to 121  52 to 90
link FIFOs 0 to 3             2,981   11 to 52   50 to 86
link FIFOs 4 to 7             2,672   69 to 113  52 to 85
framers                       6,018   26 to 97   64 to 80
packer                        3,139   38 to 89   56 to 76
buffer RAM wrapper            4,017   17 to 97   21 to 47
read pipeline and header      2,370   47 to 86   18 to 35
MAC port                      1,706   59 to 88   18 to 36
register bus                  2,930   34 to 89   37 to 52
reset_ctrl                    2,292   58 to 82   28 to 42
SPI target                    75      85 to 92   37 to 47
trace mux                     1,288   31 to 61   24 to 45
speed bridge                  5,015   56 to 103  7 to 18
forward path                  1,330   92 to 116  20 to 27
gigabit port                  3,048   95 to 119  29 to 50
trace store                   2,352   26 to 45   8 to 25
============================  ======  =========  ========

The capture and decoder logic of each group fills its lower corner, next to
its pins, and the link FIFOs take the two lower block RAM rows on their own
group's side, with the middle of those rows left empty. The framers and the
packer sit in that middle, between the two groups and just above the FIFO
rows, because they take the rows of all eight FIFOs. The buffer's write
data and bank select run along rows 46 and 22, and the read side goes
upwards from there. The read pipeline, the MAC port and the speed bridge
fill the top of the device right of the middle, and the forward path lies
beside its FIFO at the right end of row 22. The gigabit port sits on the
right edge beside the RGMII pins, and the trace store in the upper left,
under the SDRAM pins and beside its record FIFO. The register bus and
reset_ctrl are in the centre, between the buffer rows.

The shell's 13 blocks are fixed as well. Left to the placer, the forward
FIFO's eight blocks were spread over 83 columns of row 22, so its 125 MHz
byte reader gathered from all of them, and the shell's blocks filled the
gaps that the buffer's spacing leaves. The forward FIFO therefore sits side
by side at the right end of row 22, beside the speed bridge and the gigabit
port, the trace record FIFO near the SDRAM pins at the left of the top edge,
and the gigabit buffers at the right end of row 46, the row nearest the
RGMII pins.

Note that the SPI target is placed beside the register bus, about 90
columns from its pins on the left edge. The SPI pin budget, which counts
that route, passes on all four seeds of run P.

Placement picture
-----------------

``runs/release_placement.png`` shows run P, seed 3, at four pixels
per grid tile, X to the right and Y downwards, so the top edge of the
device is at the top. Each tile takes the colour of the unit with the most
cells in it: link FIFOs teal, group A capture and decoders red, group B
blue, packet buffer green, speed bridge orange, register bus, reset_ctrl
and SPI target purple, and every other unit (forward path, gigabit port,
trace store, trace mux) grey.

.. image:: ../runs/release_placement.png
   :alt: Placement of run P, seed 3, coloured by unit

Tools
-----

``scripts/floorplan.py`` is run by nextpnr before placement (``make pnr``)
and sets the site of every block. It stops the run if the device does not
have the four rows of 52 sites, if a block RAM belongs to no known unit, or
if the counts differ from 56 FIFO and 72 buffer blocks and 8 forward, 3 port
and 2 trace blocks. ``make pnr`` draws the placement picture of each run
with ``scripts/placement_png.py``. ``scripts/unit_regions.py`` prints the
table of unit regions above from a placement dump; it stops when the dump is
missing or empty, when a unit has no cell, or when a shell buffer has no
block RAM in it.
