Stream recovery, hresetn timing and scan-end repairs
====================================================

Bench runs of the RTL at commit e828158 (before) and at commit 601e331
(after), each case run alone with ``+test=recovery +case=NAME`` and the
whole set with ``signoff run signoff/msc.toml --only design,bench``. The
constraint and scan-end changes were tried on the twelfth closing run's
databases. The layout of these repairs is the thirteenth closing run
(runs/signoff_closing.rst).

Faults
------

Three faults were left in stream recovery by the first repairs
(runs/stream_bridge_repairs.rst, "Left open"), and two in the constraints
and the scan-end check:

* The skip of an aborted exposure's own first beat was one flag on each
  input. When two exposures aborted before the first of their tile 0s (or
  first references) had arrived, only one beat was skipped, and every
  later exposure was built from the tiles, or feathered with the reference,
  of the one before.
* Every abort freed the reference buffer. An exposure without overlap
  tiles that had loaded the next exposure's first reference lost it when it
  aborted, so the next exposure hung or took the reference after its own.
* ``s_ref_tuser = 1`` inside a loading reference was loaded as data. Only
  the misplaced ``s_ref_tlast`` about 780 beats later was seen, and the
  next exposure's first reference was lost.
* The constraints bounded ``hresetn`` by a 12 ns maximum delay and cut its
  hold check, so the release at its one-stage synchronizer was timed for
  neither recovery nor removal.
* The reset synchronizer named its flops ``stage[0]``, ``stage[1]`` and
  ``stage``. The scan-end exclusion and the floorplan and scan check both
  look for ``*first_stage*``, so neither kept a chain from ending on a
  reset synchronizer's first stage.

Repairs
-------

* Each input counts up to three first beats that it owes to aborted
  exposures (commit d568a26). An abort adds one, and each dropped first
  beat pays one.
* The reference input notes whether a first reference began after the
  exposure's tile 0 was taken. On an abort from the tile input it keeps
  such a reference, loading or loaded, for the next exposure, and drops
  one that began earlier. The framing table gives the source rule that
  makes the choice exact.
* A first-marked beat at the head of a loading reference is a reference
  error. It aborts an active exposure and stays at the head as the next
  first reference.
* ``hresetn`` carries the bus budget against hclk (9.0 ns, 10.0 ns in
  shift) and keeps its hold check, so recovery and removal are timed at
  its synchronizer (commit 81a9e9b). Its [[crossing]] entry for the
  functional mode is gone, since the sign-off takes an input with an input
  delay as synchronous.
* The reset synchronizer's first flop is ``first_stage`` (commit cb659ab).
  ``tests/cases/chain_on_reset_stage.tcl`` cuts a chain after
  ``core_reset.first_stage`` in a copy of the placed database and expects
  the check's ``chain_last_stage`` to fail.

Results
-------

The bench cases come from commit 601e331. Each failed on the old RTL::

    double_abort_tile       tile 3.0 beat 1 (x 2, y 0): data 0x5c68, expected 0x5967
    double_abort_reference  tile 3.0 beat 0 (x 0, y 0): data 0xd6c4, expected 0x708e
    kept_reference          exposure 1: 0 of 12 tiles after 60000 cycles
    reference_restart       tile 1.0 beat 0 (x 0, y 0): data 0x5d61, expected 0x1f2e

``dropped_reference`` (an exposure's own first reference, offered with its
plain tile 0, dropped when the exposure aborts in tile 1) passes on both
and guards the new keep rule. With the reference restart held behind tile
0, the old RTL also missed the abort bound::

    exposure 0: enc_ready still 0 6 cycles after the restart beat was taken and 199 after the last beat of its 1 tiles, the bound is 5

===============================  ==================  ==================
Check                            e828158 (before)    601e331 (after)
===============================  ==================  ==================
``double_abort_tile``            fails               passes, 1.6 s
``double_abort_reference``       fails               passes, 1.5 s
``kept_reference``, 4 variants   fails               passes, 3.5 s
``reference_restart``, 4         fails               passes, 3.3 s
``+test=recovery``               fails (new cases)   passes, 21.0 s
``+test=framing``                fails (new cases)   passes, 25.3 s
whole bench, revision A          43 s of runs        51 s of runs, passes
whole bench, revision B          not run             53 s of runs, passes
===============================  ==================  ==================

On the twelfth run's routed database, the new constraints give these
removal slacks at ``hresetn``'s synchronizer flop, where the old ones
timed nothing (``signoff run --only crossings,timing``)::

    fail removal/func/ss_100C_1v60: -0.55635 ns (at least 0), hresetn to bus_reset.stage$_DFF_PN0_/RESET_B
    fail removal/func/ff_n40C_1v95: -0.19173 ns (at least 0), hresetn to bus_reset.stage$_DFF_PN0_/RESET_B

The crossings check passed 10 of 10 items with the entry removed. The
flow's hold repair now sees the removal check, and the thirteenth run's
sign-off judges it.

On the eleventh run's placed database, a chain cut after
``core_reset.stage[0]`` passed the old check::

    MISS  chain_ends             ... {chain 5: chain stops at core_reset.stage[0]$_DFF_PN0_}
    pass  chain_last_stage       no chain ends on a synchronizer first stage: 0

On the thirteenth run's placed database (8 chains of 667 flops on clk, 87
on hclk, all checks passing), the new case fails the check as it should::

    case chain_on_reset_stage: disconnecting control.predictor.previous_position\[16\]$_DFF_P_/SCD
    MISS  chain_last_stage       no chain ends on a synchronizer first stage: 1 {chain 3 ends on core_reset.first_stage$_DFF_PN0_}

Left open
---------

* The limit of three owed beats on each input and the fourth abort are not
  tested. Nor is the edge of the keep rule: the cases start the kept
  reference 1,000 cycles after the encoder transfer and the dropped one in
  the cycle of tile 0.
* The abort bound of a reference restart is checked only in the variants
  that hold the tile source after tile 0. At full rate the last tile ends
  the exposure, and the check there is indirect.
* The new cases lengthen the bench runs further past the 40 s that the
  sign-off's configuration gives them, which slows the gate-level and
  mutant runs.
