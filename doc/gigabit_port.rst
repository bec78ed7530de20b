Gigabit port and forward path
=============================

The gigabit port is the prototype's link to the host. It carries register
reads and writes in small UDP requests, answers ARP for its own address, and
sends the uplink packets that the forward path picks out. The PHY runs at
1000 Mb/s in RGMII mode with its internal delays on, so the FPGA sends its
transmit clock edge-aligned with the data and receives a clock that is
already centred in the data eye. What the host sees (frames, registers,
resets) is specified in the interface specification. This document says how
the two units are built.

Structure
---------

==================  ===============  ==============================================
Module              Clocks           Contains
==================  ===============  ==============================================
gigabit_port        rgmii_rx,        the port: RGMII cells, receive MAC, receive
                    core, rgmii_tx   buffer, protocol engine, reply buffer,
                                     transmit MAC, its registers and counters,
                                     PHY reset counter
mdio_master         core             clause 22 management frames, MDIO input
                                     synchronizer
rgmii_io            rgmii_rx,        IDDRX1F on RX_CTL and RXD, ODDRX1F on TX_CLK,
                    rgmii_tx         TX_CTL and TXD
forward_path        core, rgmii_tx   filter, 16 KB forward FIFO with a packet
                                     descriptor queue, byte reader, its registers
                                     and counters
==================  ===============  ==============================================

Both are shell modules, so they use ECP5 primitives where they need them,
and ``cell_sram_2p`` for every block RAM.

Receive side
~~~~~~~~~~~~

The receive MAC runs on the PHY's receive clock. It waits for RX_DV, skips
the preamble up to the SFD (0xD5), and writes the frame from the destination
address to the last byte before the FCS into the receive buffer, 32 bits per
word, after a length word and two bytes in, so that the IPv4 header starts
on a word. The buffer is 4 KB (two ``cell_sram_2p`` of 512 x 32), written in
the rgmii_rx domain and read in the core domain, and holds two frames of the
largest accepted size. A frame is committed at its end when its FCS is
right, its length is 64 to 1,522 bytes with the FCS, and RX_ER never rose
inside it. Otherwise the write pointer goes back to the frame's start. A
frame that finds fewer than 382 words free at its start is not written, so
the receive side never has to drop a frame half way. A frame counts in
RX_DROPS if it found no room or its length is out of range, otherwise in
RX_FCS_ERRORS if its FCS or RX_ER is wrong, otherwise in RX_FRAMES. A
burst of RX_DV in which no SFD follows the preamble is not a frame and
counts nowhere, which is what a receive delay far off the eye gives (the
bytes are then sampled half a cycle late and the SFD is never seen).

The committed pointer and the read pointer cross as Gray codes, and each is
published one word per cycle towards its target, so a Gray code changes one
bit at a time even when a frame is committed or skipped at once. The
engine's read pointer can therefore be ahead of the commit pointer it sees
after a frame it skipped quickly, and it tests for a frame with
0 < difference <= 1,024 words.

Protocol engine
~~~~~~~~~~~~~~~

The engine runs in the core domain. It takes one committed frame at a time
from the receive buffer and decides what it is (ARP request for the port's
address, register request, or neither). For a register request it runs the
operations one after another on the register bus as its host master, and it
writes the reply into the reply buffer (2 KB, one ``cell_sram_2p``, read in
the rgmii_tx domain) as the answers come back. The UDP checksum of the reply
is summed while the payload is written, and the headers are written last.
The frame is then handed to the transmit side with its length through a
request and acknowledge handshake. The engine takes the next frame only
when the reply buffer is free again, so one reply is in flight at a time.

The reply's source MAC, IPv4 address and UDP port are copied from the
request's destination fields as they are parsed (96 flops), not read from
PORT_MAC_HI, PORT_MAC_LO, PORT_IP and PORT_UDP when the header is written.
A request was only taken if those fields matched the settings, so the copy
is the address the host sent to, even when the request itself changes the
settings. ARP replies still take the settings when their header is
written.

Transmit side
~~~~~~~~~~~~~

