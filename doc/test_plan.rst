Top-level test plan
===================

The top-level testbench drives ``fpga_top`` through its pins, the way the
emulator boards and the SPI host drive the prototype, and a Python
scoreboard checks every packet that leaves the MAC client port against the
model. Each run is one scenario, picked with ``+scenario=``, and writes
three logs into its run folder. The scoreboard reads only those logs.

Testbench
---------

Two group emulators stand in for the front-end boards. Each one makes its
own 200 MHz forwarded clock (group A at +150 ppm with a 20 ppm drift over
300 us, group B at -120 ppm with 15 ppm over 410 us) and drives four links
of four lanes at 400 Mb/s, edge-aligned with the forwarded clock. Every
pair has a static skew between 0 and 2.4 ns (pair 5 of each group gets the
full 2.4 ns) and a random jitter of up to 40 ps. The 25 MHz board
oscillator runs at 0 ppm with a 30 ppm drift over 500 us.

The frames are built in SystemVerilog from the link frame specification:
the emulator payload pattern, RS(42,38) encoding, the PRBS-15 scrambler
with seed 0x0047, the lane mapping and the PRBS-7 sync bit, started from
seven ones on every link. Unless a scenario asks for links in phase, every
link starts at a random bit of its frame. A scenario can make a link quiet
(idle frames), apply any 256-bit error mask to its next frame, set a
random bit error rate, stop a group's forwarded clock in mid-frame and
restart it with a 400 ps runt pulse, or make a transmitter dead (all lanes
low, sync bits included, while its clock runs). A dead frame is logged as
a data frame whose error mask equals the frame itself, so the frame counter
keeps advancing and the scoreboard sees the gap.

The SPI master runs mode 0 at 20 MHz with the eight-byte transaction of
the interface specification. It can hold SCLK low before any rising edge,
which we use to place an access right at the end of a core reset.

The MAC client port is tapped inside ``fpga_top`` (``dut.mac_*``). The
speed bridge drives ``mac_ready`` and we stall it through BRIDGE_STALL.

A PHY model sits on the RGMII pins. Its receive clock runs at 125 MHz from
its own crystal, -180 ppm against the board oscillator (``+rx_ppm=`` changes
it), starting 3.3 ns into the run so its phase is unrelated to the PLL
outputs. It drives RXD and RX_CTL a quarter period before each clock edge,
as a PHY with its receive delay on does. On the transmit side it samples
TXD and TX_CTL 2 ns after each TX_CLK edge and rebuilds the bytes. The frame
builders, the CRC and this transmit monitor are the gigabit port unit
testbench's own (``frames.svh`` and ``phy_transmit.svh``, included read-only).
A host model above the PHY sends ARP requests and register requests (MAC
02:00:00:C0:FF:EE, 192.168.10.1, UDP port 0xD431), waits for each reply by
its tag, and sorts every frame the port sends into ARP replies, replies and
forwarded packets.

The SDRAM pins go through a board model to the SDR SDRAM model of
``tb/models``, which checks the power-up sequence, every command against
the timing table of the trace specification, refresh, pin setup and hold,
and the mode register. Each direction has a trace delay of 0.5 to 1 ns (700
ps towards the memory and 850 ps back by default, ``+sdram_to_memory_ps=``
and ``+sdram_to_fpga_ps=`` change them). DQ is a real tristate bus on both
sides, and a cycle in which both ends drive it is counted as contention.

The register bus is tapped too. Every host access is logged with its busy
answer and its distance in cycles from the last core reset release, the
cycles in which SPI and the host both ask for the bus are counted, and the
time from SCLK 24 of every SPI read to the bus loading its data is measured.

Logs
~~~~

All times are in ps of simulated time.

===========  ===============================================================
Log          One line per
===========  ===============================================================
sent.log     frame sent: time of its first bit, link, ``D`` (data) or ``I``
             (idle), frame counter, 256-bit error mask as 64 hex digits.
             The mask is lanes 0 to 3 side by side, lane bit 0 of lane 0
             first, and is zero for a clean frame.
uplink.log   packet on the MAC port: time of the start beat and of the end
             beat, core cycle of both, ``mac_error``, ``ok`` or ``aborted``
             (valid dropped by a hard core reset), packet bytes as hex
events.log   power-on, register accesses with their status, core, port and
             trace reset edges, stalls and ``mac_ready`` edges, clock stops,
             group restarts, dead-link intervals, lock waits, host requests
             and replies, forward and trace settings, SDRAM model counts,
             failed checks
gigabit.log  frame sent by the gigabit port: time of its first and last
             byte, ``reply``, ``arp``, ``forward``, ``other`` or ``bad``
             (with the reason), frame bytes without the FCS as hex
trace.log    trace record read back: readback number, record address,
             the 64-bit record as hex
===========  ===============================================================

Checks in the testbench
~~~~~~~~~~~~~~~~~~~~~~~

* MAC port protocol: outputs hold while valid is high and ready low, start
  and end beats pair up, valid stays high inside a packet, ``mac_empty``
  and ``mac_error`` are zero before the last beat, no packet starts while
  the core is in reset, and valid drops inside a packet only during a core
  reset that followed a hard reset request.
* MDC and MDIO, whose unit is not built, hold their inactive levels from
  the end of the power-on reset to the end of the run.
* RGMII line: every frame has seven preamble bytes, the SFD, at least 64
  bytes and a good FCS, at least 12 idle bytes before it, TX_ER is never set
  and no frame starts in port reset. A bad frame is allowed only as the one
  cut by a port reset that the scenario placed inside a frame. Every reply
  and ARP reply was asked for, and no frame of another kind appears.
