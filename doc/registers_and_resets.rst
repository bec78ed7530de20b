Resets, SPI target and register bus
===================================

Three modules sit between the configuration pins and the rest of the slice.
``reset_ctrl`` drives every domain reset and restarts the link groups,
``spi_target`` turns SPI transactions into register requests, and
``register_bus`` serves those requests and the host's on one set of
core-domain registers. The clock and reset plan and the interface
specification say what is seen at the ports. This page explains how the
three modules get there, with cycle counts in core cycles (20 ns).

Domain resets
-------------

Every reset is asserted asynchronously and released through
``cell_reset_sync`` in its own clock, two edges after its request drops. All
requests come from core-domain flops, so the reset inputs never glitch.

==========  =============================  =====================================
Reset       Request                        Length
==========  =============================  =====================================
cfg         power-on only                  until two core edges after ``por_n``
core        CONTROL bit 0 or 1             request for 16 cycles, released 2
                                           cycles later, so STATUS bit 0 is high
                                           for 18 cycles
checker     CONTROL bit 4                  16 cycles plus 2
port        CONTROL bit 6                  16 cycles plus 2, released in the
                                           core and both RGMII domains
trace       CONTROL bit 7                  16 cycles plus 2, released in the
                                           core and sdram domains
group A, B  restart sequence below         from step 2 until the PLL has been
                                           stable for GROUP_LOCK_WAIT
spi         CONTROL bit 5                  at least 8 cycles, then until CS_n is
                                           seen high
==========  =============================  =====================================

The power-on reset is the reset button ANDed with the lock of the URC PLL,
so every domain stays in reset until the core clock is good.

Soft and hard core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The CONTROL write loads a one-cycle pulse at the edge where it completes,
and the request flops follow that pulse, so a hard reset asserts the core
request, and with it the core reset, in the second cycle after the cycle in
which the write completes. A soft reset first raises ``uplink_hold``, so no new packet
starts, and then waits for a cycle in which ``mac_in_packet`` and
``mac_valid`` are both low, but not before 4 cycles have passed. The extra
``mac_valid`` term covers a start beat that was already shown when the hold
arrived. That beat must still be taken, because the port never withdraws a
shown beat. The 4-cycle floor keeps us from deciding on a ``mac_in_packet``
value that predates the hold. A hard reset requested while a soft one waits
takes over at once, which is how a host gets out of a MAC that never takes
the end beat.

For example, with a packet of 100 beats in flight and ``mac_ready`` high,
the core reset is asserted about 100 cycles after the CONTROL write and the
port ends the packet cleanly.

Group restart
~~~~~~~~~~~~~

Each group has its own copy of the sequence. The core watches two signals:

* the group PLL lock through ``cell_sync2``,
* a toggle that flips on every ``cell_clock_div`` phase of the link clock,
  so every 16 link cycles. The clock is dead when the synchronized toggle has
  not changed for 64 core cycles, four times the toggle period.

The divider and toggle run on the group's own power-on reset, not on the
group reset, or they would stop while the group waits for its clock.

==========  ====================================================================
State       Work
==========  ====================================================================
run         Gates open, group reset released. A lost lock, a dead clock or
            CONTROL bit 2 or 3 moves to close.
close       Step 1. The four write gates are closed. We move on once all four
            acknowledges read closed and at least 16 cycles have passed, or
            after 64 cycles if the link clock is dead. The 16-cycle floor
            covers the round trip of the gate and its acknowledge, so an
            acknowledge left over from a recent reopening is not taken for
            the closing.
hold        Steps 2 to 4. The group reset is asserted and ``link_drain`` is
            set for the four links. A timer counts 0.32 us ticks of the core
            time count while the PLL is locked and the clock alive, and
            restarts whenever either fails. The group leaves hold when the
            timer exceeds GROUP_LOCK_WAIT.
run         Step 5. Gates reopen and the group reset is released two link
            edges later.
==========  ====================================================================

Because the first tick can come anywhere in its 16-cycle period, the group
stays in hold for GROUP_LOCK_WAIT to GROUP_LOCK_WAIT + 1 ticks of stable
lock. With the reset value of 256 that is 81.9 us to 82.2 us. After power-on
each group starts in hold, so it comes up through the same wait.

SPI reset
~~~~~~~~~

SCLK only runs inside a transaction, so the spi reset cannot be released by
a synchronizer on SCLK. We hold it in the core domain for at least 8 cycles
and release it in a cycle where the synchronized CS_n is high. The shift
logic also sees CS_n directly as a reset (``spi_rst_n`` AND NOT CS_n), so
it leaves reset on the falling CS_n edge of the next transaction while SCLK
is low, and that transaction is whole.

The CS_n synchronizer is two flops deep, so a transaction that begins less
than about 60 ns before the release can be cut into. Its shift logic then
starts late, never counts 64 SCLK edges and never issues a write. A master
that requests an spi reset over SPI should keep CS_n high for 0.5 us
afterwards, since a transaction started while the reset is held is lost.

The spi reset also clears the request toggle of the SPI target. The register
bus follows the synchronized toggle while the reset is held, so clearing it
is not taken for a request.

SPI target
----------

The shift logic counts rising SCLK edges from 0 while CS_n is low.