The transmit MAC runs on rgmii_tx. At a frame boundary it takes a waiting
reply before a waiting forwarded packet. It sends seven bytes of 0x55, the
SFD, the frame, zeros up to 60 bytes, the FCS, and then at least 12 idle
bytes. A frame is sent without a pause once it has started, because both
sources hold the whole frame before they offer it.

The transmit side reports two things back to the core. The done toggle,
which frees the reply buffer, flips when the last FCS byte is sequenced.
The sent toggle flips two tx_clk edges later, at the edge where the
ODDRX1F cells take that byte, and it is cleared only by the cfg reset
(synchronized into rgmii_tx), so it survives a port reset. A port reset
that comes before that edge also clears the output register that would
have flipped it, and the TXD cells then take zeros. The sent toggle is
therefore an exact record of whether a reply left the port, which the core
uses in two places:

* Trace reads. The port tells the trace store when the reply of the request
  in service has left (``trace_release``), and when a port reset cut a
  request before that (``trace_rewind``). The trace store section of the
  trace specification (Readback) says what the store does with them.
* PHY reset. A pulse asked for during a request waits for the reply (PHY
  reset below).

Because the toggle crosses through a synchronizer, a reply that left just
before a port reset is seen in the core up to three cycles after the reset
was asserted. The port therefore decides whether a request was cut in the
fifth cycle after the port reset ends, and signals the rewind in the sixth.
The engine takes no frame for eight cycles after the reset, so the rewind
always comes before the next request's first trace read.

Forward path
~~~~~~~~~~~~

The forward path watches the beats as the speed bridge frames them (a start
beat while a packet is open aborts that packet). At a packet's start beat it
reads the IPv4 total length and reserves ceil((total length + 14) / 32)
beats in the forward FIFO (512 x 262 bits, one ``cell_sram_2p``), and at
beat 1 it reads the link from the UDP source port. A packet is taken if its
link is in the link mask and it is the chosen one of every M such packets,
counted at beat 1 of each packet whose link passes the mask. The first such
packet after a port reset or a write of FORWARD_SAMPLE is taken, then every
M-th. A taken packet is written if the FIFO has room for its reservation and
the 16-entry queue to rgmii_tx has a free entry, otherwise it counts as
dropped at beat 1. The end beat carries its end flag and empty count in the
FIFO word.

The largest packet is the one of N = 320 words, a 9,014-byte Ethernet frame
that goes out as 9,018 bytes with its FCS (packet specification, Release 2
format). It takes ceil(9,014 / 32) = 282 beats, which the reservation gets
from its total length of 9,000 as 281 + 1 + 0. The FIFO of 512 beats
therefore holds one such packet with 230 beats to spare, enough for a
packet of up to 260 words behind it, and it holds three packets of N = 147
(131 beats each) at once. A reservation above 512 beats is refused, and no
packet of the format reaches it. The transmit MAC counts a frame's bytes in
14 bits (up to 16,383) and sends the bytes as the reader gives them, so
nothing else on the transmit side depends on the length. The receive buffer
takes register requests only, up to 1,522 bytes, and is not affected.

The checker's result comes three cycles after the framed end beat, in packet
order, so the next packet can already be written behind its predecessor
while that one waits for its result. The result filter then sets the keep
bit of the packet's queue entry, and FORWARD_PACKETS or FORWARD_FILTERED
counts it. A packet that runs past its reservation gets no entry. Its space
is given back at once and it counts as dropped. An aborted packet gives its
space back at the next start beat. A result that never comes (a checker
reset in mid-packet) is given up after eight cycles. The reader on rgmii_tx
steps over packets without the keep bit and sends the others byte by byte to
the transmit MAC, which takes one byte every cycle once the first is taken.

