CI gate on the global placement
===============================

The first run of ``make ci`` on a clean checkout (LANES = 8, 48,223 cells in
the Yosys report, core 2628.0 x 2099.8 um at 48.00%) passed lock, design,
bench (16 of 16 items) and mutants (2 of 2 items, 207 s), then failed in two
places.

The placement gate, run by hand on the global-placement database of the
run before, found the buffers that timing-driven placement adds on no
supply net::

    MISS 43100 supply pins are on no net

Global placement now runs ``global_connect`` before it saves the database,
and detailed placement runs it before its grid checks. Cell legality is
judged only from detailed placement on, since a global placement is not
legal by design.

The floorplan check then failed on the north banks::

    MISS  core_edges  pin edges at least 40 um from the core edge ...
          {grid_bank[0].memory/macro north 39.9} {grid_bank[1].memory/macro north 39.9}
          {reference_bank[1].memory/macro north 39.9}

The 6.9 um snap of each SRAM's top edge rounded to the nearest line, so the
channel came out 0.1 um short. Banks on the north channel now round down and
the bank on the south channel rounds up.

The four-state check's negative case also failed there, because it looked
for the CTRL.ENABLE register under a ``/`` that synthesis no longer keeps
once small modules are flattened. Its pattern now takes either separator.

The next run of ``.ci/run`` on a clean checkout, with an empty HOME, passed
in 27 minutes: lock, design, bench, coverage and mutants, the gate, the
early sign-off (lock, exceptions, constrained, sdc and placement), the
floorplan check (36 passed) and its negative case, and the scan and reset
checks with theirs.

=======================  ==========  ===========
Item                     First run   After fix
=======================  ==========  ===========
supply pins on no net    43,100      0
north edge channel       39.9 um     at least 40 um (check passes)
floorplan check          1 miss      36 passed
make ci                  failed      passed, 27 minutes
=======================  ==========  ===========