* Replies: every byte but the op code bits and the data equals the reply
  built from the request (addresses, ports, DSCP 0, DF, TTL 64, IPv4 and UDP
  checksums, echoed operations), and the identification counts from 0 after
  each port reset. ARP replies equal the expected frame byte for byte.
* Host accesses: an access the bus answers after four cycles of core reset
  is busy, one answered after four cycles out of reset is not, and in the
  host_port scenario the busy bit and data of every operation of a reply
  equal what the bus answered.
* Every SPI read has its data loaded by the bus at most 240 ns after SCLK 24
  (the worst case of the interface specification).
* SDRAM: no error of the model, no DQ contention, at least one power-up
  sequence, and exactly two in the trace scenario.
* Gigabit port counters at the end: RX_FCS_ERRORS, RX_DROPS and
  REQUEST_ERRORS zero, and without a port reset RX_FRAMES, REQUESTS,
  ARP_REPLIES and TX_FRAMES equal what the host sent and received.
  TRACE_MUX_LOST and TRACE_FIFO_LOST are zero.
* Register values: reset values of every RW register, ID and VERSION, zero
  at unused addresses, writes to read-only registers ignored, the limits on
  PACKET_FRAMES and FLUSH_TIME, STATUS and LINK_STATUS once all links are
  locked, ECC_CORRECTED and ECC_UNCORRECTABLE after one single-bit and one
  double-bit injection, and UPLINK_PACKETS and
  UPLINK_STALLS against what the monitor saw since the last core reset.
* SPI status bytes: 0xA5 for every access outside a core reset, and for an
  access at the end of a reset either 0xA5 with the right data or 0x5A with
  zero data.

Accesses at a reset edge
~~~~~~~~~~~~~~~~~~~~~~~~

The reset_edges scenarios place an access on the first clock edge at which
a domain's logic is out of reset. That edge is found from the design's own
reset net. A net released just after core edge R lets its logic work from
edge R + 1, so the register bus must grant an access to the core at R + 1.
The shell units sample the bus's one-cycle strobe one edge after the grant,
so for the checker, port and trace domains the grant goes on R itself and
the strobe is taken at R + 1.

The testbench numbers the core edges from the start of the run and keeps
the period of the last 256. The first SPI read and write of each run
measure the delay from CS_n falling to the request toggle (1,175 ns for a
read, 3,175 ns for a write) and the edges from the toggle to the grant
(three). A first host request measures the engine's spacing of operations
(9 cycles for a register read, 6 for an unknown op code). A reset that the
host writes follows 40 reads of ID, so the grant of its CONTROL write is
known from the first two grants about 7 us ahead, and the first reset of
each domain in the run gives the distance from that grant to the release
(20 edges for the core, checker, port and trace resets). The SPI
transaction is then started so that its toggle falls in the middle of the
core cycle three edges before the wanted grant. A host operation is placed
by a run of unknown operations between the CONTROL write and it. A soft
core reset is placed from the edge at which a 1,000-cycle BRIDGE_STALL
pulled ready low and the beats left of the packet it froze. After every
access the testbench checks that it reached its domain on exactly that
edge and logs both edge numbers (``reset_edge landing`` lines of
events.log). With ``+reset_edges_late_ps=`` every scheduled SPI start moves
by that much.

The spi domain has no free-running clock. Its first edge out of reset is
SCLK 1 of the first transaction after the spi reset is released, which the
testbench starts 1 ns after the release. The receive side of the gigabit
port is placed with a request whose preamble is sampled at the first
receive edge out of its reset, and a link group's port is its pairs, on
which the emulator sends at every edge.

Scoreboard checks
~~~~~~~~~~~~~~~~~

``tb/scoreboard.py`` decodes every errored frame of ``sent.log`` with the
model, so it knows for each frame whether the slice must correct it, drop
it, or pass on a miscorrected payload. Then, per link and per packet:

* the 42 header bytes equal the model header for the link, n, sequence
  number and register settings in force at the start beat,
* every payload word is a frame that was sent and that the model accepts,
  with its payload as the model decodes it, in send order and never twice,
* frames missing between two words are allowed only at a packet boundary
  whose sequence step is two (or across a core reset), and only when the
  logs give a reason for each: start-up, core reset, group restart, clock
  stop, dead link, a long stall (FIFO overflow), or enough rejected frames or
  sync errors to lose lock,
* a step of two with nothing missing needs a rejected frame or an event in
  between,
* the first packet after power-up and after every core reset has sequence
  number 0, and later steps are one or two,
* a packet holds at most the N latched at its opening (any N in force
  between its first frame and its start beat), and it may hold fewer only
  when a gap, a core reset, the flush time, a drain or a logged event
  explains it,
* ``mac_error`` is set only on a packet after an ECC_INJECT double-bit
  write, at most once per write, and such a write that no core reset
  cancelled must flag a packet,
* the latency of every word, from the send time of its frame to the end beat
  of its packet, is at most 128 us, except for frames that overlap a stall
  the scenario marks as longer than the allowance,
* a packet closed at its full N, whose last frame was sent more than 5 us
  before the previous packet ended and with no ready-low time in between,
  follows that packet after at most 2 idle cycles,
* LINK_PACKETS read at the end equals the packets of that link in
  uplink.log since the last core reset,
* the bridge checker counted no header or checksum fault, and as many
  ``mac_error`` packets as uplink.log holds,
* every forwarded frame equals an uplink packet byte for byte, later in
  uplink.log than the one forwarded before it, starts after that packet's
  end beat, has its link in FORWARD_SELECT and passes its result filter,
