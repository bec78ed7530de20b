Frame decoder
=============

Each link has one ``frame_decoder`` in its link clock domain. It takes the
252 code bits of every frame from the capture, removes the scrambler
sequence, corrects the word with the RS(42,38) decoder ``rs_decoder`` and
decides from the outcome whether the link is in frame lock. Accepted data
frames go to the link FIFO, and four counters keep the link's history.

Decoder pipeline
----------------

A frame arrives every 8 link clock cycles (256 bits at 32 bits a cycle), so
the decoder can spend 8 cycles per frame in each stage and share its field
arithmetic across cycles. We use three stages, each holding one frame.

=======  ======  ===============================================================
Stage    Cycles  Work
=======  ======  ===============================================================
A        7       syndromes S1 to S4 by Horner's rule, 6 symbols a cycle
B        2       locator, inverse of its linear term, error value terms
C        6       Chien search and error values, 7 symbols a cycle, corrected
                 data symbols written into the output register
=======  ======  ===============================================================

The scrambler sequence is a 252-bit constant computed from the PRBS-15
definition and seed 0x0047 in a constant function. It is passed to
``rs_decoder`` as a parameter and XORed where the word is read, not where it
is stored, so the inversions merge into the syndrome multiplexer and the
correction logic and cost no LUTs of their own.

Stage A keeps the raw word. When it finishes it copies the 228 data bits
into a second register, which stage C reads while it writes the corrected
and descrambled symbols into ``data``. That register is overwritten when
the next frame leaves stage A, 8 cycles later, so stages B and C together
must not take more than 8 cycles. With the output register as a third copy
the FIFO sees a stable payload for three cycles after the outcome.

Stage B avoids dividing by the determinant. With syndromes S1 to S4 and
det = S1 S3 + S2^2, the locator is taken as Lambda(x) = l0 + l1 x + l2 x^2:

* det not zero: l0 = det, l1 = S1 S4 + S2 S3, l2 = S2 S4 + S3^2.
* det zero: l0 = S1, l1 = S2, l2 = 0.

Lambda has the same roots as the normalized locator of the specification.
Forney's rule then gives the error value at locator X as w0 + w1 X^-1, with
u = l0 / l1, w0 = S1 u and w1 = S2 u + S1. Only one inversion (of l1, from a
64-entry table) is needed per frame.

Stage C evaluates Lambda at the 42 used positions only. Its registers hold
the terms for the first degree of the current group of seven and step by
alpha^7 and alpha^14 each cycle. A 2-bit counter of roots saturates at 3.
The outcome applies the rule of the specification:

==========================================  ========================  ==========
Condition                                   Outcome                   Corrected
==========================================  ========================  ==========
S1 to S4 all zero                           accepted                  0
det not zero and exactly 2 roots            accepted                  2
det zero, S1 S4 = S2 S3 and exactly 1 root  accepted                  1
anything else                               uncorrectable             0
==========================================  ========================  ==========

Roots in the shortened degrees 42 to 62 are never found, a double root is
found once, and a zero Lambda (S1 = S2 = 0 with det zero) gives 42 roots, so
all of these fail as the specification requires. Words with three or more
symbol errors are therefore accepted or rejected exactly as the Python
model does it, miscorrections included.

Timing
~~~~~~

When ``cap_valid`` is high in cycle t, ``dec_write`` (or the event for the
frame) is high in cycle t + 17. ``dec_payload`` comes straight from the
output register and holds the frame's payload from cycle t + 16 to t + 18.
A ``cap_valid`` less than 8 cycles after the last accepted one is ignored.
The capture cannot produce one while ``cap_aligned`` is high, so this only
keeps the pipeline safe against a broken capture.

Clock gate
~~~~~~~~~~

``rs_decoder`` runs on the output of a ``cell_clock_gate`` whose enable is
high while a frame is accepted or any stage holds one. Every register behind
the gate also uses the enable, so the prototype (clock passed straight
through) behaves like the chip in every cycle. The gate is off while the
link is not aligned. ``test_enable`` is tied low in the RTL and left to scan
insertion.

