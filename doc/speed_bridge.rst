Speed bridge and packet checker
===============================

The speed bridge (``fpga/shell/speed_bridge.v``) stands in for the 100G MAC
in the prototype. It takes the slice's MAC client port in the core domain,
checks every packet as it passes and adds the results to per-link counters
that the shell register window reads. It has no back-pressure of its own, so
``mac_ready`` only follows the BRIDGE_STALL pattern. The checker runs on the
checker reset (``checker_rst_n``), so a core reset of the slice leaves its
counters alone.

Alignment
---------

A packet's 42-byte header is followed by 28-byte payload words in 32-byte
beats, so the words straddle beats. Since 42 and 28 are both 2 modulo 4,
every payload word starts 2 bytes after a multiple of 4 in the frame. We
therefore look at the stream through a window that holds the last 2 bytes of
the previous beat and the first 30 bytes of the current one. In that window
every word is 7 whole units of 32 bits, and a window of 8 units always holds
the end of one word (word A) and the start of the next (word B). The unit
index of window position i is (p + i) mod 7, where the phase p is 4 for the
window of beat 1 and advances by one per beat. For example, the window of
beat 1 holds header units in positions 0 to 2 and units 0 to 4 of word 0 in
positions 3 to 7.

Within a word, unit 0 is the frame count F, unit 1 holds the link byte and
units 1 to 6 equal F rotated right by 8 bits, XORed with the link number in
every byte and with a constant taken from K1 to K6. The check XORs the
constant into the window in one stage and compares the result with the
rotated frame count of word A or word B in the next, so every position needs
one compare and no data is shifted. The frame count runs on by one per word
from the first word of the packet.

Checks
------

=======================  ===================================================
Check                    Counter that moves
=======================  ===================================================
Ethernet, IPv4 and       CHECK_HEADER_ERRORS. Fields are compared with the
UDP-Lite fields          ``cfg_*`` settings in force, the fixed values of
                         the packet format, and the source port must be the
                         base port plus 0 to 7.
Length                   CHECK_HEADER_ERRORS, unless the received bytes are
                         42 + 28n with n >= 1 and the total length is
                         28 + 28n. Packets of fewer than three beats always
                         fail.
IPv4 and UDP-Lite        CHECK_CHECKSUM_ERR. Both are recomputed from the
checksums                received header fields, so a wrong field with
                         matching checksums counts as a header fault only.
Sequence step of 2       CHECK_SEQUENCE_GAPS
Any other step           CHECK_SEQUENCE_ERR, except for the first packet of
                         a link after a checker reset
Payload words            CHECK_PAYLOAD_ERR, once per whole word that differs
                         from the pattern of the packet's link and expected
                         frame count
``mac_error``            CHECK_ERROR_FLAG
No fault                 CHECK_GOOD
=======================  ===================================================

Every packet that ends is counted in CHECKER_PACKETS. A packet after a step
of two still counts as good, because the step reports frames lost before the
packet and not a fault in it. A packet with an out-of-range source port is
counted on the link named in the link byte of its first payload word.

The frame count must continue across packets of one link. After a step of
one, a first word whose count differs from the expected one is a payload
error. After a step of two any forward jump is allowed, and a backward one
(by 2^31 or more modulo 2^32) is a payload error. The first word carries its
frame count twice, in unit 0 and in the filler of unit 2. When the two
disagree after a step of one we keep the expected count, so a damaged word 0
counts as one error. In the other cases the packet's frame count is taken
from unit 0 of its first word. Note that a damaged unit 0 in the first packet
of a link, or after a sequence fault, therefore makes every word of that
packet fail.

Inside a packet the count is not resynchronized, because the slice never
drops a word without closing the packet. A word missing in mid-packet makes
every later word of that packet fail.

Special cases
~~~~~~~~~~~~~

* A start beat while a packet is open aborts the open packet, which is never
  counted. This is what a hard core reset of the slice produces.
* A packet that ends on its start beat carries no source port. It is counted
  in CHECKER_PACKETS only, so the sum of the per-link counts falls short.
* Bytes after the last whole word are not checked as payload. A packet with
  a partial last word counts a header fault, and the link's expected frame
  count stays at that partial word.

Registers
---------

The shell window serves addresses 0x0100 to 0x01FF of the register bus. A
read or write is acknowledged one cycle after ``shell_req``, or two when a
counter update uses the RAM port in that cycle. Unused addresses read zero
and writes to read-only registers are ignored.

=========  ===================  ======  ==========================================
Offset     Name                 Access  Content
=========  ===================  ======  ==========================================
0x00       BRIDGE_STALL         RW      bits 15:0 ready-low cycles, bits 31:16
                                        ready-high cycles
0x01       CHECKER_PACKETS      RO      packets ended, all links
0x10+8L    CHECK_GOOD           RO      link L
0x11+8L    CHECK_HEADER_ERRORS  RO      link L
0x12+8L    CHECK_CHECKSUM_ERR   RO      link L
0x13+8L    CHECK_SEQUENCE_GAPS  RO      link L
0x14+8L    CHECK_SEQUENCE_ERR   RO      link L
0x15+8L    CHECK_PAYLOAD_ERR    RO      link L, bad words
0x16+8L    CHECK_ERROR_FLAG     RO      link L
0x17+8L    CHECK_LAST_SEQUENCE  RO      link L, bits 15:0 sequence number, bits
                                        31:16 frame count of the last whole word
