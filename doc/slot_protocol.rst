Slot protocol
=============

The packet buffer slots move between four states (FREE, FILLING, READY and
READING) under the framers, the slot manager, the ready queue and the read
pipeline, as set out in the packet buffer specification (Packets and the
packet buffer, sections Slots to Read pipeline). That protocol was
model-checked in Murphi with rumur before its RTL was written. This section
gives the decisions we had to make to write the models, what the models
found, and the testbench cases that follow from them.

Models
------

Both models use two links with two slots each (slots 0 and 1 for link 0,
slots 2 and 3 for link 1), the smallest size at which the links meet at the
write port, the ready queue and the read pipeline. Each stored word is a
token of its packet number and word index, and the first row's gap tag.

``formal/murphi/slot_messages.m`` models the messages between the agents.
Every message travels through a one-place mailbox, and a message that
arrives in a state that does not expect it is an ``error``. The messages are
the open request and grant, the word write, the close, the push into the
ready queue, the pop and the free. Loss of lock, a group clock stop (drain,
close, hold, restart with a resync-tagged row) and a core reset can happen
at any step.

``formal/murphi/read_pipeline.m`` models the core cycle by cycle: the issue
stage, the two ram cycles, select, correct, merge, the output FIFO and the
MAC ready, together with the slot table, the ready queue, both framers and
the round-robin write arbiter. The issue stage is the only stall, and
neither the slot table nor the ready queue has a bypass.

Both models check the following properties.

==============  ==========================================================
Property        Check
==============  ==========================================================
ownership       a word is written only into a FILLING slot of the writing
                link, read only from a READING slot, and a slot is queued
                only while READY and at most once
data            every word read is the token written by the packet being
                read, at the right index, and never a freed slot's word
order           the packets of a link leave in close order
sequence        the first packet after a core reset carries 0, every
                other one the previous number plus one, or plus two when
                its first row carries a gap tag, modulo the wrap
deadlock        rumur deadlock detection in the message model, and in the
                cycle model an invariant that issue credit is never lost
                while a packet waits
==============  ==========================================================

The message model can stop issuing core resets at any step, and deadlock
detection is only meaningful in the states after that, because a reset
always leads out of a stuck state. The cycle model has no stuck state,
since its cycle rule is always enabled. There, the credit invariant says
that while the issue stage has work but no room, a beat is in a later
stage or in the output FIFO. The later stages never stall and the FIFO
drains on every ready cycle, so the issue stage moves again within six MAC
ready cycles. That bound is argued from the invariant and is not checked as
a temporal property. Rumur ``liveness`` properties were tried and were too
slow at this size.

Decisions
---------

The packet buffer specification leaves the following points open. The
models and the RTL use the choice given here.

#. **A close follows the write of its last word.** The framer closes a
   packet (slot FILLING to READY, sequence number assigned) in the cycle the
   write arbiter grants its last, zero-padded word, and not when the close
   condition is seen. A close that overtakes its last word lets the read
   pipeline read a word that was never written (case TB-1).
#. **READY before queued.** The state field has no value for a closed packet
   whose checksums are still being written. The slot is READY from the close
   and enters the ready queue once its checksums are written, in close
   order. The cycle model pushes in the close cycle, so a packet can be
   popped one cycle after its close, the earliest the specification allows.
#. **The issue stage writes READING and the select stage writes FREE.**
   The pop and the READY to READING write are in one cycle. The slot is set
   FREE while its last word is in the select stage, which is the cycle after
   the word leaves the ram stage and the earliest free the specification
   allows. The packet buffer design frees one cycle later, in the correct
   stage. That keeps the slot READING longer and was not run.
#. **No open in the cycle of a free.** A framer decides to open from the
   slot states at the start of the cycle, so a slot freed in cycle t is
   opened in cycle t + 1 at the earliest.
#. **Beats after the last word.** A packet of one or two frames has a last
   beat that reads no stored word. That beat can still be in the issue or
   ram stage when its slot is freed and reopened. It carries no slot-table
   write and reads nothing, so this is allowed, and the RTL must not use its
   slot number for a table or RAM access.
#. **A core reset wins over a close.** A core reset discards every message
   and every closed packet that has not been sent, including a close that is
   waiting for its checksums. The next packet of every link carries 0, and
   there is no gap to mark.