Frame lock
----------

A frame is good when the decoder accepts it, its reserved control bits
C[3:1] are zero and, for an idle frame (C[0] = 0), its payload is zero.
Every other frame counts as uncorrectable. Outcomes are used only while
``cap_aligned`` is high.

===========  ===================================  =================================
State        Event                                Action
===========  ===================================  =================================
hunting      good frame                           run count + 1, lock on the 4th
hunting      bad frame or cap_aligned low         run count cleared
locked       good data frame (C[0] = 1)           ``dec_write``, ``dec_resync`` on
                                                  the first one after lock
locked       good idle frame                      nothing written
locked       bad frame                            ``ev_uncorrectable``, bad count
                                                  + 1, unlock on the 8th in a block
locked       64th frame of a block                bad count cleared after the frame
locked       cap_aligned low                      unlock
===========  ===================================  =================================

The four good frames that reach lock are not written themselves. The first
block of 64 frames starts at the frame after lock. On every unlock
``ev_lock_loss`` and ``relock`` are pulsed for one cycle. In the cycle of
the ``relock`` pulse every frame still in the decoder is cancelled, including
one accepted in the cycle of the loss, so the next run of four good frames
only counts frames that arrived after the loss. The cancel is taken from the
``relock`` flop rather than from the outcome itself to keep the clock gate
enable a short path from flops.

For example, with 7 bad frames in the first block the link stays locked.
The block ends after 64 frames, and a new block starts with a bad count of
zero, so 7 more bad frames are again tolerated. The 8th bad frame within
one block unlocks the link and is counted as uncorrectable.

Counters
--------

The counters live in the link clock domain and are cleared only by
``por_n``, so they keep their values through a group restart. They wrap at
2^32. Each increment is first registered in a flop on ``por_n`` so that a
group reset asserted in mid-cycle can lose one event but never corrupt a
counter.

==================  =========================================================
Counter             Increments by
==================  =========================================================
LINK_FRAMES         1 for every ``dec_write``
LINK_CORRECTED      the corrected symbol count (0 to 2) of every good frame
                    in frame lock, data and idle frames alike
LINK_UNCORRECTABLE  1 for every ``ev_uncorrectable``
LINK_LOCK_LOSSES    1 for every ``ev_lock_loss``
==================  =========================================================

Resets
------

``rst_n`` is the group reset and clears the pipeline state, frame lock and
every event output. The datapath registers (received word, held word,
syndromes, Chien terms and ``data``) have no reset, because nothing reads
them before a frame has loaded them. ``por_n`` clears the counters. A frame
can be accepted in the first cycle after ``rst_n`` is released.

Size and speed
--------------

Synthesized alone with ``synth_ecp5 -nowidelut`` and placed out of context
on the LFE5U-85F, grade 8, one decoder uses 1,284 LUT4s (134 of them carry
logic, mostly the four counters) and 972 flip-flops. Eight decoders need
10,272 LUTs of the 19,200 budgeted. The routed design reaches 116.9 MHz
against the 67 MHz target, which is the 50 MHz link clock with a third added
as margin for the full device. The longest path runs from the output
register through the idle payload check and the lock loss decision into the
frame lock state.

Testing
-------

``make -C tb/unit/frame_decoder run`` builds the testbench with Verilator.
It sends every vector of the model's RS decoder case file back to back,
8 cycles apart, and compares status, corrected count, control and payload
of each decoder outcome (control and payload only for accepted frames,
because an uncorrectable frame has none). A reference of the frame lock
rules, driven by the model's status, checks the FIFO outputs in every cycle
and the counters at the end. Frames cancelled by a lock loss are sent again
later, so each vector is compared once. Directed sequences then check the
lock and unlock counts, block boundaries, alignment loss, a group reset in
mid-traffic with a frame in the first cycle after it, a refused early
strobe and the power-on reset of the counters. ``make -C
tb/unit/frame_decoder ooc`` repeats the out-of-context place and route.

The chip form of the clock gate (a latch) is not part of the repository and
is not simulated by the testbench.
