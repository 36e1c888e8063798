First reference judged by its offer
===================================

Fault
-----

The reference input decided whether a first reference that was loading or
loaded at an abort belonged to the aborted exposure by comparing the cycle
in which its beat 0 was loaded with the cycle in which beat 0 of the
exposure's tile 0 was taken. A source that offers an exposure's first
reference together with a plain tile 0, as the interface asks, can still
lose that race by one cycle. In the cycle of an exposure start the
reference input takes no beat from its head, so when it is still dropping
the last beats of an earlier aborted exposure's reference, the new first
reference reaches the head one cycle after tile 0 reaches the head of the
tile input.

The bench case ``raced_reference`` (framing run) sends three exposures.
The first aborts on beat 0 of its overlap tile 0 and its reference is
dropped. The second starts 14,001 cycles after the first, with a plain
tile 0, overlap tile 4 and its first reference offered in the same cycle as
tile 0 (the bench checks this at the ports), and aborts on a tile error.
The third is an overlap exposure. The end of the dropped reference is swept
from three cycles before the second encoder transfer to three after. Two
variants differ in the second exposure's error: ``s_tile_tlast`` on beat 450
of tile 1, after its reference has loaded, and ``s_tile_tlast`` on beat 0 of
tile 0, before its reference has begun.

Repair
------

The skid buffer now shows the flags of the beat offered in the cycle
before, taken or not (its capture register). The reference input counts the
first beats in the capture register, the entries and the head in the cycle
in which beat 0 of tile 0 is taken, less those that leave the head later.
Beat 0 of tile 0 is taken at least two cycles after its transfer, so every
first reference offered no later than it is counted.

- A first reference loaded while that count is not zero is the exposure's
  own, so an abort from the tile input drops it (commit 58c1e0a).
- An abort before any first reference began owes one more first beat when
  the count is above the beats already owed. Before tile 0 is taken, the
  next exposure's first reference cannot have been offered, so such an
  abort counts the first beats that it sees in its own cycle (commit
  8ce4be0, after the second variant had failed on 58c1e0a).

The interface description (Framing and recovery) states the rule by the
offer of the reference and no longer has an exception for a reference input
that is still dropping an earlier reference.

Results
-------

Whole bench with ``signoff run signoff/msc.toml --only lock,design,bench``
on this machine, with a layout run sharing the cores.

=====================================  ======================  ======================  ======================
Check                                  13184a9 (before)        58c1e0a                 8ce4be0 (after)
=====================================  ======================  ======================  ======================
``raced_reference``, error in tile 1   fails at ends 0 and +1  passes at all seven     passes at all seven
``raced_reference``, error in tile 0   fails at ends 0 and +1  fails at ends 0 and +1  passes at all seven
rest of the bench                      passes                  passes                  passes (16 of 16)
runs in all                            not measured            61 s, without the case  70 s
=====================================  ======================  ======================  ======================

The failing lines were, on 13184a9 and on 58c1e0a respectively::

    BENCH FAIL tile 107.0 beat 0 (x 0, y 0): data 0x6161, expected 0x5468
    BENCH FAIL tile 129.0 beat 0 (x 0, y 0): data 0x9496, expected 0x877f

In a scratch copy of the bench whose model fed the third exposure with the
second one's reference, the third exposure matched in full at both failing
ends, so the failures are the wrong pairing and nothing else.

Not checked
-----------

In a clean clone of commit f57c292, ``make ci`` (4 threads, empty home
folder) passed 14 checks in 31 minutes: coverage 3 of 3 items and mutants
30 of 30 caught in all, 18 of 20 in the control draw, with the survivors
of before (runs/mutants.rst). The bench's runs took 51 s there, over the
40 s that the sign-off's bench check asks for. A count taken one or two
cycles late would pass the bench, because the ports do not decide a first
reference offered two or three cycles after tile 0. No sign-off of a
layout with the repair exists yet.