* between two forwarded frames with no forward setting change or port reset
  between them, the packets whose link passes the mask number a multiple of
  M (FORWARD_SAMPLE),
* FORWARD_PACKETS read at the end equals the forwarded frames received since
  the last port reset, FORWARD_DROPS is zero, and FORWARD_FILTERED is zero
  unless a result filter was set.

For each trace readback, against the TRACE_MASK and trigger in force:

* every record has a known type whose TRACE_MASK bit is set, and the bits
  outside its fields are zero,
* grant records end on a cycle count of 7 modulo 8 and hold only codes 0 or
  8 to 15, FIFO level records are stamped at 0 modulo 1,024 and come 1,024
  cycles apart, time records are stamped 0 and come 2^20 cycles apart,
* with the stamps rebuilt across the 20-bit wrap, each source's records rise
  and no record is more than 64 cycles older than one before it (a waiting
  record can leave after one of higher priority),
* no lost record, and with the uncorrectable-frame trigger alone, the record
  at TRACE_TRIGGER_AT is a corrections record with an uncorrectable frame,
* the header records equal the link, sequence number and IPv4 total length
  of consecutive uplink packets, aborted ones included, and their stamps
  differ from the packets' start-beat cycles by one constant (one cycle of
  spread allowed),
* for each link, the grants between the first and the last header record
  match the grants its packets in between took (ceil(7n / 8), one more when
  n is a multiple of 8) within one packet's grants plus 8, because a
  packet's rows are written before its start beat.

The reasons for lost frames come with time allowances, because the logs give
the time of an event and not the cycle at which the slice acted on it.

============================  ==============================================
Reason                        Frames sent in this window may be lost
============================  ==============================================
start-up                      up to the first poll that sees all links locked
core reset                    200 us before the reset to 5 us after it ends
group restart, clock stop     from the event to the poll that sees the group
                              locked again
dead link                     from the start to the poll that sees the link
                              locked again
long stall                    from the stall to 100 us after it ends, the
                              time to read all 16 slots (16 x 5.68 us)
lock loss                     80 us after the eighth rejected frame or the
                              fourth sync error within 64 frames
============================  ==============================================

It prints a closing line ``N passed, M failed`` and exits non-zero on any
failure, on a missing, empty or unparsable log, and when ``events.log`` has
no end line.

Scenarios
---------

