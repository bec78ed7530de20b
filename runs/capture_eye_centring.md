# Eye centring checks of the capture

The capture specification requires that after its eye sweep a lane's tap
lands at least 32 taps from the nearer edge of its eye, for any pair skew,
at bit error rates up to 1e-4 and with the testbench jitter. We added three
cases to the capture unit testbench that check this and the limit on
repeated hunt rounds against a model of the eye that the testbench builds
for itself, and ran them on the design before and after the sweep was
changed.

## Modelled eye

The testbench times every edge clock edge against the start of the bit that
the serializer is sending, less the fixed line delay. Over a run this gives
the range of the sampling phase, which was 2,469 to 2,551 ps (82 ps wide,
or -31 to 51 ps) in every long run below. A pair with skew S samples bit
offset m cleanly at tap k when

    (phase_high - S + 20 - (m + 1) x 2500) / 25 < k <= (phase_low - S - 20 - m x 2500) / 25

with 20 ps of data jitter either way and 25 ps per tap. The eye is therefore
95.1 taps wide, and the jitter zone between two eyes 4.9 taps. An eye that
crosses tap 0 or tap 127 keeps its edge beyond that end, because the end of
the tap range is not where the sampled bit changes. The distance of a lane
is the smaller of its tap's distances to the two clean edges of its eye. A
second measure takes the nearer bit boundary (the middle of the jitter
zone), as the placement margin of the capture specification counts it.

The model never looked at the capture logic. As a check on it we traced the
sweeps of four lanes with whole eyes inside the range (seed 1, first start).
Every turn of a sweep lay in the jitter zone or past it, never inside the
modelled eye.

| Pair | Modelled eye | Up sweep turned at | Down sweep ended at |
|---|---|---|---|
| 4 | 15.7 to 110.8 | 118 | not traced |
| 8 | 11.5 to 106.6 | 109 | 3 |
| 9 | 10.4 to 105.5 | 115 | 7 |
| 10 | 9.7 to 104.8 | 111 | 0 (end stop) |

## Cases

The forced case drives pair 0 into the failure that the specification
describes for the first sweep. Its skew puts the upper edge of its eye near
tap 98. On the way up the code bit before each sync bit equals the sync bit
until ten taps past the edge's jitter zone, so the up sweep overshoots. On
the first pass down the top eight of those taps again give the sync bit and
the three below them do not.

The random case restarts the group many times with new skews drawn from 0
to 2.5 ns and line errors at 1e-4 on every bit. It reports each lane and
fails on a lane under 32 taps from the nearer modelled edge or over the
frame-lock bound of Start-up time at 1 - 1e-6 per start (1,080 us for the
old sweep, 1,689 us and then 1,730 us for the new one as its document
changed). For every lane it also gives the best
distance that any tap of the range would have reached, and the distance
from the nearer bit boundary. That is the middle of the jitter zone, with
no range end, which is how the placement margin of the new Eye centring
section counts it. A second check fails on a lane under 32 taps by that
measure.

The rounds case makes every position of pair 0 a near miss (16 right
predictions at most), so the hunt fails every round with a run of 12 and
only a round limit can move the tap.

## First form of the distance check

The first form of the random case counted an end of the tap range as the
edge of an eye that crosses it. On that measure the old sweep missed 483
of 3,360 lanes and the new one 1,863, and for about 6% of the skews no tap
of the range could reach 32 taps. Every one of the new sweep's misses was a
lane whose eye crosses tap 0 or tap 127, placed 64 taps inside the one edge
the sweep saw, for example tap 8 in an eye whose bit boundaries lie at -34.0
and 66.0. Such a tap samples cleanly, 42 taps from the nearer edge, so the
range end was the wrong edge to measure from, and the check now measures
from the modelled clean edges wherever they lie. The figures below are all
from that form.

## Old sweep (commit 9656c9c)

The forced case fails as expected. The up pass turned at tap 115, the down
pass counted taps 114 down to 107 and stopped at tap 106, and the lane was
centred at tap 110 in the eye of the neighbouring bit.

```
forced pair 0: skew 2486 ps, sampling phase 2469.0 to 2548.0 ps, eye 3.3 to 98.5, neighbour clean from tap 104
PASS forced_overshoot 8 taps past the edge gave the sync bit going down, pass from tap 115 down to 106
FAIL forced_centre tap 110 (110 at lock), eye 103.4 to 127.0, 6.6 taps from the nearer edge
FAIL forced_same_bit bit offset -2 at the final tap, -1 at the start tap
```