=========  ===================  ======  ==========================================

The counters of one link share one 256-bit word of a LUT RAM, which is read,
added to and written back in one cycle, five cycles after the end beat. A
packet with a link has at least two beats, so updates are at least two
cycles apart and a register read waits at most one cycle.

Stall pattern
-------------

A write to BRIDGE_STALL starts the pattern in its low phase in the next
cycle. Ready is then low for the low count and high for the high count, and
the pattern repeats. A low count of 0 holds ready high. A high count of 0
with a non-zero low count holds ready low, which models a MAC that never
takes the end beat. For example, 0x0005_0003 gives three cycles low and five
high.

Reset
-----

While ``checker_rst_n`` is low, ``mac_ready`` is low and BRIDGE_STALL is 0.
The counter RAM has no reset, so for eight cycles after the release the
bridge writes zeros to each link's word and keeps ready low. Counter reads
return zero during that time. A checker reset in mid-packet therefore holds
the slice's uplink for about 27 cycles, which shows in UPLINK_STALLS. Beats
of a packet that started before the release are ignored until the next
start beat, and the first packet of each link after it is taken as the start
of that link's sequence number and frame count.

Release 2 checks
----------------

With release 2 the bridge checks each packet's slice header as well
(packet specification, Release 2 format). None of this is built yet.

Since 54 is also 2 modulo 4, the window of beat 1 holds header units in
positions 0 to 5 and units 0 and 1 of word 0 in positions 6 and 7. The
phase p of beat 1 becomes 1 instead of 4. The length check expects
54 + 28n received bytes, a total length of 40 + 28n and a checksum coverage
of 20, and the UDP-Lite checksum is recomputed over the pseudo-header and
bytes 34 to 53 (CHECK_CHECKSUM_ERR).

The crossing checks compare crossings, which count frame slots, with the
emulator's frame counter. They need an emulator whose counter advances on
each frame slot, idle frames included. The emulator pattern of the link
frame specification counts data frames only and must change with release
2 (the packet model's emulator has both modes). For a link the bridge keeps
the first and last crossing and the frame count of the first word of its
previous packet. For the new packet, with first crossing X, span S and
first and last word counts F and F_end, it checks:

=====================  =====================================================
Check                  Rule, all differences modulo 2^32
=====================  =====================================================
span                   \|S - (F_end - F)\| <= D(F_end - F)
order                  X - (previous X + previous S) lies in 0 to 2^31 - 1
advance, after a       \|(X - previous X) - (F - previous F)\| <= D(F -
sequence step of one   previous F)
advance, after a       (X - previous X) >= (F - previous F) - D(F -
step of two            previous F)
=====================  =====================================================

A packet that fails any of them is counted once in CHECK_CROSSING_ERR of
its link. The order check allows a first crossing equal to the previous
packet's last, because two consecutive frames share a crossing whenever the
link clock has gained a whole frame period on the core clock. After a step of two the crossing may run ahead of the count,
because the emulator's clock may have stopped while the core's ran. Only
the lower limit is checked then.

The tolerance is D(d) = 2 + floor(d / 2,048) frame periods. Two crossings
are each rounded down to a whole period, and each stamp lags its write by
less than a period (clock and reset plan, Stamp lag), which gives less than
two periods between them. Over d slots the link and core clocks drift apart
by d times their frequency difference. The link frame rate is within
200 ppm of 6.25 MHz (rates document, Word latency), and we assume the board
oscillator within 50 ppm, which keeps the difference below 250 ppm. The term
d / 2,048 allows 488 ppm and needs only a shift. The advance check therefore
catches any crossing that is 3 or more periods off over an advance below
2,048 slots, and any error of a multiple of the stamp's 8,192 periods over
advances below about 16 million slots (2.7 s). An error of one period is
left to the testbench scoreboard, which compares the header bytes
exactly. Advances of 2^31 slots (343 s) or more are not checked correctly.

The first packet of a link after the checker reset, or after
``bx_restart`` (a core reset or a BX_CONTROL clear, interface
specification, Bunch-crossing registers), gets the span check only and
starts the link's crossing expectation. So does the first packet after a
sequence fault.

Inside a packet the frame count no longer runs on by exactly one per word,
because idle slots between data frames advance it. A word must be past the
previous word of its packet (by 1 to 2^31 - 1), and after a step of one the
first word must be past the previous packet's last word. A word lost in
mid-packet therefore no longer shows as a payload error, since it looks like
an idle slot. The slice never loses a word without closing its packet, and
the scoreboard compares the payload with the model.

=========  ===================  ======  ====================================
Offset     Name                 Access  Content
=========  ===================  ======  ====================================
0x50+L     CHECK_CROSSING_ERR   RO      link L, packets that failed a
                                        crossing check
=========  ===================  ======  ====================================

Verification
------------

``make -C tb/unit/speed_bridge run`` runs the unit testbench in Verilator.
Its packet builder is first compared with packets written by the Python
model. It then sends packets of 1 to 320 words on all eight links, back to
back, with gaps inside packets and under stall patterns, plants each fault
of the table above, and after every step reads all 65 counter registers and
compares them with the counts it expects. ``make -C tb/unit/speed_bridge
mutant`` plants a wrong gap step in a copy of the RTL and passes only if the
testbench then fails. ``make -C tb/unit/speed_bridge ooc`` places and routes
the bridge out of context at 67 MHz.