Every scenario starts with a power-on reset, reads and writes the registers
of the reset-value checks above (the forward path and trace store settings
and counters among them), sends one ARP request and reads a few registers
through the gigabit port while the links lock, and ends with all links quiet
for 150 us, so the flush timer closes every open packet before the final
register reads.

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - Scenario
     - Drives
     - Checks
     - Covers
   * - short
     - Eight links at full rate, N = 147, drifting clocks, bit errors at
       1e-4, a 7-bit burst on link 1 and a 24-bit burst on link 6, a short
       stall pattern (250 cycles low, 50 high, for 8 us), single and double
       ECC injection, N changed to 200, a soft core reset held open by a
       20 us stall, a hard core reset in mid-packet, group B restart. About
       1 ms. After lock, forwarding of links 0 to 3 at M = 8 until the trace
       freezes, a host write of GROUP_LOCK_WAIT read by SPI and an SPI write
       of TRACE_LEVEL read by the host, the trace store armed with grants,
       FIFO levels, headers and time records (TRACE_POST 100), a software
       trigger before the soft reset and one readback of 64 records around
       the trigger.
     - Everything above. An SPI read is held at SCLK 24 until the first core
       cycle after each core reset ends.
     - CI run, S1 start-up, M6, resets of the requirements
   * - s3_clock_stop
     - Group A forwarded clock stopped for 10 us in mid-frame, runt pulse at
       restart.
     - Group A relocks, sequence gap on links 0 to 3, no spliced frame sent,
       links 4 to 7 lose nothing and keep their latency.
     - S3
   * - s4_long_stall
     - BRIDGE_STALL holds ready low (30,000-cycle pattern). 100 us into the
       stall, once every FIFO is full, link 2 gets 12 uncorrectable frames in
       a row and leaves frame lock. The stall ends 20 us after link 2 is back
       in lock.
     - LINK_OVERFLOWS of link 2 grows, LINK_LOCK_LOSSES is at least one,
       every gap shown by a step of two, no packet spans a gap. Latency
       across the stall is reported, not bounded.
     - S4
   * - s5_burst
     - Symbols 33 to 35 (payload bits 25 to 8) of one link 3 frame hit, a
       pattern no code word lies within two symbols of, clean frames after.
     - LINK_UNCORRECTABLE of link 3 grows by exactly one, step of two
       before the next frame, that frame delivered intact.
     - S5
   * - s6_spi_reset
     - spi reset alone three times, each followed by an access as soon as
       the reset is released, two transactions cut short by CS_n, and a
       checker reset alone in traffic.
     - The accesses are whole and correct, the cut transactions change
       nothing, CHECKER_PACKETS restarts from zero.
     - S6, resets of the requirements
   * - m1_hard_reset
     - N = 320, hard core reset written so that it lands inside a packet.
     - Exactly one aborted packet, sequence 0 after the reset, no packet
       starts in reset.
     - M1
   * - m2_n_change
     - N lowered from 320 to 147 and raised back to 320 while packets are
       open.
     - Each packet holds the N in force when it opened.
     - M2
   * - m3_first_seq
     - Soft core reset in mid-traffic.
     - Sequence 0 on every link after power-up and after the reset.
     - M3
   * - m8_group_reset
     - Group A restart in mid-traffic.
     - No duplicate or invented word after the restart, LINK_FRAMES of link
       0 keeps counting.
     - M8, R2
   * - dead_link
     - Link 6 dead for 20 us while its clock runs.
     - No word from the dead interval appears, LINK_LOCK_LOSSES of link 6
       grows, gap shown on relock.
     - R1
   * - host_port
     - N = 147, clean links. Eight requests of 128 reads through the gigabit
       port, with SPI reads started at a random delay of up to 4 us after the
       port's operations begin (about 80 SPI reads). Writes of each master
       read back by the other. Forwarding of all links at M = 16 for 200 us,
       then the faulty-only filter for 120 us. Two soft and four hard core
       resets, each written while a request of 64 ID reads and 64
       TRACE_LEVEL writes runs on the bus, one core cycle later each time.
       A port reset 3 us into a
       reply of 128 reads, one followed by a request whose preamble starts
       in the first receive cycle after the release, and one 10 us into a
       forwarded frame.
     - The reads of both masters return the snapshot value of every static
       register and never fall for counters, at least 10 cycles with both
       masters asking. Every operation served in reset is busy with zero
       data and its write is dropped (TRACE_LEVEL keeps the last write
       answered without busy), the busy bits follow the bus, at least six
       operations are busy, and a host access lands within 8 cycles of a
       core reset release. FORWARD_FILTERED grows by the packets taken
       under the filter and FORWARD_DROPS stays zero. After a port reset
       the cut reply is lost, the host sees at most the cut frame, the port
       counters read zero (one forwarded frame allowed), the checker keeps
       counting and the next requests and ARP are answered.
     - M4 at the top level, resets of the requirements (port reset, core
       reset at the host port)
   * - trace
     - All links in phase at full rate, N = 147, bit errors at 1e-4. Every
       record type stored, triggered by an uncorrectable frame (three
       symbols of a link 2 frame, 160 us after arming) with TRACE_POST
       1,024, and 2,048 records read back around the trigger. Then a
       capture armed again and a trace reset 30 us into it, a trace read
       while the SDRAM restarts, and after its power-up a software trigger
       and 128 records read back.
     - TRACE_MUX_LOST and TRACE_FIFO_LOST zero, TRACE_FIFO_PEAK reported,
       the freeze TRACE_POST + 1 records after the trigger, the records
       against the uplink. The trace reset leaves the store idle and
       empty, answers trace reads busy, makes the SDRAM model see a second
       power-up with no error, and the slice and the gigabit port go on
       undisturbed.
     - M7, resets of the requirements (trace reset)
   * - reset_edges_core
     - N = 147, full rate, forwarding at M = 16. Three soft core resets,
       each waiting behind a packet that a 1,000-cycle stall froze, a hard
       one written over SPI in a packet, and four hard ones written by the
       host. An SPI read and an SPI write at the first edge out of a soft
       and of a hard reset, a host read there, and an SPI write granted in
       the last cycle of a hard reset.
     - Each access reaches the bus at its edge. The read gives 0x5A with
       zero data or 0xA5 with ID, a write answered 0xA5 at the first edge
       reads back, UPLINK_PACKETS equals the monitor after every reset, the
       settings and STATUS hold, one packet aborted by the reset written in
       a packet, and link counters, lock losses, CHECKER_PACKETS and
       FORWARD_PACKETS go on. The write in the last cycle is logged only.
     - Resets of the requirements (core)
   * - reset_edges_checker
     - As above, with BRIDGE_STALL at 2 low and 2,000 high cycles. A checker
       reset over SPI, then two by the host with an SPI read of
       CHECKER_PACKETS and an SPI write of BRIDGE_STALL taken by the bridge
       at its first edge out of reset.
     - CHECKER_PACKETS restarts, the read at the first edge gives 0xA5 and
       0, the write reads back, no sequence or payload fault afterwards,
       the slice and the port go on. BRIDGE_STALL after the reset is
       logged.
     - Resets of the requirements (checker)
   * - reset_edges_group_a, reset_edges_group_b
     - As above, one group restarted over SPI in traffic.
     - The emulator is sending at the first link edge out of the group
       reset, the group relocks, the other group keeps its running bit in
       every core cycle and its lock bits, and loses no frame, LINK_FRAMES goes on counting
       on all links, and lock losses of the other group do not move.
     - Resets of the requirements (group A, group B)
   * - reset_edges_spi
     - As above. An spi reset over SPI with the next write starting as it
       asserts, one written by the host that lands at SCLK 40 of an SPI
       write, and one over SPI followed by a write. Each release is followed
       by a transaction whose SCLK 1 is the first spi edge.
     - The write started in the reset and the cut write are dropped, the
       first transaction after every release is whole (0xA5 and the right
       value, a write read back), the core and the links go on.
     - Resets of the requirements (spi)
   * - reset_edges_port
     - As above. A port reset over SPI while a request of 128 reads is half
       received and a forwarded frame is on the transmit line, then one by
       the host with a request whose preamble starts in the first receive
       cycle after the release and an SPI read of REQUESTS at the first core
       edge.
     - The cut request gets no reply, the cut frame is the only bad frame,
       the counters read zero and the settings hold, TX_EN stays low in
       reset, the request at the release is answered, REQUESTS reads 0 at
       the first edge and 1 afterwards, the slice and checker go on.
     - Resets of the requirements (port, rgmii_rx and rgmii_tx)
   * - reset_edges_trace
     - As above, capture armed. A trace reset over SPI while the host runs
       64 trace reads, then one by the host with a trace read and an SPI
       read of TRACE_STATUS at the store's first edge out of reset.
     - Trace reads before the reset are served and after it busy with zero
       data, TRACE_READ moves by the served ones only, the store is idle and
       empty with its settings held, the first SDRAM command after each
       reset is PRECHARGE with A10 and none comes in reset, the SDRAM model
       sees one more power-up each time, the trace read at the first edge
       is busy, TRACE_STATUS reads idle there.
     - Resets of the requirements (trace, sdram)
   * - reset_edges_power_on
     - As above, capture armed, settings moved from their reset values. The
       reset pin held low for 1 us while an SPI read, a request and a
       forwarded frame are in progress. The first SPI transaction after the
       spi release writes N, and a request starts in the first receive
       cycle.
     - The cut read returns zero data and the cut request no reply, every
       setting and counter reads its reset value, the first write is taken,
       the request is answered, both groups relock with sequence 0, the
       SDRAM powers up again.
     - Resets of the requirements (power-on)
   * - full147, full320
     - All links in phase and clean for 1.5 ms at N = 147 and N = 320.
     - Throughput, LINK_FIFO_PEAK, idle cycles between packets, largest
       word latency.
     - S2, outside CI
   * - packet_buffer unit: full_rate_147, full_rate_320
     - ``make -C tb/unit/packet_buffer run``. Eight links in phase, one row
       every 8 cycles, at N = 147 and N = 320.
     - Every packet byte for byte, idle cycles between queued packets at
       most 2, row levels bounded and not growing, word latency.
     - S2
   * - packet_buffer unit: frames_latched_up, frames_latched_down
     - N raised from 147 to 200 and lowered from 320 to 147 while packets
       are open.
     - Each packet holds the N in force when it opened.
     - M2
   * - packet_buffer unit: gap_sequence, gap_after_reset, sequence_wrap
     - Gap tags alone and together, corrected-symbol tags, a gap on the
       first row after a core reset, one-frame packets up to the wrap.
     - A gap closes before its row and skips one number, no skip on the
       first packet after a reset, one wrap.
     - M3
   * - packet_buffer unit: flush_idle, flush_minimum, flush_wrap,
       flush_waiting_row
     - Quiet links at FLUSH_TIME 20 and 1, a first arrival just before the
       core time count wraps, and the Example of the rates specification.
     - Close by arrival time with no row waiting, inside a 12-cycle window.
       The Example's word latency is 80 to 100 us.
     - R3
   * - packet_buffer unit: link_drain
     - ``link_drain`` with rows waiting, with an empty FIFO and on a link
       with no packet.
     - The packet closes after the last row is taken, and nothing is sent
       for the idle link.
     - group restart
   * - packet_buffer unit: ecc_single, ecc_double
     - Two single-bit and two double-bit injections.
     - ECC counters, payload intact or only the injected bits changed,
       ``mac_error`` on the last beat of each flagged packet.
     - ECC
   * - packet_buffer unit: ready_low_long, ready_toggle, random_mix
     - MAC ready low for 3,000 cycles, toggling every cycle, random. Random
       row spacing and tags.
     - Port protocol, no beat lost, UPLINK_STALLS.
     - MAC port
   * - packet_buffer unit: soft_reset, hard_reset
     - Soft reset with ``uplink_hold`` and a hard reset in mid-packet, a row
       in the first cycle after each.
     - No cut packet on a soft reset, ``mac_valid`` low during reset,
       sequence 0 and counters zero after it.
     - M1, resets of the requirements
   * - packet_buffer unit: close_before_last_word, early_free
     - Cases TB-1 and TB-2 of the slot protocol.
     - Every packet whole and sent once.
     - TB-1, TB-2
   * - four-state (Icarus)
     - ``make -C tb/fourstate run``. ``fpga_top`` with its shell and the
       ECP5 models in four-state simulation. Group A replays the first 381
       frames of ``tests/cases/frames_line.txt`` on its four links and
       group B pairs are held low. GROUP_LOCK_WAIT is set to 2 and
       FLUSH_TIME to 1, an ID read follows the power-on reset, and a hard
       core reset (CONTROL bit 1) is written in traffic and followed by
       another ID read. About 162 us of simulated time.
     - From the first release of each domain's reset, no X or Z at every
       falling clock edge on the MAC port flags, ``mac_ready``,
       ``spi_miso_oe``, ``checker_rst_n``, the register bus handshakes,
       the status outputs, each group's ``rst_n`` and DELAYF controls, and
       every FPGA output pin. MISO is checked while CS_n is low,
       ``mac_data`` on valid beats, and the MAC port flags also 1 ps after
       every change. SDRAM DQ and MDIO are released, so they may float but
       must never be X. The last run gave 232,612 passed and 0 failed in
       about 100 s. ``make -C tb/fourstate planted`` runs the same test
       on a copy of ``mac_port.v`` without the reset of its FIFO write
       pointer and passes only if that run reports failures.
     - Unknown outputs after reset