The reader picks a byte out of the 32 of a FIFO word in two registered
steps, because a 32-way multiplexer between the eight block RAMs and the
output register missed 125 MHz on one seed of run K (8.04 ns). The first
step takes one lane out of each group of four, the second one group out of
eight. The first step runs a byte ahead, so a packet's first byte comes one
cycle later than with a single step, and the next word is read as byte 29
goes out rather than byte 30. Whether the next byte taken reads a word is
kept in a flop of its own, computed from the next values of the pick stage
and of the output flags, so a taken byte reaches the FIFO's read enable
through two levels of logic. The read enable missed 125 MHz by a few
picoseconds on one seed of the first release run (8.00 ns through five
levels), and the lockstep run of ``tb/lockstep`` shows the reader unchanged
cycle for cycle.

At the uplink's full rate of 11.2 Gb/s of payload the gigabit line carries
about one packet in twelve, so the link mask and the sampling count M must
bring the rate down, for example M = 16 with all links selected. Packets
that find too little room are counted as dropped.

PHY management
--------------

Software reaches the PHY's registers through ``mdio_master``, which sends
IEEE 802.3 clause 22 management frames on MDC and MDIO, and the port drives
the PHY's reset pin. Both are in the core domain. A register access is one
write of MDIO_COMMAND, which starts a frame, followed by reads of
MDIO_STATUS until its busy bit clears. After a read frame, MDIO_STATUS also
holds the data. The registers are in the register map of the interface
specification.

Frame
~~~~~

MDC runs at a twenty-fourth of the core clock (2.083 MHz) while a frame is
sent and stays low otherwise. A frame has 64 bits, one per MDC period, sent
most significant bit first:

=========  =====  ========================  ===============================
Bits       Field  Write                     Read
=========  =====  ========================  ===============================
0 to 31    PRE    ones                      ones
32, 33     ST     01                        01
34, 35     OP     01                        10
36 to 40   PHYAD  MDIO_COMMAND bits 25:21   MDIO_COMMAND bits 25:21
41 to 45   REGAD  MDIO_COMMAND bits 20:16   MDIO_COMMAND bits 20:16
46, 47     TA     10                        released, the PHY drives bit 47
                                            low
48 to 63   DATA   MDIO_COMMAND bits 15:0    driven by the PHY
=========  =====  ========================  ===============================

A frame takes 64 MDC periods (30.72 us). The master then leaves MDC low and
MDIO released for one more period before it takes the next command, so it
is busy for 65 periods, which is 1,560 core cycles or 31.2 us (derived). A
command written while the master is busy, in that idle period too, is
ignored and sets the ignored flag. The same holds while the port keeps the
master on hold around a PHY reset (PHY reset below), and MDIO_STATUS bit 16
then reads set as well.

Outside a frame MDIO is released and a board pull-up holds it high. We
assume 1.5 kohm. In a read the master releases MDIO after REGAD, and the
PHY drives the second turnaround bit low and then the data. When no PHY
answers the pull-up gives a one in the second turnaround bit, and the
master reports no PHY with read data 0xFFFF. A write frame changes neither
the read data nor the no-PHY bit.

Timing
~~~~~~

Each MDC period is 24 core cycles, 12 low and then 12 high. The master
changes MDIO 6 core cycles after MDC falls, in the middle of the low half,
and the PHY samples it as MDC rises. A bit that the PHY drives is taken at
the core clock edge that raises MDC. The pin passes a ``cell_sync2`` first,
so the master sees the bit two cycles later.

Sampling at the same edge that raises MDC is safe, because the PHY cannot
change MDIO before MDC has left the FPGA and come back as data. That round
trip contains at least the LVCMOS25 output and input buffers, 1.736 ns and
0.826 ns at their fastest in the Project Trellis timing database (speed
grade 8), against a flop hold of 0.232 ns in the same database.

The table gives the first core cycle in which each event is seen at the
pins, or by an MDIO_STATUS read that reaches the port in that cycle. Cycles
are counted from the cycle of the MDIO_COMMAND write, which is cycle 0, and
p is the bit number in the frame.

=================================  ============================
Event                              Cycle
=================================  ============================
busy set                           1
MDIO driven with bit p             7 + 24p
MDC high for bit p                 13 + 24p
MDC low after bit p                25 + 24p
MDIO released in a read            1,111 (bit 46)
MDIO released after a write        1,543
busy clear, read data and no PHY   1,561
=================================  ============================

