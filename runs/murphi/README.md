# Murphi runs of the slot protocol

Both models were run with rumur v2025.02.02-1 (Debian package 2025.02.02-1) on one core:

```
make -C formal/murphi            # both models
make -k -C formal/murphi broken  # the broken copies, each must fail
```

Each model is turned into C by `rumur --threads 1 --pack-state off`, compiled with `cc -O2 -mcx16` into `build/murphi/` and run under `timeout 300`. A run passes only if the verifier exits with zero within the time-out and prints "No error found".

## Results

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| slot_messages | 5,887,200 | 29,456,952 | 173 s | no error found |
| read_pipeline | 7,529,441 | 30,117,764 | 186 s | no error found |
| slot_messages_broken | 461 | 1,313 | 0.01 s | error found, make fails |
| read_pipeline_broken | 53 | 141 | 0.00 s | error found, make fails |

The broken message model lets a framer close while its last word is still waiting for the buffer. It is caught as

```
buffer: write to a slot not FILLING for this link
```

after a link opens slot 0, queues one word, closes, and the slot manager takes the close before the buffer takes the word.

The broken cycle model frees a slot while its last word is in the first ram cycle instead of the select stage. It is caught as

```
invariant "slot READING until its words left the ram stage" failed
```

with a one-frame packet of link 1 whose slot 2 is FREE while its word is in the second ram cycle.

## Runs that failed on the way

The first complete message run found a deadlock (2,969,468 states, 88 s). The slot manager's rule for the free message had been deleted by an edit, so a FREE message waited forever. The rule was put back. This was a fault of the model, not of the protocol, and it shows that the deadlock check fires.

Rumur `liveness` properties (a READY slot is read, a waiting row is taken) were tried in both models. With about 6 million states the liveness pass proved about 25,000 constraints per second with 5 million left, so neither model could finish in five minutes. We dropped them. The message model keeps deadlock detection, and the cycle model has an invariant that issue credit is never lost while work is waiting. Because the later stages never stall, that invariant bounds the wait at the issue stage to six MAC ready cycles, but the bound is argued, not checked. Eventual reading of a READY packet is therefore not checked as a temporal property.

A cycle model with a counter of stalled ready cycles (8,510,000 states after 300 s) hit the time-out, and make stopped with error 124. The counter was replaced by the credit invariant, and the flush decision was merged into the row input.

| Cycle model | States | Time | Result |
|---|---|---|---|
| with stall counter and separate flush input | more than 8,510,000 | 300 s | time-out, fail |
| credit invariant, flush when no row waits | 7,529,441 | 186 s | no error found |

## What the models leave out

The message model holds one message per mailbox and one row per FIFO. Link 0 always has a row waiting, sends one-frame packets and has no gap events. Link 1 has packets of up to two frames, loss of lock and the group clock stop. The header builder delay is folded into the close, and the RAM answers a read in the same step. Sequence numbers wrap at 4 and packet numbers at 3.

The cycle model has no core reset, gap tag or clock stop, so every sequence step is one. Link 0 sends packets of one to three frames and closes as soon as no row waits (a flush time of one cycle). Link 1 always has a row waiting and sends one-frame packets. The output FIFO holds 2 beats, not 8.

Neither model has header fields other than the sequence number, ECC, the flush timer or the packet length register. A copy that frees one stage early (in the second ram cycle) was run on the version with the stall counter and stopped after 5,840,000 states without an error, so it is not decided.
