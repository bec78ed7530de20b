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
                                     transmit MAC, its registers and counters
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
RX_FCS_ERRORS if its FCS or RX_ER is wrong, otherwise in RX_FRAMES.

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

Transmit side
~~~~~~~~~~~~~

The transmit MAC runs on rgmii_tx. At a frame boundary it takes a waiting
reply before a waiting forwarded packet. It sends seven bytes of 0x55, the
SFD, the frame, zeros up to 60 bytes, the FCS, and then at least 12 idle
bytes. A frame is sent without a pause once it has started, because both
sources hold the whole frame before they offer it.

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

At the uplink's full rate of 11.2 Gb/s of payload the gigabit line carries
about one packet in twelve, so the link mask and the sampling count M must
bring the rate down, for example M = 16 with all links selected. Packets
that find too little room are counted as dropped.

Clock crossings
---------------

The port and the forward path add crossings 20 to 28 of the crossing list
in the clock and reset plan. Data read from a block RAM or a LUT RAM written
in the other domain needs no bound of its own, because the pointer that
makes it visible crosses after the write.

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
