LVDS capture
============

Each LVDS group enters through ``group_io`` in the shell, which turns the 16
data pairs into 8 bits per lane and link clock cycle. Four ``link_capture``
instances in the slice then find each lane's frame boundary, centre each
pair's DELAYF in its eye, deskew the four lanes of the link and hand one
252-bit code word per frame to the frame decoder.

Group shell
-----------

The group PLL locks to the 200 MHz forwarded clock with a 600 MHz VCO
(CLKI_DIV 1, CLKFB_DIV 1, feedback from CLKOP). CLKOP divides by 3 for the
200 MHz edge clock and CLKOS by 12 for the 50 MHz link clock. The edge clock
passes ECLKSYNCB and feeds every IDDRX2F, and CLKDIVF halves it into the
100 MHz gear clock. Each pair goes through a DELAYF in user-defined mode and
then an IDDRX2F, so one gear cycle gives 4 bits per pair.

IDDRX2F returns the four bits of a gear cycle as Q0 to Q3 with Q0 received
first, which is the order of the x2 gearing in Lattice's high-speed I/O
documentation for ECP5 (ODDRX2F likewise sends D0 first). We therefore put Q0
in the most significant bit of each nibble. Bit slip cannot repair a wrong
order within a nibble, so this is the first thing to confirm at board
bring-up.

Start-up sequence
-----------------

The sequence runs in the link domain. It starts when the group reset
(``rst_n``) is released and the PLL lock, synchronized by two flops, is seen.

=====  ============  ========================================================
Step   Link cycles   Action
=====  ============  ========================================================
1      0 to 15       ECLKSYNCB STOP and CLKDIVF RST are high, as in reset
2      16 to 31      RST falls while the edge clock is stopped
3      32 to 47      STOP falls, the edge and gear clocks restart in phase
4      48            the gear FIFO write side is started
=====  ============  ========================================================

The IDDRX2F cells share the CLKDIVF reset. Every signal of this sequence is a
register output that changes at most once per step, so the crossings into the
edge and gear domains need no synchronizer (crossing 15 of the clock plan).

Gear FIFO
---------

The gear side pairs two gear words into one 128-bit entry, so it writes one
entry per link cycle, interleaved so that the entry is already in
``lane_data`` order. The FIFO has 16 entries in distributed RAM. Its 5-bit
Gray write pointer crosses to the link clock through two flops (crossing 11).
The read side waits until it sees three entries and then reads one entry on
every link cycle, with ``lane_valid`` high. Because both clocks come from the
same VCO the level stays within one entry of where it started. A level of
zero, or more than 12, can only follow a clock glitch. It drops
``lane_valid`` until the next group reset.

Bit slip
--------

Each lane keeps the previous byte and selects 8 of the 15 bits on hand with a
3-bit offset. A frame is 8 link cycles, and a 3-bit word count marks word 0,
whose first bit is the sync candidate. A slip increments the offset, which
takes the byte one bit later. When the offset wraps from 7 to 0 the word count
holds for one cycle, so the boundary still moves by exactly one bit and 64
slips visit every position of the frame once.

Lane lock
---------

The lock rules are those of the link frame specification. A hunt loads seven
candidates, rejects an all-zero seed at once (an all-zero seed can only ever
predict zeros), and needs 25 right predictions in a row. The first wrong
prediction slips the candidate by one bit. A locked lane keeps predicting
from its own state and unlocks on the fourth wrong sync bit within a block of
64 frames counted from the lock. Relock, a lane unlock and a failed deskew
restart the hunt at the current position and keep the tap.

A hunt round is 64 slips. If no position gave 12 right predictions in a row
during the round, the start tap is taken to sit on an edge and the tap moves
by 32, up and down in turn, after which the eye is swept again. A round with
such a run is simply repeated, since one line error in the 32 frames at the
right position is enough to lose that round.

Eye centring
------------

DELAYF has 128 taps. We assume 25 ps per tap, which is not a datasheet
figure, so 128 taps span 3.2 ns and one 2.5 ns bit is about 100 taps. The
eye of any pair, whatever its skew, therefore lies inside the tap range or
crosses at most one end of it.