The MDIO pin sampled for bit p of a read is its level at the clock edge
between cycles 12 + 24p and 13 + 24p.

The budget below holds the figures of IEEE 802.3 clause 22 (MDC in 22.2.2.13,
MDIO timing in 22.3.4) against what the master gives. We assume up to 10 ns
of board and I/O delay in each direction, which is taken from the margins.

==================================  ============  ===========  ========
Figure                              Required      Given        Margin
==================================  ============  ===========  ========
MDC period                          400 ns min    480 ns       80 ns
MDC high time and low time          160 ns min    240 ns       80 ns
MDIO setup to MDC rising, at PHY    10 ns min     120 ns       100 ns
MDIO hold after MDC rising, at PHY  10 ns min     360 ns       340 ns
PHY output after MDC rising         300 ns max    480 ns       160 ns
Release to the sample of bit 47     -             600 ns       -
==================================  ============  ===========  ========

The given figures are derived from the 20 ns core clock period. The setup
and hold margins allow 10 ns of skew between MDC and MDIO, and the PHY
output margin allows 10 ns for MDC to reach the PHY and 10 ns for MDIO to
come back. After a read releases MDIO, the pull-up must raise the line
above the LVCMOS25 input threshold (1.7 V) by the time bit 47 is sampled
if no PHY answers. With 1.5 kohm that takes 1.14 RC, so 600 ns are enough
for up to about 350 pF on the line (derived, assumed pull-up).

Software
~~~~~~~~

To read the link status of the PHY at address PHYAD, software reads PHY
register 1 (BMSR):

1. Write MDIO_COMMAND = (1 << 26) | (PHYAD << 21) | (1 << 16), for example
   0x04210000 for PHYAD 1.
2. Read MDIO_STATUS until bit 16 (busy) is clear.
3. If bit 17 is set, no PHY answered. Otherwise bit 2 of the data is the
   link status.

The link status bit of BMSR is latched low, so the first read after a link
loss returns 0 even if the link is back. Software reads it twice for the
present state.

To write a PHY register, software writes MDIO_COMMAND = (PHYAD << 21) |
(REGAD << 16) | data and reads MDIO_STATUS until bit 16 is clear. For
example, 0x00201340 writes 0x1340 to register 0 (BMCR) of PHYAD 1, which
restarts auto-negotiation. A write frame has no answer from the PHY, so the
no-PHY bit tells nothing about it.

Software should read MDIO_STATUS once before its first command, which
clears a stale ignored flag, and check bit 18 after each access if more than
one master can send commands. Polling bit 16 before a command also covers
the wait after a PHY reset, because bit 16 stays set until the PHY can
answer.

PHY reset
~~~~~~~~~

PHY_RESET_N and the hold on the management master come from one down
counter in the port, on the cfg reset. It is loaded with PHY_RESET_CYCLES +
PHY_WAIT_CYCLES (750,000, so 20 bits) at the cfg reset and whenever a pulse
starts. PHY_RESET_N is driven low until the count has fallen to
PHY_WAIT_CYCLES + 1, and the hold stays on until it reaches 1. One counter
and two comparisons keep the logic shallow, and the interface specification
(Gigabit port, PHY management) gives the cycles that result. Both counts are
parameters of ``gigabit_port`` and ``fpga_top``, so a testbench can shorten
them.

The pulse is timed in the port rather than held by the bit, because the
gigabit port depends on the PHY. A host that set a level through the port
could never clear it again. A PHY_CONTROL write that arrives while a host
request is being served does not start the pulse at once, because the PHY
would then drop that request's reply. It sets a pending flag, which
PHY_CONTROL bit 0 reads back, and the pulse starts once the port has seen
the sent toggle of that request's reply and a further 64 cycles (1.28 us)
have passed. Without those cycles, a reply that writes PHY_CONTROL could
still be cut on the line or lost inside the PHY. We assume that the PHY puts
the last byte of a frame on the line well within 1.28 us of taking it from
RGMII. A write over SPI while no request is served starts the pulse at
once.

