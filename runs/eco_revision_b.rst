Revision-B ECO
==============

Revision B changes the bank-conflict rule of the issue stage (see the
specification, "Issue stage and bank conflicts"). The patch in
eco/revision_b.patch is applied to a copy of the frozen RTL by
``make eco-rtl`` (in build/eco) and synthesized with the base block's ORFS
settings by ``make eco-synth``. ``make eco`` then edits the base block's
final database (eco/revision_b.tcl), and ``make eco-gds`` streams it. The
top Makefile must include eco/eco.mk for these targets. The run below used
copies of the base block (build/expB) in build/eco-dev, on 2 threads.

Patched sources
---------------

The patch as first written changed the RTL only, so the testbench still
checked the revision-A schedule. It now also sets the testbench's
``REVISION`` to ``"B"``. The checks that need only the sources pass on the
patched copy::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 31 s
    figures: bench_exposure_cycles=22746

The revision-B netlist has 40,252 cells against 40,215 for revision A.

Cone comparison
---------------

Flat synthesis restructures the whole netlist when the RTL changes, so a
structural comparison of the two netlists matched almost nothing (28,673
gates to copy). eco/cones.py therefore compares the cones by function: both
netlists are simulated on 4,096 random patterns with the same values on
every register, macro output and port, and a net of the patched netlist is
taken from the database wherever a base net that the database still holds
has the same vector. Vectors with fewer than 1/64 ones or zeros are never
matched, because a wide AND matches any net that is nearly always 0. The
simulation only chooses what to reuse. The proof is the equivalence check.

Rules from the RTL cut the count further:

* the issue stage's loads of the pair registers move to a mux that selects
  the leftover pixel (44 muxes), so the conflict check and the bank
  addresses are reused as they stand;
* the feather's loads of the sampled pair move to the beat packer's mux
  (16 muxes), and its loads of ``data_valid`` and ``sample_valid`` move to
  the beat flags (2 cells), so the blend and the output position are reused;
* the stall copies of revision A become ``!enable && !hold`` of the clock
  gate that each one held (3 cells);
* the loads of the other registers that revision B drops are tied low,
  which turns the second-cycle bank address muxes into the first-cycle
  address;
* buffers of the patched netlist are not copied.

=========================================  ==========  =========
Comparison                                  Changed     To add
=========================================  ==========  =========
structural                                  -           28,718
functional                                  146 pins    2,414
with the pair and beat muxes                116 pins    401
with the dropped registers tied low         83 pins     337
with the stall copies as logic              83 pins     306
with delay cells as logic, not registers    60 pins     266
with the beat flags                         78 pins     219
without buffers                             78 pins     204
=========================================  ==========  =========

The 204 cells are 45 new registers, 65 muxes and flags, and 94 copied
gates and inverters. The copied gates serve the credit counter (27), the
bank read enables (11), the issue flags and the hold (11), and the new
registers' inputs (45). The delay cells had been taken for latches at
first, so each one was a register of its own name and never matched.

The base block has 60 spare cells (mux2, nand2, nor2, a21oi, inv and
sdfrtp), and the new cells include enough of each function to use all 60.
With every spare used, 144 cells and one tie cell would be added, within
the budget of 150.

ECO stage
---------

The stage runs the comparison on the base netlist, the revision-B netlist
and the database's net names, then edits the database in this order: the
loads of the substituted and dropped nets move to the new cells and ties,
the new registers (as scan flops) and gates are created and the changed
registers' pins are connected, the dropped registers leave their chains
and the block, and dead logic is swept. Each new cell is placed at the
centre of its neighbours and then handed to the nearest free spare of its
function within 600 um, nearest pairs first. New registers join the nearest
leaf of their own clock (the same clock-gate leaf where revision B keeps
the gate) and the chain after their nearest scan neighbour. Every other
cell is locked for legalization, and the touched nets are routed
incrementally.

The edit on the copy of the base block, from the stage's log and the
frozen check against the base block's final database::

    Moved 113 loads to the revision-B muxes and ties
    Patched 78 register pins, 45 new registers, 159 new gates
    Removed 39 registers
    Swept 97 cells of dead logic
    44 spares used, 163 cells added
    Scan chains checked: 5422 flops in 9 chains
    651 nets to route again

==============================  ==========  ========
Figure                          Edit        Budget
==============================  ==========  ========
cells_added                     163         150
cells_removed                   182         -
cells_resized                   0           -
cells_moved                     0           300
nets to route again             651         -
==============================  ==========  ========

