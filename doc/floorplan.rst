Floorplan
=========

The LFE5U-85F has its 208 block RAM sites in four rows (Y = 22, 46, 70 and
82 in nextpnr's grid of 127 by 95), 52 sites to a row at a pitch of two
columns. The slice uses 128 of them and the shell 13. Every block of the
slice uses both ports at the full 36 bits, so each brings about 100 signals
into two columns of its row. We therefore fix the site of every block and
leave a fifth to a third of the sites of each stretch the slice uses empty. The logic is left to the placer, which
puts it around the blocks and the I/O it connects to.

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

Sites are counted from the left (X = 4) in each row. A buffer column is
the nine blocks, one per bank, that hold the same 36 bits of every stored
word (bits 36c to 36c + 35 of column c). Its blocks are placed next to each
other, so the write data of those 36 bits and the OR that selects the bank
on the read side stay within one stretch of one row. The blocks of one
link FIFO are also neighbours. Group B's FIFOs are placed from the right
edge inwards, mirroring group A's.

Both LVDS groups enter between rows 68 and 92, group A on the left edge
(bank 6) and group B on the right edge (bank 3). Their capture and decoder
logic fills the lower corners, and the FIFOs take the two lower EBR rows on
their own group's side, with the middle of those rows left empty. The
buffer takes the two upper rows, where the framers, packer, ECC and read
logic, the speed bridge and the register bus are placed between them.
The top fifth of the device is left to the trace store's SDRAM controller
and the gigabit port, whose pins are on the top and upper right edges.

The shell's 13 blocks are fixed as well. Left to the placer, the forward
FIFO's eight blocks were spread over 83 columns of row 22, so its 125 MHz
byte reader gathered from all of them, and the shell's blocks filled the
gaps that the buffer's spacing leaves. The forward FIFO therefore sits side
by side at the right end of row 22, beside the speed bridge and the gigabit
port, the trace record FIFO near the SDRAM pins at the left of the top edge,
and the gigabit buffers at the right end of row 46, the row nearest the
RGMII pins.

Tools
-----

``scripts/floorplan.py`` is run by nextpnr before placement (``make pnr``)
and sets the site of every block. It stops the run if the device does not
have the four rows of 52 sites, if a block RAM belongs to no known unit, or
if the counts differ from 56 FIFO and 72 buffer blocks and 8 forward, 3 port
and 2 trace blocks. The routed result and the placement picture are in the
run records.