The PHY figures are assumed, typical of a gigabit PHY, and must be checked
against the PHY's data sheet. The PHY is assumed to need a reset pulse of at
least 10 ms and to answer management frames 5 ms after PHY_RESET_N rises,
which is what PHY_RESET_CYCLES and PHY_WAIT_CYCLES give at 50 MHz. Commands
written during the pulse or the wait are refused, so software only has to
poll MDIO_STATUS bit 16 before its first command after a PHY reset.

Only the power-on reset and a PHY_CONTROL write restart the counter.
``mdio_master`` and MDIO_STATUS are cleared by the cfg reset only, that is
at power-on, when the PHY is reset as well. A port reset leaves a frame in
progress to finish, because a PHY has no time-out. A frame cut in its data
would leave the PHY waiting for the rest, and the ones of the next preamble
would complete a cut write with wrong data. A frame that is running when a
pulse starts finishes for the same reason, although the PHY in reset does
not hear it.

Pin timing budget
-----------------

The PHY is assumed to run in RGMII-ID mode, with its receive and transmit
delays both on, as the start of this document says. Every RGMII data and
control pin then has an I/O register in its own cell, IDDRX1F on the
receive side and ODDRX1F on the transmit side, clocked from a primary clock
network. nextpnr reports the paths from those registers into the fabric and
from the fabric into them, but not the pad to register hop inside the cell
or the clock network, so those come from the figures below.

=============================================  ===============  ===========================
Figure                                         Value            Source
=============================================  ===============  ===========================
PHY RXD and RX_CTL valid before and after      1.2 ns each      assumed, RGMII
each RX_CLK edge at its pins                                    specification version 2.0,
                                                                PHY with internal delay
TXD and TX_CTL change the PHY accepts either   0.5 ns           assumed, TskewT of the
side of a TX_CLK edge at its pins                               same specification
Trace mismatch, RX_CLK or TX_CLK against       0.1 ns           assumed
its data
Board trace, MDC and MDIO                      0 to 1.0 ns      assumed
LVCMOS25 input buffer, PAD to PADDI            0.826 to 0.876   Project Trellis timing
                                               ns               database, speed grade 8
LVCMOS25 output buffer, PADDO to PAD           1.736 to 1.766   same database
                                               ns
LVCMOS25 output enable, PADDT to PAD           1.940 ns max     same database
IDDRX1F setup and hold                         0.305, 0.197 ns  same database
IDDRX1F clock to RXDATA                        0.281 ns         same database
ODDRX1F clock to output                        0.739 to 0.743   same database
                                               ns
ODDRX1F data setup                             0.113 ns         same database (OREG mode,
                                                                the only one listed)
RX_CLK insertion, input buffer to IDDRX1F      0 to 4.0 ns      assumed, the SCLK bound of
                                                                the interface
                                                                specification (Pin timing
                                                                budget)
Clock skew between two I/O cells of a bank     as stated there  assumed, stated in the
                                                                LVDS capture document
                                                                (Pin timing budget)
Arrivals at the I/O registers, the MDIO and    per run          routed
MDC pads and the MDIO synchronizer
=============================================  ===============  ===========================

Receive
~~~~~~~

RX_CLK enters on PCLKT2_0 and reaches the IDDRX1F cells after its input
buffer and the insertion of the primary clock network, while RXD only passes
its input buffer. The PHY has already centred the clock, so every
nanosecond of insertion comes off the hold time, and nothing here bounds the
insertion more tightly than the 0 to 4.0 ns above. Without a delay on the
data the hold check fails by 3.147 ns (derived, run K).

So RXD and RX_CTL each pass a DELAYF before their IDDRX1F, all five set
together by RX_DELAY (interface specification, register map). The cells
load 64 taps (about 1.6 ns, assumed step) at the cfg reset, which suits an
insertion of about 0.9 to 2.5 ns (derived). On a board the delay is tuned
once over SPI: software steps RX_DELAY through its range while the host
sends frames, notes the taps at which RX_FRAMES counts and RX_FCS_ERRORS
does not, and sets the middle of that range. Setup and hold then share one
window, and the budget checks that window and that the 128 taps reach both
ends of the insertion range.