Running
-------

``make -C tb/top build`` builds the testbench with Verilator into
``build/tb_top``. ``make -C tb/top run SCENARIO=short`` runs one scenario
and then the scoreboard, and fails if either fails. ``make -C tb/top full``
runs full147 and full320 and prints their summaries.
The trace scenario runs with a time limit of 8,000 us instead of 4,000 us,
because its readback of 2,048 records takes about 1.7 ms of simulated time.
``make -C tb/top planted`` builds the testbench on a copy of the forward
path whose link mask is taken in reversed bit order and runs the short
scenario, which forwards links 0 to 3 only. It passes only when the
scoreboard reports failures.
The reset_edges scenarios are not part of CI. A run with
``+reset_edges_late_ps=50000`` on the binary starts every placed SPI access
one SCLK period late and must fail its landing checks.
``make -C tb/top unit`` runs the emulator's own tests in
``tb/unit/emulator``. One checks the frame encoder, pattern and sync
sequence against the model vectors in ``tests/cases/frames_line.txt``. The
other samples every pair of a group emulator in the middle of each bit and
checks the forwarded clock rate, the skew, the bit order and the frames,
including a burst, an idle stretch and a dead link.

Coverage and the netlist smoke test
-----------------------------------

``make coverage`` builds the testbench with Verilator's line coverage and
runs every scenario except full147 and full320, five at a time. It merges
the data with ``verilator_coverage`` and reports, for each file of the RTL
(``rtl/slice``, ``fpga/cells``, ``fpga/shell`` and ``fpga_top``), the lines
that Verilator counts, which are the lines of procedural blocks and their
branches. The run fails when a scenario fails, when the top-level figure is
under 90%, or when a coverage file is missing or has a line it cannot
parse. A second figure with the unit testbenches merged in is printed for
reference only.