#. **"Sent since the last core reset" means "closed since".** Sequence
   numbers are assigned at close, so the gap skip uses whether the link has
   closed a packet since the core reset. This is the same condition, because
   packets of a link leave in close order and only a core reset drops them.
#. **A link being drained is read as usual.** The read pipeline treats READY
   packets of a draining link like any other, and frees their slots. The
   drain close is an ordinary close. If rows are still visible and both
   slots of the link are busy, the drain waits for a slot, so the drain time
   depends on the MAC ready, and the other links are not held.
#. **A core reset during a drain.** The group goes straight to reset hold,
   because the core reset empties its FIFO. A held group stays held and
   restarts with a resync-tagged row.
#. **Sticky gap flags survive a core reset.** They are on the FIFO write
   side, in the link domain. The first row after a core reset can therefore
   carry a gap tag, which does nothing because that packet carries 0.

Results
-------

The run record in ``runs/murphi`` has the figures of each run. While the
models were written, the following came up.

* With the slot manager's free handling left out, rumur reported a deadlock
  with a FREE message waiting forever. This was a fault of the model, and it
  shows that the deadlock check works.
* The deliberately broken copies, which ``make -C formal/murphi broken``
  builds, are caught (cases TB-1 and TB-2).
* The free timing in the specification has margin. In the cycle model the
  last word's RAM read is at the end of its issue cycle t, the free is
  written at the end of cycle t + 3, the slot can be opened at the end of
  cycle t + 4 and its first word written at the end of cycle t + 6, because
  that word needs a second row or a close. A copy that frees while the last
  word is in the second ram cycle was started and stopped without a result,
  so whether a free one stage earlier is safe is not decided.

What the models leave out
-------------------------

To finish within five minutes on one core, both models are cut down.

==================  ======================================================
Model               Left out
==================  ======================================================
messages            Each mailbox holds one message and the FIFO one row.
                    Link 0 always has a row waiting, sends one-frame
                    packets and has no gap events.
                    Link 1 has packets of up to two frames, loss of lock
                    and the clock stop. The header builder delay is folded
                    into the close, and the RAM answers a read in the same
                    step. Sequence numbers wrap at 4 and packet numbers
                    at 3.
cycle               There is no core reset, no gap tag and no clock stop
                    (the message model has them), so every sequence step is
                    one. Link 0 sends packets of one to three frames and
                    closes as soon as no row waits. Link 1 always has a row
                    waiting and sends one-frame packets. The output FIFO
                    holds 2 beats, not 8. The issue stage pops the next
                    packet in the cycle after the last beat of the current
                    one, not in the same cycle, and the header builder
                    delay is left out, so a packet is pushed in its close
                    cycle.
both                Header fields other than the sequence number, ECC, the
                    flush timer value and the packet length register are
                    not modelled.
==================  ======================================================

Testbench cases
---------------

Each counterexample from the models is a testbench case. The first two come
from the broken copies of the models, the others from the decisions above,
where the models were written with the fix in place.

=======  ========================  ======================================  ======================================
Case     Name                      Events                                  Expected outcome
=======  ========================  ======================================  ======================================
TB-1     close_before_last_word    Link 0 opens slot 0 and takes one       Slot 0 stays FILLING until the word
                                   row. A flush close comes while the      is written. The packet is sent once
                                   word waits for the write port because   with its own word, and no word is
                                   another link holds the grant.           written into a READY slot.
TB-2     free_in_ram_stage         Link 1 sends a one-frame packet from    Slot 2 stays READING until its word
                                   slot 2 while its next row is waiting,   is in the select stage, and the next
                                   so slot 2 is reopened as soon as it     packet of link 1 is written into slot
                                   is freed.                               2 only after that.
TB-3     reset_meets_close         A core reset in the cycle a packet      The packet is never sent. The next
                                   closes, and in the cycles before its    packet of that link carries 0.
                                   checksums are written.
TB-4     drain_with_busy_slots     MAC ready low, both slots of a link     The drain waits for a free slot. The
                                   READY, rows visible, then its group     other group keeps sending. After the
                                   clock stops. Ready goes high later.     restart the first packet steps by 2.
TB-5     reset_during_drain        A core reset while a group is being     The group stays in reset hold until
                                   drained.                                restart. Its first packet carries 0.
=======  ========================  ======================================  ======================================
