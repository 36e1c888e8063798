Mutant survivors
================

The mutant check (``signoff run signoff/msc.toml --only mutants``, default
draw, 2 cores) left five survivors on the frozen RTL. One of them is now
caught by a new sweep in the bridge run of the testbench. One changes only
the pins of a reference bank, which the testbench cannot see, and three
change nothing that a legal stimulus can reach.

======  =======  ==========================================================  ================================
Mutant  Draw     Change                                                      Outcome
======  =======  ==========================================================  ================================
10      all      msc_bridge_core.sv:106, ``~blocked`` stuck at 1 in the      caught by ``+test=bridge``
                 finish of a grid write
20      all      msc_sram.sv:35, ``port1_enable`` stuck at 1 at ``csb1`` of  survivor, seen only at the SRAM
                 reference_bank[1]                                           pins
99      control  msc_tile_input.sv:168, next value of ``overlap_seen``       equivalent
                 stuck at 1
100     control  msc_bridge_core.sv:57, ``core_ready`` loads 1 whatever      equivalent at the minimum
                 ``request_seen`` shows                                      ``rst_n`` length
110     control  msc_tile_input.sv:212, ``WAIT_FIRST`` read as ``DISCARD``   equivalent
                 at the end of an exposure
======  =======  ==========================================================  ================================

Grid write against a centre node read
-------------------------------------

Mutant 10 ends a grid write to bank 0 that meets a centre node read with
OKAY and without writing it. A write meets those reads with no exposure
active only when an exposure ends within the three centre node reads at its
start. The existing sweep of an exposure start over grid writes aborts on
beat 1 of tile 0, one cycle after the last centre node read, so every write
that met the reads was refused with ERROR, on the RTL and on the mutant.

The bridge run now sweeps a second exposure start over 30 clk cycles of a
grid write to node row 20, which is also in bank 0. Its tile 0 is a single
beat with ``s_tile_tuser[0]`` and ``s_tile_tlast``, offered after an abort so
that it waits at the tile input before the strobe. The exposure aborts on
that beat and ends in the cycle of the last centre node read. A write
answered OKAY must then be performed. On the RTL::

    exposure aborted on its first beat swept over 30 clk cycles of a grid write, 28 writes served
    BENCH PASS

On a copy of the RTL with the mutant's change (``finish = refused |
request_write`` in the issue state)::

    BENCH FAIL grid write with an exposure aborted on its first beat 2 cycles in got OKAY, word 662 reads 0xffc8ffbc

The sign-off mutant check then reports mutant 10 as caught by
``test=bridge``.

Reference bank reads on port 1
------------------------------

Mutant 20 holds ``csb1`` of reference_bank[1] low in every cycle, so the
macro reads on port 1 all the time. The capture register is still clocked
only by the reads that the design issues, so no output changes, and the
fault shows only at the SRAM pins as read power and as reads that meet the
port-0 writes of a reference load. The sign-off rules of the bench count
``bind`` and any name under ``dut`` as reaching inside the design, so the
testbench can count neither reads nor enables at the macro. Only the SRAM
model can report it.

A check was tried in a copy of the SRAM model: a port-1 read of the word
that port 0 writes at the same edge is an ``$error``, because the kit's macro
gives no defined data for it. The check is armed once port 0 has been
deselected, which the design's reset does, so that a random start before
reset is not judged. With it, every run passed on the RTL (the 12 runs from
zero, and the workload, first and ahb runs also from all ones and from a
random start), and 11 of the 12 runs failed on the mutant's copy, all but
``+test=bridge``::

    %Error: sky130_sram_2kbyte_1rw1r_32x512_8.sv:71: Assertion failed in msc_tb.dut.reference_bank[1].memory.macro:
            msc_tb.dut.reference_bank[1].memory.macro: port 1 reads word 0 while port 0 writes it

The check was then added to the SRAM model. In the CI trial of commit
2b85071 the mutant check caught 30 of 30 mutants of the draw (2 more
proved equivalent) and 17 of 20 control mutants (1 more proved
equivalent), so mutant 20 is killed.

Equivalent mutants
------------------

Mutant 99 sets ``overlap_seen`` in every cycle of an exposure but its first.
The flag only feeds ``reference_wanted``, which acts only in the reference
input's ``later_error``. That error also needs a free buffer in the RUN mode
and a first reference already loaded in the same exposure. Within one
exposure the buffer becomes free again only after an overlap tile has taken
the loaded reference, and that take sets ``overlap_seen`` in the RTL as well.
An error also frees the buffer, but it moves the input to RECOVER until the
next start, where ``first_seen`` is taken again from the buffer, which is
then free. The RTL's flag is therefore 1 in every cycle in which the
mutant's value can matter.