The 16 unused spares lay further than 600 um from the cells that they could
take (the mux2 spares of the issue and output regions, the spare flops of
the output region and a few gates). The spares that were used lie 109 to
566 um from the places of their cells.

Routing
~~~~~~~

The incremental global route first crashed in ``global_route
-end_incremental`` (a segmentation fault in ``updateDirtyRoutes``), because
the sweep had destroyed nets that were marked for rerouting. The stage now
removes the nets left without pins only after the incremental route ends,
and the global route then passes.

The detailed route has not yet ended without markers. Its first attempt
stopped on two pins of untouched control registers::

    [ERROR DRT-1231] Pin control.predictor.row_prediction_y\[19\]$_DFF_PN0_/RESET_B does not have access point
    [ERROR DRT-1231] Pin control.registers.reference_error_count\[10\]$_DFFE_PN0P_/RESET_B does not have access point

The stage takes the wires off such nets and starts again (up to
``REVB_ROUTE_ATTEMPTS``). In an earlier run of the same edit with fewer
spares used, the third attempt reached the search rounds, with 8,624
markers after round 0, 5,947 after round 1 and 5,765 after round 2, at
about three minutes a round. It was stopped there. Those counts are far
above what some 600 rerouted nets should leave, so the route behaves like the timing
ECO's trial, where the router worked over the whole block.

In the run recorded here the second attempt also stopped (on
``source.reference_input.reference_abort$_DFF_PN0_/RESET_B``), and the
third was in its first search round when the record was written, so the
stage wrote no routed database, netlist, GDS or change report. Every pin
that stopped the router is a reset pin. The 12 new registers with a reset
take it from ``control.bridge_core.rst_n``, the root of the reset tree,
whose only other loads are two buffers, so the reroute of that net crosses
the block. Taking the reset, the scan enable and other buffered nets from
the nearest leaf of their buffer tree is the next change to try.

Checks
------

``signoff run signoff/msc_eco.toml --only equiv,frozen,structure,goals``
read the edited database before its route (``-D base=`` a folder that holds
it as revision_b/msc.odb)::

    PASS  structure    7 of 7 items passed, 19 s
    FAIL  frozen       4 of 5 items passed, 78 s
            fail clock_tree: 8 changes: clk_balance_27835454 (removed), clk_balance_30235478 (removed), clk_balance_54835724 (removed), clk_balance_57135747 (removed), clkbuf_3_2_0_warp.issue.issue_clock (removed) and 3 more
    ERROR equiv        5 of 6 items passed, 256 s
            error registers: 6 of 5422 registers' next states are undecided: warp.sampler.sample_pixel[14], warp.sampler.sample_pixel[1], warp.sampler.sample_pixel[3], warp.sampler.sample_pixel[4], warp.sampler.sample_pixel[5] and 1 more
    FAIL  goals        1 of 4 items passed, 0 s
            fail cells_added: 163 (at most 150)

Every register of the edit but six is proved against the revision-B
netlist. The six are sampler output bits, whose next state is the
bilinear interpolation, which the patch does not touch but the two
syntheses built differently. They are undecided, not disproved.

The clock tree lost no cell, but eight of its cells now drive leaves whose
sinks were all dropped registers, so the check counts them as removed. The
stage now hands each such leaf to the nearest new register of its clock
before the others are clocked. That change has not been run.

The goals row for cells_moved passed (0). Its rows for the exposure and the
die area read no figure in a run restricted to these groups.

A second equivalence run with ten times the time-outs left the same six
registers undecided (222 s), so the time-outs are not what stops the proof.
The rtl check compares the same netlist with the patched RTL, register by
register, and passes::

    PASS  rtl          6 of 6 items passed, 175 s

The gate simulations run every bench run on the revision-B netlist and on
the edited block's netlist, and pass::

    PASS  gatesim      24 of 24 items passed, 112 s

Not checked
-----------

The stage has not yet run to its end. The edited database was checked for
structure, equivalence, the rtl comparison, the gate simulations and the
frozen items before its route. Routing, timing, electrical rules, antennas,
DRC, LVS and power of the edited block have not been checked, and
``make eco-gds`` has not been run. The budget of 150 added
cells is not met (163), and the six undecided registers and the clock-tree
finding above are open. The leaf rule for empty clock leaves was added after
the run and is untested.