=============  ============================================================
SCLK edge      Action
=============  ============================================================
rising 8       command byte latched
rising 24      address latched, status chosen (0xA5, or 0x5A if the core
               is in reset, 0x00 for an unknown command). A read flips
               the request toggle with its address held, whatever its
               status, so a read answered 0x5A still reaches the bus.
falling 24-31  status byte driven
falling 32     read data taken from the bus's held register, bit 31 driven
rising 64      a write flips the request toggle with its address and data
               held, marked as dropped when its status is 0x5A
=============  ============================================================

The core-in-reset flag reaches the SCLK domain through ``cell_sync2``
clocked by SCLK, which has had more than 20 edges by SCLK 24. The status is
therefore the core state a few SCLK periods before SCLK 24. When the status
is 0x5A the read data is forced to zero, and a write is sent marked as
dropped. The bus passes a marked write through its stage like one granted
in reset, with no register or shell strobe, and counts it in
SPI_WRITES_DROPPED. If the core enters reset between SCLK 24 and the
access, the bus itself drops the write, returns zero and counts the drop in
the same way. Every other SPI write that completes in the stage counts in
SPI_WRITES. The two counters sit on the cfg reset with the bus, not on the
core reset. The request toggle and its held fields are cleared
by the spi reset only. Clearing them on CS_n would flip the toggle at the
end of every transaction.

Register bus
------------

The bus has one access stage. A request is granted into the stage at a
clock edge, SPI before host, and completes at the next edge, when a write
lands in its register and read data is loaded into the master's held
register (``spi_read_data``) or into ``host_rdata`` with ``host_ack``. A new
request can be granted at the edge where the previous one completes, so two
masters that request in the same cycle are served back to back, SPI first.
That order gives the outcomes of the interface specification for accesses
that meet on one address.

Host master
~~~~~~~~~~~

The host holds ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` until it sees ``host_ack``, which is high for one cycle, and
may start its next request in the following cycle. ``host_busy`` is high
while the core is in reset. A request served in reset is acknowledged with
``host_busy`` high, zero read data and its write dropped.

Shell window
~~~~~~~~~~~~

Addresses 0x0100 to 0x01FF go to the shell. ``shell_req`` is a one-cycle
strobe with ``shell_we``, ``shell_addr`` and ``shell_wdata``, raised in the
cycle after the grant. The shell answers with a one-cycle ``shell_ack`` and
``shell_rdata`` within 3 cycles of the strobe. The forward path, the trace
store and the speed bridge answer in the cycle after the strobe (the bridge
one cycle later when its counter update holds the RAM port), and the
gigabit port two cycles after it, because it decodes its Gray counters in a
second cycle. Without an answer the access ends after 4 cycles with zero
read data, so a missing shell cannot stall the bus or break the SPI
deadline. Addresses 0x01C0 to 0x01FF have no responder and always end
that way, and so does the speed bridge's part of the window while the
checker reset holds the bridge. No strobe is raised while the core is in
reset.

Counters and status
~~~~~~~~~~~~~~~~~~~

The link counters are read from their core-domain shadows
(``cdc_handshake``, one 160-bit copy per link every 64 link cycles). Each
link has a ``link_register_word`` beside its shadow that picks the word of
the access from the word select the bus registers at the grant, LINK_PACKETS
from the packet buffer included, so only 32 bits per link come to the bus,
whose read mux is an AND-OR of one-hot selects registered at the grant too. Gathering all 1,664 link bits at the
bus drew the link counters and their shadows to it and made the centre of
the device the most congested place once the shell units were added. Lane
lock, alignment and frame lock cross through ``cell_sync2``. LINK_PACKETS,
LINK_FIFO_PEAK and the buffer and uplink counters come from the packet
buffer and the link FIFOs, already in the core domain. Register contents are
cleared by the cfg reset only. A write to PACKET_FRAMES below 147 stores
147 and one above 320 stores 320. FLUSH_TIME is limited to 1 to 234 in the
same way.

SPI read deadline
-----------------

A read's address is complete at rising SCLK edge 24 (time 0), and the first
data bit is driven at the falling edge after SCLK 32. That is 8.5 SCLK
periods, 425 ns at 20 MHz. The interface specification quotes 7.5 periods
(375 ns), one period short, and we design to that tighter figure.

In the worst case a host access to a slow shell register is granted at the
edge just before the SPI request is seen, and the SPI read is itself to a
slow shell register.

=========================================  ==========  ==========
Step                                       Cycles      Time (ns)
=========================================  ==========  ==========
toggle routed to the first sync flop,      1           60
arriving just after an edge (40 ns bound
of crossing 12)
second sync flop                           1           80
host access in progress, granted at the    4           160
second sync edge, ends by time-out
SPI access to the shell window             4           240
held read data routed to the SCLK flops                135 left
=========================================  ==========  ==========

The read data is loaded at 240 ns at the latest, which leaves 135 ns of the
375 ns deadline (185 ns of the true 425 ns) for its path into the SCLK flops.
The bound for crossing 13 in the crossing list (200 ns) is looser than this
and should read 135 ns. An access to an ordinary register takes 1 cycle
instead of 4, so the read data is then ready by 180 ns. The testbench
``tb/unit/registers`` runs this worst case at 20 MHz and checks the held data
at the falling edge after SCLK 32.
