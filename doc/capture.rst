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
predict zeros), and needs 25 right predictions in a row. A wrong prediction
slips the candidate by one bit, except when it follows at least 8 right
predictions and the candidate has not been seeded a second time yet. The
same position is then seeded again from the next seven frames and the count
starts over. A locked lane keeps predicting from its own state and unlocks on
the fourth wrong sync bit within a block of 64 frames counted from the lock.
Relock, a lane unlock and a failed deskew restart the hunt at the current
position and keep the tap.

For example, when a line error flips the sync bit after 11 right predictions
at the right position, the lane seeds that position again and locks 32
frames (about 5 us) after the error. Before the second seed was allowed, the
same error cost a round of 64 slips, about 90 us.

Only the seed loads received sync bits into the predictor. While checking
and once locked, the predictor shifts in its own predictions, so a wrong
sync bit costs exactly one wrong prediction. Had we shifted in the received
bits, the wrong bit would come back in the predictions six and seven frames
later, and one line error could give three mismatches. A wrong bit inside
the seed puts the predictor on another PRBS-7 phase. It fails within the
first six predictions, and the candidate slips as if the position were wrong.

A hunt round is 64 slips and takes about 90 us, because each wrong position
costs its seven seed frames and one or two predictions. If no position gave
12 right predictions in a row during the round, the start tap is taken to sit
on an edge and the tap moves by 32, up and down in turn, after which the eye
is swept again. A round with such a run is simply repeated.

A centred lane (one whose tap was set by a sweep) repeats up to two failed
rounds at its tap as well, and moves the tap only on the third. The reason is
that a line error in the seed or in the first eight predictions at the right
position still loses the round, and a needless tap move costs a new sweep and
a further hunt, about 150 us. A centred tap that really sits on an edge
therefore costs three rounds (about 270 us) before the eye is swept again.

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
(25 bits) is kept in distributed RAM, and the bit slip, tap mover, predictor
and lock flag stay with each lane. This keeps a link at about 510 LUTs
instead of about 840 with one controller per lane.

Start-up time
-------------

A clean start takes about 10 us of tap walking, at most one hunt round
(90 us), 50 to 70 us of sweep, and about 10 us to walk to the centre and lock
again, so 160 to 180 us. A relock request on centred lanes takes one lock
window of 32 frames, about 5 us.

The frames file carries a sync bit error on lane 1 of every link once in 64
frames, over 320 of its 400 frames. A visit of the hunt to the right position
of that lane is lost when the error falls into the seed or the first eight
predictions, which is 15 frames in 64, so about one visit in four. A lost
visit costs a round. Consecutive visits are about 570 frames apart, close to
nine error periods (576 frames), so one lost visit is often followed by
another.
This is why runs with the file take longer than the clean figures above.

The Verilator testbench measures each time from the event to all four links
aligned, with the skew of each pair drawn between 0 and 2.5 ns. It fails any
of them above 500 us. The link frame specification sets no limit here, but
the system simulations need start-up and restart well under 1 ms, and 500 us
keeps a clear margin. The relock with one sync error flips the sync bit of
link 3, lane 2, 19 frames after the relock request, and that lane must lock
within 100 frames (16 us). A second seed locks it after about 53 frames,
while a slip would cost a round of about 570 frames.

=========  ====  ========  ========  =======  ==============  =========
Frames     Seed  Start-up  Sync      Relock   Relock with     Clock
                           burst              one error       stop
=========  ====  ========  ========  =======  ==============  =========
file       1     374 us    5 us      8.5 us   8.5 / 10 us     196 us
file       2     371 us    90 us     5 us     8.4 / 94 us     418 us
file       3     234 us    91 us     9.1 us   8.4 / 10 us     300 us
file       4     234 us    92 us     91 us    8.4 / 8.5 us    211 us
file       5     187 us    93 us     5 us     8.4 / 8.5 us    331 us
file       6     212 us    91 us     10 us    8.4 / 10 us     222 us
file       7     273 us    90 us     5 us     8.5 / 9.4 us    430 us
file       8     337 us    90 us     5 us     8.5 / 9.4 us    297 us
PRBS-7     1     226 us    95 us     5 us     8.6 / 8.7 us    201 us
PRBS-7     2     420 us    101 us    5 us     8.4 / 8.5 us    227 us
PRBS-7     3     230 us    95 us     5 us     8.4 / 8.6 us    208 us
=========  ====  ========  ========  =======  ==============  =========

"File" is ``tests/cases/frames_line.txt`` and "PRBS-7" the generator with
random code bits. The relock with one error gives the time to lock of lane 2
and then of the whole link. A relock, with or without the injected error,
takes about 90 us when lane 1 loses its visit to a file error (seeds 2 and
4). The sync burst (seven wrong sync bits on link 1, lane 2) usually takes
about 90 us, because the wrong bits left after the unlock fall into the new
seed, the position slips and the hunt goes once round. With seed 1 it took
5 us, so no wrong bit was left for the new seed. In the PRBS-7 run with seed
2, lane 2 of link 3 found no lock in three rounds at tap 64 and locked after
the tap moved to 96. The first two rounds had runs of 12 right predictions,
so they were repeated. Its eye was later measured from tap 54 upwards.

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
