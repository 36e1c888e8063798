Stream recovery and bridge repairs
==================================

Bench runs of the RTL at commit ec51888 (before) and at commit f37a535
(after), each with ``signoff run signoff/msc.toml --only bench`` on the
whole set of plusargs, and single cases run from the same build. The layout
of these repairs is the eleventh closing run (runs/signoff_closing.rst).

Faults
------

Five faults were found in the RTL and the power-grid feed. Four are in the
RTL:

* After an abort, the tile input and the reference input each kept the
  first beat marked as a first beat. That beat was the aborted exposure's
  own when the exposure had not yet taken its tile 0 or begun its first
  reference, so later exposures were paired with the wrong tiles or
  reference, or the tile input waited for good behind a tile 0 that
  waited for a reference.
* The tile input checked framing only on the head of its skid buffer. While
  beat 0 of an overlap tile waited there for its reference, the beats
  already taken behind it were not checked, so a restart of both sources
  loaded the next exposure's reference into the aborted one.
* ``rst_n`` cleared the bridge's ``response_error`` while the hclk side
  could still read it behind the old acknowledge, so a refused grid write
  interrupted by ``rst_n`` was answered OKAY.
* The hclk side left reset at the second hclk edge after ``hresetn`` rose,
  so an address phase at that edge, the first that a released master can
  drive, was answered OKAY without wait states and dropped.

Repairs
-------

* Both inputs note whether the aborted exposure had met its own first tile
  beat, and whether it had seen an overlap tile without beginning its first
  reference. If not, the next first-marked beat (or first reference) is
  dropped as the aborted exposure's own, also after the next exposure has
  started. A misplaced ``s_tile_tuser[0] = 1`` is taken as a restart of
  both sources, so the reference input then keeps the next first reference.
* The skid buffers show the flags of the two entries behind the head, and
  both inputs check them while beat 0 waits.
* ``response_error`` has no reset, as ``response_read_data`` has none.
* The hclk domain's reset synchronizer has one stage, since AHB-Lite releases
  ``hresetn`` just after an hclk edge.

The bench's new tests, ``recovery`` with nine cases and ``bridge_reset``
with two, and a monitor of the two-cycle ERROR form were written from the
framing rules. The sign-off takes at most 12 bench runs, so ``+test=framing``
runs ``recovery`` after its own cases and ``+test=bridge`` runs
``bridge_reset``; each can also be run alone by its own name, and a single
case with ``+case=NAME``. On the old RTL every case but two failed::

    tile_error       BENCH FAIL tile 2.0 beat 0 (x 0, y 0): data 0xb7ad, expected 0x7a9d
    reference_error  data 0xa99e, expected 0xaa9e
    waiting_tile     BENCH FAIL exposure 1: 0 of 12 tiles after 60000 cycles
    restart          enc_ready still 0 6 cycles after the restart beat was taken, the bound is 5
    waiting_last     enc_ready still 0 6 cycles after beat 1 was taken, the bound is 5
    refused_write    BENCH FAIL rst_n 60.0 ns after the address phase: grid write got OKAY
    first_cycle      AHB transfer to 0x1008 answered without wait states

``early_reference`` (the case that the block cannot tell apart, with the
first reference offered beside tile 0) passes on the old RTL as well and
guards the repair. ``late_tile`` (the aborted exposure's tile 0 arriving
after the next exposure started), added later, fails on the old RTL as the
others do, run alone from the same bench::

    BENCH FAIL tile 1.0 beat 0 (x 0, y 0): data 0x9f97, expected 0xa097 ``resets`` and both ``random`` runs now
expect the address phase at the second hclk edge after ``hresetn`` to be
served, so they fail on the old RTL too.

The first failure of a case ends its run, so the refused write was not
swept further on the old RTL. The first repaired RTL failed the last check
of ``recovery``::

    BENCH FAIL after exposure 40: 0x1024 reads 0x000a0008, expected 0x00090008

The reference input counted a second error for the late drop of the
aborted exposure's own first reference, because an exposure start in the
RUN mode clears its run of dropped beats. That drop now counts no error
(commit affa0ae). The same term in the tile input was removed again
(commit f37a535): its run of dropped beats is set in every recovery cycle,
so the term could never change the count.

Results
-------

===============================  ==================  ==================
Bench at                         ec51888 (before)    f37a535 (after)
===============================  ==================  ==================
plusargs passed                  12 of 12            14 of 14
``recovery``                     (new) fails         passes, about 10 s
``bridge_reset``                 (new) fails         passes, about 1.4 s
refused grid write, 121 delays   OKAY at 60 ns       ERROR at every delay
abort after a waiting beat       not bounded         4 to 5 clk cycles
whole bench, 12 runs             not timed           75 s wall, 4 at once
===============================  ==================  ==================

The whole bench now takes more than the 40 s that the sign-off's
configuration gives it, which slows its gate-level and mutant runs.

Left open
---------

* The skip is a flag. If a second exposure aborts before the first one's
  skipped beat has arrived, one beat is skipped, not two.
* A framing error found behind a waiting beat 0 while the tile ahead is
  still written or correlated is acted on once that ends, up to about
  1,040 cycles after the beat was taken. The bench measured 957 cycles in a
  scratch case and has no case for it.
* ``s_ref_tuser = 1`` on beat 1 or later of a reference that is loading is
  still not an error; it is only checked behind a waiting beat 0.
* An AHB address phase sampled at the first hclk edge after ``hresetn``
  rises, which AHB-Lite gives no master, is answered OKAY and not served.
* ``hresetn``'s release is bounded by the SDC's 12 ns maximum delay, not
  timed against hclk, and the sign-off takes its one-stage synchronizer on
  the written reason, since its reset scheme requires two stages.