After reset the tap is loaded to 0 (``DEL_VALUE`` 0) and walked to 64. At the
first lock of a lane we sweep as follows.

1. Step the tap up by one. Skip two frames so that the samples taken at the
   old tap have left the pipeline, then compare the next sync bit with the
   prediction. A wrong bit is checked once more on the same tap, and two
   wrong bits in a row mark the upper edge. The end stop (CFLAG) also ends
   this sweep.
2. Step down through the upper edge, then keep stepping down and count the
   good taps. An error before eight good taps in a row restarts the count,
   because the up sweep can stop inside the edge's jitter zone. Two wrong
   bits in a row after that mark the lower edge, and the end stop also ends
   the sweep.
3. Walk up by half the good taps and hunt again. The lane reports lock only
   after this second hunt.

A tap costs three frames (480 ns), so a full eye of 100 taps takes about
50 us. When the eye crosses an end of the range we centre on its visible
part. The visible part contains tap 64, so the tap still lands at least
32 taps (about 800 ps) from the nearer edge, where a fully visible eye gives
about 50 taps. The predictor free-runs during the sweep, and the two-error
rule keeps an isolated line error from being taken for an edge.

The sweep assumes the DELAYF controls behave as follows. These are our
reading of Lattice's documentation and must be confirmed on hardware.

============  ==============================================================
Signal        Assumed behaviour
============  ==============================================================
LOADN         low loads ``DEL_VALUE``, held low for one link cycle
MOVE          one step per rising edge, high for one link cycle
DIRECTION     0 adds delay, 1 removes it, stable a cycle either side of MOVE
CFLAG         high while the tap is at its end stop in the current direction
============  ==============================================================

CFLAG is timed by nextpnr in the gear domain, so it passes two flops before
use.

Deskew
------

A lane that completes a frame holds its 64 bits and its PRBS-7 state. When
all four lanes hold a frame with the same state, the code word is emitted
with ``cap_valid``. The first lane may wait three link cycles (24 bits). If
it waits longer, or the four states differ, all four lanes hunt again.
``cap_aligned`` is high from the first matched frame until a lane leaves lock,
a deskew fails or ``relock`` is pulsed.

Lane controller
---------------

The four lanes of a link share one lane controller, which serves one lane per
link cycle in turn. A lane has at most one sync candidate every 8 cycles and
waits at most 4 cycles for service, so nothing is lost. The per-lane state
(21 bits) is kept in distributed RAM, and the bit slip, tap mover, predictor
and lock flag stay with each lane. This keeps a link at about 490 LUTs
instead of about 840 with one controller per lane.

Start-up time
-------------

The Verilator testbench measures the time from the release of the group
reset to all four links aligned, with the skew of each pair drawn between 0
and 2.5 ns.

==========================================  ============  ================
Frames                                      Seed          Time to aligned
==========================================  ============  ================
PRBS-7 generator, random code bits          1             226 us
Same, after a clock stop and group restart  1             190 us
``frames_line.txt``                         1             318 us
Same, after a clock stop and group restart  1             above 500 us
``frames_line.txt``                         3             258 us
==========================================  ============  ================

A clean start is about 10 us of tap walking, one hunt round of up to 80 us,
50 us of sweep and 5 us for the second lock. The frames file carries a sync
bit error roughly every 64 frames, and each one that falls in a 32-frame lock
window costs another round. That is why some runs with the file miss the
500 us target. The relock request (lanes already centred) takes 5 us.

Pins
----

``scripts/pins_lvds.py`` writes ``fpga/pins/lvds.lpf`` from the Trellis
database. The forwarded clock of each group is on its PLL input
(LLC_GPLL0T_IN on AD1 for group A in bank 6, LRC_GPLL0T_IN on AD32 for
group B in bank 3), and the script stops if the database disagrees. The 16
data pairs are the pairs of the bank nearest the PLL corner whose true (A or
C) and complement sides have no clock, PLL or VREF function, so PCLKT6_0 and
PCLKT3_0 stay free as the fallback clock inputs. Every port is the true side
with IO_TYPE LVDS. ``--check`` compares the committed file with the database.
