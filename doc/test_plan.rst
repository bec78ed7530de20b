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
events.log   power-on, register accesses with their status, core reset
             edges, stalls and ``mac_ready`` edges, clock stops, group
             restarts, dead-link intervals, lock waits, failed checks
===========  ===============================================================

Checks in the testbench
~~~~~~~~~~~~~~~~~~~~~~~

* MAC port protocol: outputs hold while valid is high and ready low, start
  and end beats pair up, valid stays high inside a packet, ``mac_empty``
  and ``mac_error`` are zero before the last beat, no packet starts while
  the core is in reset, and valid drops inside a packet only during a core
  reset that followed a hard reset request.
* SDRAM, RGMII and MDIO pins hold their inactive levels from the end of the
  power-on reset to the end of the run.
* Register values: reset values of every RW register, ID and VERSION, zero
  at unused addresses, writes to read-only registers ignored, the limits on
  PACKET_FRAMES and FLUSH_TIME, STATUS and LINK_STATUS once all links are
  locked, ECC_CORRECTED and ECC_UNCORRECTABLE after one single-bit and one
  double-bit injection, and UPLINK_PACKETS and
  UPLINK_STALLS against what the monitor saw since the last core reset.
* SPI status bytes: 0xA5 for every access outside a core reset, and for an
  access at the end of a reset either 0xA5 with the right data or 0x5A with
  zero data.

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
  ``mac_error`` packets as uplink.log holds.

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
of the reset-value checks above and ends with all links quiet for 150 us,
so the flush timer closes every open packet before the final register
reads.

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
       1 ms.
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

Every scenario below was run with ``make -C tb/top run``, and full147 and
full320 with ``make -C tb/top full``, against the design tree with its own
speed bridge. A short run takes about 250 s of wall time and a full-length
run about 9 minutes.

==============  ===========  ============  =========  ==========================
Scenario        Testbench    Scoreboard    Latency    Notes
                failed       failed        (us)
==============  ===========  ============  =========  ==========================
short           0 of 39246   0 of 63870    77.8       1,236 frames corrected,
                                                      1 dropped, one mac_error
                                                      packet
s3_clock_stop   0 of 27189   0 of 45957    71.1       group A locked again
                                                      267 us after its clock
                                                      returned
s4_long_stall   0 of 26065   0 of 26140    114.9      every FIFO peaked at 512
                                                      rows, 86 overflows on
                                                      link 2, 166.8 us across
                                                      the stall
s5_burst        0 of 9527    0 of 15850    67.3
s6_spi_reset    0 of 10356   0 of 17155    74.1       checker reset alone, in
                                                      traffic, with a read
                                                      after it
m1_hard_reset   0 of 19432   0 of 32719    97.4       one aborted packet
m2_n_change     0 of 31550   0 of 53566    76.5
m3_first_seq    0 of 15000   0 of 23505    84.6
m8_group_reset  0 of 22657   0 of 38259    68.0
dead_link       0 of 23947   0 of 40493    69.2       125 dead frames rejected,
                                                      link 6 locked again 146 us
                                                      after its transmitter
                                                      returned
full147         0 of 134372  0 of 229954   68.1       see below
full320         0 of 133894  0 of 228696   77.3       see below
==============  ===========  ============  =========  ==========================

For the full-length runs all eight links sent 1.5 ms of clean frames in
phase.

==============================================  ===========  ===========
Figure                                          full147      full320
==============================================  ===========  ===========
Payload delivered from lock to the quiet phase  11.20 Gb/s   11.20 Gb/s
LINK_FIFO_PEAK, every link                      2 rows       2 rows
Idle cycles between packets, mean               21.3         39.4
Idle cycles with the next packet ready, max     0 (37)       0 (174)
Largest word latency                            68.1 us      77.3 us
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

Open misses
~~~~~~~~~~~

No design fault has been found by these scenarios.

The access after a hard core reset reaches the register bus about 40 core
cycles after the reset ends, not in the first cycle. The hard reset lasts 18
cycles from the CONTROL write, and an SPI read places its request only at
SCLK edge 24, 1.2 us after CS_n falls, so no SPI access can be placed
closer. The host master of the gigabit port, which could, is not built at the top
level. The register unit testbench drives the host port directly and makes
a host read in the first cycle after a hard core reset ends, which is
answered, not busy. The access after a soft core reset lands in the first
cycle, because a ready-low stall holds the reset open while the access
waits at SCLK 24.


Not covered
~~~~~~~~~~~

* The gigabit host master, so simultaneous SPI and host accesses (M4) and
  the host busy answer in reset are not tested at the top level.
* The RGMII, MDIO and SDRAM units are not built. Their pins are only checked
  to stay inactive.
* Trace capture (M7).
* The simulation is two-state. Unknown values after reset are left to the
  four-state Icarus run.
* The status byte of an access that starts while the spi reset is still
  held. The testbench starts its access once the reset has been released.
