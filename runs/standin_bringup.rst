Stand-in bring-up
=================

The flow was first run on stand-in units (build/flow/standin, not committed)
with the real top, SRAM wrapper and synchronizers, 55,322 cells after
linking. It reached global placement and showed four faults in the scripts.

* ``dbInst swapMaster`` refuses a scan twin because the twin has two more
  pins (``ODB-0045 Failed(termSize) to swap``). ``scan.tcl`` now rebuilds each
  flop under its own name and copies its connections.
* The chain check counted an output port on a functional Q net as a second
  scan load. It now counts ``scan_out`` ports only.
* ``save_image`` writes nothing from a database read with ``read_db`` unless
  it is given ``-area``, and ``sta::max_fanout_violation_count`` crashed the
  session. The picture frames the die, and the summary leaves fanout out.
* The project SDC sources ``msc_func.sdc`` next to itself, which fails once
  ORFS copies it. Synthesis now gets a clocks-only SDC.

Timing-driven global placement took about 12 minutes at this size and kept
3,982 buffers from its own repair.