Transmit
~~~~~~~~

TX_CLK leaves through an ODDRX1F with D0 high and D1 low, and TXD and
TX_CTL through ODDRX1F cells on the same clock, so the clock edge and the
data change leave together. The insertion cancels except for the skew
between the cells. The TX_CLK cell has constant inputs and so no routed
path, and the report cannot show where it was placed.

Management pins
~~~~~~~~~~~~~~~

MDC and MDIO leave from core flops in the fabric, and MDIO also through the
fabric's output enable, so their routed arrivals at the pads enter the
checks. The PHY figures are those of the Timing table above. The read
sample is the MDIO synchronizer's first flop, which takes the pad through
fabric routing.

==================================  ==========================================  ============
Check                               Margin                                      Without
                                                                                routed terms
==================================  ==========================================  ============
RGMII RX window after tuning        half the PHY window, less trace mismatch,   0.786 ns
                                    both buffer spreads, half of IDDRX1F setup
                                    and hold, and half a delay step
RGMII RX delay range, largest       PHY valid time after the edge, plus 127     0.028 ns
insertion                           taps, less trace mismatch, buffer
                                    difference, the largest insertion and hold
RGMII RX delay range, smallest      PHY valid time before the edge at tap 0,    0.745 ns
insertion                           less trace mismatch, buffer difference and
                                    setup, plus the least insertion
RGMII RX IDDRX1F to flops           RX_CLK period less the latest arrival       8.000 ns
RGMII TX late data at the PHY       PHY allowance less the ODDRX1F and buffer   0.066 ns
                                    spreads, clock skew and trace mismatch
RGMII TX early data at the PHY      as for late data                            0.066 ns
RGMII TX flops to ODDRX1F           TX_CLK period less the latest arrival and   7.887 ns
                                    setup
MDIO MDC high and low time          12 core periods less 160 ns                 80.000 ns
MDIO setup at the PHY               6 core periods, plus MDC's earliest and     108.796 ns
                                    less MDIO's latest way to the PHY (the
                                    later of data and enable), less 10 ns
MDIO hold at the PHY                18 core periods, plus MDIO's earliest and   348.970 ns
                                    less MDC's latest way to the PHY, less
                                    10 ns
MDIO read sample setup              24 core periods less MDC's latest way to    175.358 ns
                                    the PHY, 300 ns and MDIO's way back
MDIO read sample hold               MDC's earliest way to the PHY and MDIO's    2.330 ns
                                    earliest way back, less the flop hold
==================================  ==========================================  ============

The last column is derived from the figures above, with each way to or from
a pad counting its buffer and trace but not its routed arrival, and MDIO's
latest way taking the output enable buffer. ``make
check-io`` adds the routed terms of each run and fails on a negative margin
or on a register or pad missing from the report. The DELAYF's own delay at
tap 0 is taken as nothing (assumed), so a real one moves the tuned setting
and eats into the 0.028 ns of the largest-insertion row.

Clock crossings
---------------

The port and the forward path add crossings 20 to 28 of the crossing list
in the clock and reset plan, and the MDIO input adds crossing 34. The sent
toggle shares the done toggle's synchronizer (crossing 23), and its cfg
reset synchronizer in rgmii_tx sits with the port reset's (crossing 28). Data read
from a block RAM or a LUT RAM written in the other domain needs no bound of
its own, because the pointer that makes it visible crosses after the write.

Sizes
-----

================================  =========  ===================================
Unit                              Block RAM  Use
================================  =========  ===================================
gigabit port                      3          receive buffer 2, reply buffer 1
forward path                      8          forward FIFO
================================  =========  ===================================

The requirements' table gives the gigabit port 4 block RAMs and the read
side with the bridge 10. Trace readback needs none in the port, because the
trace store answers one word at a time.