The rounds case fails as expected. The tap never left tap 64.

```
rounds pair 0: skew 2486 ps, tap 64 after 2458 us at tap 64, 5 failed rounds, limit 2 repeated rounds
FAIL rounds_limit tap 64 after 5 failed rounds in 2458 us, bound 3 rounds of 491 us
```

`make -C tb/unit/link_capture random-long` with the testbench of this
record on the capture of 9656c9c (its lock bound of 1,080 us) fails on both
distance checks with every seed.

| Seed | Lanes | Under 32 taps from a clean edge | Under 32 from a bit boundary | Least distance | Longest lock |
|---|---|---|---|---|---|
| 1 | 1,120 | 153 | 62 | 22.0 | 442.9 us |
| 2 | 1,120 | 168 | 72 | 9.5 | 420.1 us |
| 3 | 1,120 | 162 | 69 | 18.8 | 341.3 us |

The misses have three causes.

1. The known overshoot at the upper edge. Seed 2, start 32, pair 2 had its
   start tap in the eye from 0 to 78.6 and ended at tap 93, 9.5 taps into
   the next eye.
2. Tap moves. A lane whose start tap sits in a jitter zone moves to tap 96,
   where the eye runs from about 65 to past the end, and it is centred 19
   taps from its lower edge (seed 3, start 30, pair 12: eye 65.2 to beyond
   tap 127, tap 84). This is the 19-tap case of the pin timing budget.
3. Eyes cut by an end of the range, centred on their visible part, which
   can leave the tap under 32 taps from the edge that the sweep saw.

## New sweep (commit 5339fbb)

The new sweep counts good taps only after 24 right bits in a row on the way
down, places the tap by the table of Eye centring and limits repeats to
three failed rounds at a tap. `make -C tb/unit/link_capture run` passes all
four cases (sequence 19 of 19, forced 5 of 5, rounds 1 of 1, random 4 of
4), and `random-long` passes with every seed against the lock bound of
1,730 us.

| Seed | Lanes | Under 32 taps from a clean edge | Under 32 from a bit boundary | Least distance | Longest lock | Most failed rounds |
|---|---|---|---|---|---|---|
| 1 | 1,120 | 0 | 0 | 34.3 | 449.6 us | 3 |
| 2 | 1,120 | 0 | 0 | 34.0 | 464.9 us | 3 |
| 3 | 1,120 | 0 | 0 | 33.7 | 373.6 us | 2 |

```
PASS forced_centre tap 52 (52 at lock), eye 3.4 to 98.5, 46.5 taps from the nearer edge, 49.0 from the nearer bit boundary
PASS rounds_limit tap 65 after 3 failed rounds in 1474 us, bound 3 rounds of 501 us
seed 2: random summary: 70 starts, 1120 lanes, minimum distance 34.0 taps (start 66 pair 7), 0 lanes under 32 taps (0 where no tap of the range reaches it), 0 lanes under 32 taps from a bit boundary (least 36.4), longest lock 464.9 us, 0 lanes and 0 links over 1730 us, most failed rounds 3, 0 starts with frame faults
```

The least distance of 33.7 taps leaves 1.7 taps over the 32, which is
what the placement margin of the specification predicts for a search that
crosses a few code taps past the jitter zone.

The sequence case first failed on the new sweep with startup_lock_bound,
one link late, although every lane was inside its bound. The testbench read
the link alignment times before the falling clock edge that records them,
and the last link had aligned in that window. The check now waits for that
edge. With seed 2 of the frames file, lane 1 of link 0, which carries the
file's sync errors, lost three visits and locked at 549.4 us, past the 500
us that the alignment waits allowed, although within its own bound of 812
us. The waits now run to the start-up bound of 1,730 us.

Checks that both designs pass were seen to fail with a wrong expectation:
forced_locked and random_lock_bound with a bound of 100 us, and
forced_overshoot (nine taps), forced_frames (one mismatch) and random_frames
(one faulty start) in a copy of the testbench.

Not run: the new cases in Icarus (they compile there) and the random case
at a bit error rate of 0.