``make gate-sim`` writes the synthesized netlist of ``fpga_top`` as
Verilog and runs the short scenario on it, with Yosys's own models of the
fabric cells and the project's models of the primitives that Yosys has only
as black boxes (PDPW16KD, IDDRX2F, DELAYF, EHXPLLL, ECLKSYNCB, CLKDIVF).
The testbench's internal taps become the flattened names of the netlist
(``GATE_LEVEL``). Where synthesis merged a tapped signal into LUTs, it is
rebuilt from named registers or taken from the inputs of the LUT that
drives the port's take strobe, and a check in every cycle stops the run if
valid and ready no longer give that strobe. The scoreboard then runs
exactly as on the RTL. ``make gate-sim-planted`` ties one bit of the MAC
data high in a copy of the netlist, and its run must fail in the
scoreboard. The run has no delays, so it shows nothing about timing.

Results
-------

Every scenario below was run once with the testbench binary of ``make -C
tb/top build`` on the design with the gigabit port, the forward path and the
trace store, with ``+limit_us=8000``, and its run folder was checked with
``tb/scoreboard.py``. Every scenario except host_port was also run on the
design before the last change to the register bus read mux and to the SDRAM
controller, with the same counts. The wall times are of one run each, with up
to six runs sharing the machine. The Verilator build itself
takes 10 to 13 minutes, most of it in one C++ file of the flattened design.

==============  ============  ============  =========  ======  ====================
Scenario        Testbench     Scoreboard    Latency    Wall    Notes
                failed        failed        (us)       (s)
==============  ============  ============  =========  ======  ====================
short           0 of 59518    0 of 98091    68.7       479     1,498 frames
                                                               corrected, 1
                                                               dropped, one
                                                               mac_error packet,
                                                               5 forwarded
                                                               frames, 64 trace
                                                               records
host_port       1 of 181080   1 of 298781   68.7       907     one register bus
                                                               fault, see Open
                                                               misses
trace           0 of 224270   0 of 388523   67.4       1037    2,048 and 128
                                                               records read back
s3_clock_stop   0 of 27733    0 of 46388    71.8       343
s4_long_stall   0 of 26171    0 of 25733    114.9      302     every FIFO peaked
                                                               at 512 rows,
                                                               173.1 us across
                                                               the stall
s5_burst        0 of 9894     0 of 16082    66.9       238
s6_spi_reset    0 of 10267    0 of 16599    74.9       235
m1_hard_reset   0 of 19667    0 of 32724    97.4       301     one aborted packet
m2_n_change     0 of 31925    0 of 53804    76.5       332
m3_first_seq    0 of 15323    0 of 23664    84.5       272
m8_group_reset  0 of 23443    0 of 39155    69.2       328
dead_link       0 of 18585    0 of 30921    68.3       284
full147         0 of 134775   0 of 230204   68.5       764     see below
full320         0 of 134295   0 of 228941   77.3       765     see below
==============  ============  ============  =========  ======  ====================

The short scenario took 286 s on the same machine before the gigabit port,
the forward path and the trace store were driven. The added 190 s come from
the RGMII and SDRAM clocks and models, which run in every scenario, and from
about 0.27 ms more simulated time for the forwarding window, the trace
freeze and its readback (1.45 ms in all).

The host_port scenario gave these figures for the register bus and the
gigabit port.

=========================================  ==============================
Figure                                     host_port
=========================================  ==============================
Cycles with SPI and the host both asking   12 in the eight rounds of 128
                                           host reads and 39 SPI reads,
                                           16 in the whole run
Longest SPI load time after SCLK 24        119.7 ns (limit 240 ns), 277
                                           SPI reads timed
Operations answered busy                   14 over six core resets
Closest host answer after a release        6 core cycles
Forwarded frames, cut frames               13, 2 (one per port reset in
                                           a frame)
Replies and ARP replies                    27, 2
=========================================  ==============================

The trace scenario gives the figures that the design review asked for at
full load. All eight links ran in phase at full rate with bit errors at
1e-4, every record type was stored, and a random uncorrectable frame
triggered the store 97 us after arming, before the injected one.

=================================  ============  ==========================
Figure                             Value         Register or log
=================================  ============  ==========================
Records lost in the mux            0             TRACE_MUX_LOST
Records lost, FIFO full            0             TRACE_FIFO_LOST
Record FIFO high-water mark        6 of 512      TRACE_FIFO_PEAK
Trigger record, write address      1,307, 2,332  TRACE_TRIGGER_AT,
after the freeze                                 TRACE_WRITE (TRACE_POST
                                                 1,024)
