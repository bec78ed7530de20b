Speed bridge and packet checker
===============================

The speed bridge (``fpga/shell/speed_bridge.v``) stands in for the 100G MAC
in the prototype. It takes the slice's MAC client port in the core domain,
checks every packet of the release 2 format as it passes and adds the
results to per-link counters that the shell register window reads. It has
no back-pressure of its own, so ``mac_ready`` only follows the BRIDGE_STALL
pattern. The checker runs on the checker reset (``checker_rst_n``), so a
core reset of the slice leaves its counters alone. The slice's
``bx_restart`` tells it when a core reset has restarted the bunch-crossing
count, and ``mac_renumbered`` marks the first packet of each link in the
numbering that a BX_CONTROL clear starts.

Alignment
---------

A packet's 54-byte header is followed by 28-byte payload words in 32-byte
beats, so the words straddle beats. Since 54 and 28 are both 2 modulo 4,
every payload word starts 2 bytes after a multiple of 4 in the frame. We
therefore look at the stream through a window that holds the last 2 bytes of
the previous beat and the first 30 bytes of the current one. In that window
every word is 7 whole units of 32 bits, and a window of 8 units always holds
the end of one word (word A) and the start of the next (word B). The unit
index of window position i is (p + i) mod 7, where the phase p is 1 for the
window of beat 1 and advances by one per beat. For example, the window of
beat 1 holds header units in positions 0 to 5 and units 0 and 1 of word 0
in positions 6 and 7, and the window of beat 2 (phase 2) holds units 2 to 6
of word 0 and units 0 to 2 of word 1.

Within a word, unit 0 is the frame count F, unit 1 holds the link byte and
units 1 to 6 equal F rotated right by 8 bits, XORed with the link number in
every byte and with a constant taken from K1 to K6. Idle frame slots advance
the emulator's count between data frames, so the count of a word cannot be
predicted from the word before it. We take it from the word itself instead.
Stage 2 picks unit 0 of word B out of the window (position 7 - p, and
position 0 as well for word A when p is 0) and XORs the constants into the
window. Stage 3 compares every other unit with the rotated count of its own
word, so every position still needs one compare and no data is shifted.

Checks
------

=======================  ===================================================
Check                    Counter that moves
=======================  ===================================================
Ethernet, IPv4 and       CHECK_HEADER_ERRORS. Fields are compared with the
UDP-Lite fields          ``cfg_*`` settings in force and the fixed values of
                         the packet format (checksum coverage 20), and the
                         source port must be the base port plus 0 to 7.
Length                   CHECK_HEADER_ERRORS, unless the received bytes are
                         54 + 28n with n >= 1 and the total length is
                         40 + 28n. Packets of fewer than three beats always
                         fail.
IPv4 and UDP-Lite        CHECK_CHECKSUM_ERR. Both are recomputed from the
checksums                received header fields, the UDP-Lite one over the
                         pseudo-header (UDP-Lite length = total length - 20)
                         and bytes 34 to 53. A wrong field with matching
                         checksums counts as a header fault only.
Sequence step of 2       CHECK_SEQUENCE_GAPS
Any other step           CHECK_SEQUENCE_ERR, except for the first packet of
                         a link after a checker reset
Payload words            CHECK_PAYLOAD_ERR, once per whole word that differs
                         from the pattern of its link and its own frame
                         count, or breaks the order of frame counts
Crossings                CHECK_CROSSING_ERR, once per packet that breaks a
                         crossing rule
``mac_error``            CHECK_ERROR_FLAG
No fault                 CHECK_GOOD
=======================  ===================================================

Every packet that ends is counted in CHECKER_PACKETS. A packet after a step
of two still counts as good, because the step reports frames lost before the
packet and not a fault in it. A packet with an out-of-range source port is
counted on the link named in the link byte of its first payload word.

Frame counts
~~~~~~~~~~~~

Each word must be past the word before it in the packet, which means that
its frame count minus the previous word's count, modulo 2^32, is 1 to
2^31 - 1. After a sequence step of one or two, the first word must be past
the last word of the link's previous packet in the same way. A word that
breaks the order is a payload error even when it matches the pattern of its
own count. For example, a packet whose words carry counts 100, 101, 105
and 104 has one bad word, the last one.

A damaged unit 0 makes its own word fail, and it can make the next word
fail as well, since that word is compared with the damaged count. A word
lost in mid-packet looks like idle slots and is not flagged. The slice never
loses a word without closing its packet, and the testbench scoreboard
compares the payload with the model.

Crossings
~~~~~~~~~

The crossing checks compare the slice header (packet specification,
Release 2 format) with the emulator's frame counter, and so need an
emulator that advances its counter on each frame slot, idle frames
included, as the emulator pattern of the link frame specification does.
For each link the bridge keeps the first crossing, the last
crossing (first plus span) and the frame count of the first word of its
previous packet. For a new packet with first crossing X, span S and first
and last word counts F and F_end, it checks:

=====================  =====================================================
Check                  Rule, all differences modulo 2^32
=====================  =====================================================
span                   \|S - (F_end - F)\| <= D(F_end - F)
order                  X - (previous X + previous S) lies in 0 to 2^31 - 1
advance, after a       \|(X - previous X) - (F - previous F)\| <= D(F -
sequence step of one   previous F)
advance, after a       (X - previous X) - (F - previous F) >= -D(F -
step of two            previous F)
=====================  =====================================================

The differences in the two advance rules and in the span rule are read as
signed 32-bit numbers. The order check allows a first crossing equal to
the previous packet's last, because two consecutive frames share a crossing
whenever the link clock has gained a whole frame period on the core clock.
After a step of two the crossing may run ahead of the count, because the
emulator's clock may have stopped while the core's ran. Only the lower
limit is checked then.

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

For example, a link sends packets of 10 words at full rate with first
crossings 3,000 and 3,010. If the second one carries 3,013 instead, its
advance is off by 3 and it fails. The next packet (3,020) then fails the
order check, since it starts before 3,013 + 9. If the second one carries
3,012 it passes, and only the next one fails, by the order check.

The first packet of a link after the checker reset or after
``bx_restart`` (a core reset, interface specification, Bunch-crossing
registers), a packet whose start beat carries ``mac_renumbered`` (the
link's first packet numbered after a BX_CONTROL clear) and the first packet
after a sequence fault get the span check only and start the link's
crossing expectation. We take the clear from the packet rather than from
the time of the clear, because packets of the old numbering can still
leave the slice after it, and a link's new numbering begins with the first
packet the framer opens on a row stamped after the clear. A packet in which ``bx_restart`` comes after its beat 1 is
still checked against its predecessor, but it starts no expectation, so the
next packet of its link gets the span check only. Beat 1 reaches stage 2
two cycles after the bridge takes it, and a pulse in that cycle counts as
both, so that packet gets the span check only and starts no expectation.

The order and advance rules are worked out from beat 1 over two cycles and
the span rule in stage 4, so a packet of three beats has its result in time
and nothing is added to the pipeline.

Special cases
~~~~~~~~~~~~~

* A start beat while a packet is open aborts the open packet, which is never
  counted. This is what a hard core reset of the slice produces.
* A packet that ends on its start beat carries no source port. It is counted
  in CHECKER_PACKETS only, so the sum of the per-link counts falls short.
* A packet that ends on beat 1 counts a header fault and a checksum fault,
  because the slice header words join the UDP-Lite sum one cycle after
  beat 1.
* Bytes after the last whole word are not checked as payload. A packet with
  a partial last word counts a header fault.
* A packet without a whole payload word gets no crossing check. The frame
  counts that the link keeps for the next packet come from the last word
  whose unit 0 arrived, whole or not.

Registers
---------

The shell window serves addresses 0x0100 to 0x01FF of the register bus, and
the bridge answers 0x0100 to 0x015F. A read or write is acknowledged one
cycle after ``shell_req``, or two when a counter update uses the RAM port in
that cycle. Unused addresses read zero and writes to read-only registers are
ignored.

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
                                        31:16 frame count of the last word
0x50+L     CHECK_CROSSING_ERR   RO      link L, packets that broke a crossing
                                        rule
=========  ===================  ======  ==========================================

The counters of one link share one 288-bit word of a LUT RAM, which is read,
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
of that link's sequence number, frame count and crossings.

Verification
------------

``make -C tb/unit/speed_bridge run`` runs the unit testbench in Verilator.
Its packet builder is first compared with release 2 packets written by the
Python model with an emulator that counts every frame slot. It then sends
packets of 1 to 320 words on all eight links, back to back, with gaps
inside packets and under stall patterns, plants each fault of the table
above, runs each crossing rule at and one past its tolerance, restarts the
expectation through the checker reset, ``bx_restart``, ``mac_renumbered``
and a sequence fault, and after every step reads all 73 counter registers
and compares them with the counts it expects. ``make -C
tb/unit/speed_bridge planted`` gives the testbench seven wrong expectations
and passes only if each fails. ``make -C tb/unit/speed_bridge mutant`` and
``mutant-crossing`` plant a wrong gap step and a crossing tolerance of 3 in
copies of the RTL and pass only if the testbench then fails. ``make -C
tb/unit/speed_bridge ooc`` places and routes the bridge out of context at
67 MHz. At the RTL of the release 2 integration the testbench passed 163 of
163 checks, after a slice header sum one bit too narrow had failed the case
of correction counts of 65,535 with a first crossing near 2^32.