Mutant 110 changes the condition of a branch that is never taken. An
exposure ends normally only after tile 11 is complete, which leaves the tile
input in HOLD, and it aborts only through the tile input's own abort, which
is raised in the cycle that moves the input to RECOVER. Only an abort in the
start cycle would leave WAIT_FIRST in place, and none can come there,
because the tile input's framing checks are off in that cycle and the
reference abort is a register loaded in the cycle before, when no exposure
was active.
DISCARD never lasts to the end of an exposure either,
since every start leaves it. Coverage lists the branch at line 212 as never
taken.

Mutant 100 differs from the RTL only in a cycle after the clk reset has
ended while ``request_seen`` is still 1. A request raised before or during
``rst_n`` is dropped by the hclk side at the latest three hclk edges after
``rst_n`` asserts (two synchronizer stages for ``core_ready`` and one edge to
drop it), and ``request_seen`` follows two clk edges later. That is at most
3 hclk + 2 clk cycles (84 ns at 20 and 12 ns), and the minimum ``rst_n`` of
8 clk and 4 hclk cycles covers 3 hclk + 2 clk cycles at any ratio of the two
clocks, so ``request_seen`` is 0 when the reset ends. The bridge run's sweep
of a minimum ``rst_n`` over 24 clk cycles of a write and of a read, each
followed by a write in the first cycle after the reset, is the test for this
rule, and it passes on the mutant. A copy of the bench with a 36 ns
``rst_n`` in that sweep, shorter than the minimum, did not tell the mutant
apart either.

The arguments were read again against the RTL of commit 601e331, in which
the mutant check (``signoff run --only mutants``, 262 s) numbers the two
survivors 102 (``overlap_seen``, msc_tile_input.sv:209) and 103
(``core_ready``, msc_bridge_core.sv:57). ``msc_bridge_core`` has changed
since the argument for mutant 100 only in ``response_error``, which is not
on its path, so that argument stands as written. For mutant 102, the
reference input's buffer can now also leave LOADING on a first-marked beat
inside a reference, which moves the input to RECOVER as the other errors
do, and an abort from the tile input can leave a first reference loading
or ready, which keeps the buffer from being free. Neither gives a free
buffer in the RUN mode with ``first_seen`` set before an overlap tile has
taken a reference, so the argument stands. The monitors below were not
run again.

In a clean clone of commit f57c292 (``make ci``, 4 threads, 288 s for the
mutant check) the same two survive, now numbered 102
(``overlap_seen``, msc_tile_input.sv:211) and 103 (``core_ready``,
msc_bridge_core.sv:57), with 30 of 30 caught in all and 18 of 20 in the
control draw. The reference input's count of offered first beats changes
only which first reference an abort drops or keeps and how many first
beats are owed. It neither frees the buffer nor sets ``first_seen``, so the
argument for mutant 102 stands, and the bridge is unchanged.

To back these arguments, a copy of the RTL was given three monitors that
print a line in any cycle in which mutant 99, 100 or 110 would act
differently from the RTL. None printed in the 12 runs, while the framing run
raised ``later_error`` once.

In the form that the sign-off tool takes for kept mutants, the reasons read
as below. An entry keeps every mutant of its module out of the draw, so
these entries are not part of signoff/msc.toml::

    [[mutants.keep]]
    module = "msc_tile_input"
    reason = "overlap_seen can only differ from the RTL while no overlap tile has taken a reference in the exposure, when later_error cannot fire, and an exposure never ends with the input in DISCARD, WAIT_FIRST or RUN, so mutants 99 and 110 change no output"

    [[mutants.keep]]
    module = "msc_bridge_core"
    reason = "a request raised before rst_n is seen low by the end of any rst_n of the minimum length, so mutant 100 changes no output"

Figures
-------

The bench and coverage figures before the change come from a copy of the
checkout with the committed testbench. Both runs used 2 cores on a shared
machine, so the times vary by tens of seconds with the load. The 12 runs took
20.6 s of CPU before and 26.5 s after, although only the bridge run changed,
by 2,416 simulated clk cycles. The design check (with the bench rules) and
the gate simulation passed with the new testbench, the latter 24 of 24 items
in 408 s.

==============================  ===============================  ===============================
Figure                          Before                           After
==============================  ===============================  ===============================
mutants, all modules            28 of 30 (93.3%), 2 equivalent   29 of 30 (96.7%), 2 equivalent; 30 of 30 with the model check
mutants, control logic          17 of 20 (85.0%), 1 equivalent   17 of 20 (85.0%), 1 equivalent
survivors                       10, 20, 99, 100, 110             20, 99, 100, 110
bridge run                      42,732 clk cycles, 31 exposures  45,148 clk cycles, 61 exposures
lines, branches                 99.106%, 98.806%                 99.106%, 98.806%
bench check                     87 s                             144 s
coverage check                  89 s                             142 s
mutants check                   612 s                            676 s
==============================  ===============================  ===============================