Records read back and checked      2,048         1,631 grants, 316
                                                 corrections, 89 headers,
                                                 12 FIFO levels
After the trace reset              128 records   a second SDRAM power-up,
                                                 no model error
SDRAM commands in the run          249 ACTIVE,   sdram_model line of
                                   765 WRITE,    events.log
                                   545 READ,
                                   368 refresh
=================================  ============  ==========================

For the full-length runs all eight links sent 1.5 ms of clean frames in
phase.

==============================================  ===========  ===========
Figure                                          full147      full320
==============================================  ===========  ===========
Payload delivered from lock to the quiet phase  11.20 Gb/s   11.20 Gb/s
LINK_FIFO_PEAK, every link                      2 rows       2 rows
Idle cycles between packets, mean               21.6         39.4
Idle cycles with the next packet ready, max     0 (37)       0 (174)
Largest word latency                            68.5 us      77.3 us
==============================================  ===========  ===========

The number in parentheses is how many packet pairs met the condition for the
idle-cycle check.

Every check was seen to fail once on a bad input. The scoreboard was run on
copies of real run folders with one fault each (a payload nibble, a header
byte, a sequence number, a late end beat, a dropped last word, a repeated
packet, a mac_error flag without injection, a wrong N or LINK_PACKETS value,
an unparsable line, a missing or empty log, a missing end line). The
testbench was built once with the MAC port tap, the idle-pin levels and the
VERSION value altered, and each of those checks failed. The emulator tests
fail on a corrupted vector file and on a wrongly placed burst.

The checks of forwarded frames and trace records were run in the same way
on copies of the short and host_port run folders with one fault each: a
flipped byte in a forwarded frame, two forwarded frames swapped, one
forwarded frame removed (FORWARD_PACKETS no longer matches), a header
record's sequence number changed, a grant code of 3, a record of type 7, two
records swapped, and a missing gigabit.log or trace.log. Every one failed.
``make -C tb/top planted`` failed the short scenario on a forward path with
its link mask reversed, with 4 scoreboard failures such as ``link 5 seq 4:
forwarded with FORWARD_SELECT 0xf``. Of the testbench checks, the SDRAM
model check, the busy-bit and dropped-write checks and the counter order
checks were seen to fail on faulty testbench versions. The RGMII line
checks, the reply and ARP byte comparisons, the DQ contention count and the
SPI load time were not seen to fail.

Reset edges
~~~~~~~~~~~

The eight reset_edges scenarios were run once each, side by side, with
the testbench binary of ``make -C tb/top build`` on the design of 0b1ac0e,
and each run folder was checked with ``tb/scoreboard.py``. Wall times are
of up to nine runs sharing the machine.

====================  ============  ============  =========  ========  ======
Scenario              Testbench     Scoreboard    Latency    Run       Wall
                      failed        failed        (us)       (us)      (s)
====================  ============  ============  =========  ========  ======
reset_edges_core      0 of 52365    0 of 80748    75.5       1,417     941
reset_edges_checker   0 of 40451    0 of 67451    67.2       1,083     804
reset_edges_group_a   0 of 30243    0 of 50527    69.0       1,045     765
reset_edges_group_b   0 of 30014    0 of 50138    68.7       1,050     782
reset_edges_spi       0 of 30645    0 of 51012    69.0       975       713
reset_edges_port      0 of 36077    0 of 60400    67.4       1,023     759
reset_edges_trace     0 of 64040    0 of 108175   68.9       1,351     888
reset_edges_power_on  0 of 31139    0 of 51485    67.2       1,219     802
====================  ============  ============  =========  ========  ======

Every core, checker, port and trace reset requested through CONTROL was
asserted 2 edges after the grant of its write, lasted 18 cycles and was
released 20 edges after the grant.
A soft core reset was released 19 edges after the end beat of the packet
it waited for. The accesses reached their domains as below, where R is the
release edge of the domain's reset net.

===============  =====================  ==================  ========================
Reset            Access                 Reached             Result
===============  =====================  ==================  ========================
soft core        SPI read of ID         bus grant R + 1     0x5A, data 0
soft core        SPI write              bus grant R + 1     0xA5, reads back
hard core        SPI read of ID         bus grant R + 1     0x5A, data 0, the bus
                                                            loaded 0x4B444151
hard core        SPI write              bus grant R + 1     0xA5, reads back
hard core        host read of ID        bus grant R + 1     not busy, 0x4B444151
hard core        SPI write              bus grant R         0xA5, dropped
checker          SPI read of            strobe R + 1        0xA5, 0
                 CHECKER_PACKETS
checker          SPI write of           strobe R + 1        0xA5, reads back
                 BRIDGE_STALL
port             SPI read of REQUESTS   strobe R + 1        0xA5, 0
port, rgmii_rx   request                preamble at the     answered
                                        first receive edge
trace            SPI read of            strobe R + 1        0xA5, idle, SDRAM not
                 TRACE_STATUS                               ready
trace            host trace read        store edge R + 1    busy, data 0
spi              next transaction,      SCLK 1, CS_n 1 to   whole, 0xA5
                 three times            4.1 ns after the
                                        release
power-on         SPI write of N         SCLK 1, CS_n 8.9    0xA5, reads back
                                        ns after the spi
                                        release
power-on         request                preamble at the     answered
                                        first receive edge
===============  =====================  ==================  ========================

A read whose SCLK 24 falls in a core reset gets status 0x5A and zero data,
while the bus serves it out of reset. A write whose transaction began
before a hard or soft reset reached the bus in the first cycle after it and
was taken. After a trace reset the first SDRAM command at the pins was
PRECHARGE with A10, 16 SDRAM clocks after the controller's reset was
released (the decision ten cycles after the release, then the four-stage
command pipeline and the output cell). After the power-on reset it came
25,017 clocks after the release, once the 200 us wait had passed. Of the 64
trace reads over the first trace reset, 8 were served and 56 answered busy.
A group restart through CONTROL, with the group PLL locked throughout, held
the group reset for 72 to 78 ns (the lock timer had long passed
GROUP_LOCK_WAIT), and the group relocked 184 us (group A) and 189 us (group
B) after the request. Both groups relocked 268 us after the power-on reset.
The first transmit frame after a port reset began 360 and 229 transmit
cycles after the release.

The landing checks were seen to fail. reset_edges_core run with
``+reset_edges_late_ps=50000`` failed five checks, one for every placed SPI
access (``SPI read at a hard core reset release: access reached the core
domain at edge 34672, 3 after its release at 34669``), and the scoreboard
reported the same five.

Open misses
~~~~~~~~~~~

The host_port scenario fails one check on the register bus. An access that
is granted in the last cycle before a core reset is asserted completes in
the first cycle of the reset and is answered busy, but with its real read
data (``request over soft reset 1: busy read 20 returned 4b444151``). The
bus sets ``host_busy`` whenever the core is in reset at the answer, while
its data and its write follow the reset state at the grant. The interface
specification gives a busy answer zero read data and a dropped write, so a
busy write answered this way may in fact have been made. We read this as a
fault of the register bus (``host_busy`` should follow the rejection
decided at the grant), not of the testbench.

A soft core reset is asserted only once the packet in flight has ended, as
the interface specification says, and then lasts 18 cycles like a hard one.
A ready-low stall therefore delays the reset rather than holding it open,
and no core reset is long enough to take a whole register request (an
operation takes about 9 cycles on the bus). The host_port scenario places
its requests across six core resets instead, so some operations are served
in reset and answered busy, and checks every one against the bus.

In the short scenario the SPI access after a core reset reaches the
register bus about 40 core cycles after the reset ends, because the reset
is written over SPI and an SPI read places its request only at SCLK edge
24. The reset_edges_core scenario gets to the first cycle by starting the
SPI transaction before a reset that the host writes, and it places a host
operation there too. A request frame as a whole cannot be aimed, because
its operations start after the frame has crossed the receive buffer and
been parsed, but once they run they are evenly spaced.

The interface specification leaves some outcomes of the reset_edges runs
open, and they are logged rather than checked.

* It gives the status byte as 0xA5 when the access is taken and 0x5A when
  the core is in reset, but not at which point of the transaction the core
  state counts. The registers and resets document takes it a few SCLK
  periods before SCLK 24. A read whose SCLK 24 falls in the reset thus
  returns 0x5A and zero data, although the bus served it out of reset.
* An SPI write granted in the last cycle of a hard core reset was answered
  0xA5 and dropped, and so was an SPI write cut at SCLK 40 by an spi reset.
  The status byte leaves the target before the write reaches the bus, so
  0xA5 cannot mean that the write was taken, as the interface
  specification has it. The registers and resets document says the bus
  drops such a write.
* A transaction started while the spi reset is held, or cut by the
  power-on reset, returns status 0x00 and its write is dropped. No status
  is specified for these.
* The checker reset cleared BRIDGE_STALL (2 low and 2,000 high cycles
  before, 0 after). The register map gives its reset value but not the
  reset that restores it.
* A write that begins in a core reset cannot reach the bus after it. Its
  status is chosen at SCLK 24, 40 SCLK periods (2 us) before its request
  at SCLK 64, while a reset lasts 360 ns, so it is answered 0x5A and never
  sent.
* No master can reach the register bus in the first core cycle after the
  power-on reset. The spi reset is held for at least 8 cycles after the
  cfg reset and until CS_n is seen high (62 cycles in the run), and the
  gigabit port is reset with the core.
* Nothing can be waiting for the transmit side in its first cycle after a
  port reset, because the engine and the forward path are reset with it.
  The runs check that TX_EN stays low in reset and that the next frame is
  whole.

A request whose preamble starts in the first receive cycle after a port
reset ends is answered. A frame sent while the port reset is held is not
tried, because the reset lasts about 16 core cycles (0.3 us), shorter than
the shortest frame.

Not covered
~~~~~~~~~~~

* The simulation is two-state. Unknown values after reset are left to the
  four-state Icarus run.
* The SDRAM model does not check the longest tRAS, so the row that a
  power-on reset leaves open through the 200 us wait is not seen.
* The reset_edges scenarios were each run once, at one phase of the
  drifting clocks. The landing of each access is checked, its phase within
  the target cycle is not varied.
* MDC and MDIO, whose unit is not built, are only checked to stay inactive.
* Receive errors at the top level (bad FCS, RX_ER, short, long or
  overflowing frames, request errors). The gigabit port unit testbench
  covers them, and the top level only checks their counters stay zero.
* The SDRAM board delays were run at 700 ps and 850 ps only, not swept over
  the 0.5 to 1 ns range.
* ``make gate-sim`` has not been run with this testbench. It needs the new
  taps (``PORT_RST_N``, ``PORT_RX_RST_N``, ``TRACE_RST_N``, ``SDRAM_DQ_OE``,
  the host master and register bus signals) defined for the netlist.
