Revision-B ECO
==============

Revision B changes the bank-conflict rule of the issue stage (see the
specification, "Issue stage and bank conflicts"). The patch in
eco/revision_b.patch is applied to a copy of the frozen RTL by
``make eco-rtl`` (in build/eco) and synthesized with the base block's ORFS
settings by ``make eco-synth``. ``make eco`` then edits the base block's
final database (eco/revision_b.tcl), and ``make eco-gds`` streams it. The
base block's files are read through a hash of their contents, never through
their own stage rules, so ``make eco BUILD_DIR=...`` runs on any built base
folder without rebuilding it. The runs below used a copy of build/expB in
build/eco-dev2/base, on 2 threads.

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
sdfrtp), each with a tie cell of its own.

ECO stage
---------

The stage runs the comparison on the base netlist, the revision-B netlist
and the database's net names, then edits the database in this order: the
loads of the substituted and dropped nets move to the new cells and ties,
the new registers (as scan flops) and gates are created and the changed
registers' pins are connected, the dropped registers leave their chains
and the block, and dead logic is swept. Each new cell is placed at the
centre of its neighbours, or beside the cell that it takes over from (see
Timing of the touched nets), and then handed to the nearest free spare or
dead gate of its function within ``REVB_SPARE_REACH``, nearest pairs first.
A reused cell is moved to the place of the cell that it serves. New
registers join the nearest leaf of their own clock, a leaf that lost all its
sinks first, and the chain after their nearest scan neighbour. Every other
cell is locked for legalization. The cells of the touched nets are then
sized, and the touched nets are routed in sessions of their own.

Cell budget
~~~~~~~~~~~

The sign-off counts cells by name against the base block's final database,
without fill, so a spare flop that takes a register's name counts as added
and the spare as removed. Spare flops therefore saved nothing, and the
leaves that they left behind were two of the emptied clock leaves. The
stage now keeps them for the clock tree (below) and gains the cells in two
other ways:

* a dead gate of the sweep is disconnected and kept where it stands, and
  serves a new gate of its function like a spare, under its old name;
* the constant 0 comes from the nearest spare tie, not from a new tie cell.

The edit on the copy of the base block (build/eco-dev2/base, a copy of
build/expB), from the stage's log::

    Moved 113 loads to the revision-B muxes and ties
    Patched 78 register pins, 45 new registers, 159 new gates
    Swept 97 cells of dead logic, 46 gates kept for reuse
    Spare tie spare_issue_0_tie gives constant 0, 174.3 um from the new tie's place
    61 spares used, 145 cells added
    Scan chains checked: 5422 flops in 9 chains

The 61 cells are 27 spare gates (186 to 596 um from the places of their
cells) and 34 dead gates. The 145 added cells are the 45 new registers and
100 gates.

==============================  ==========  ==========  ========
Figure (sign-off)               Before      Now         Budget
==============================  ==========  ==========  ========
cells_added                     163         145         150
cells_removed                   182         131         -
cells_resized                   0           0           -
cells_moved                     0           0           300
clock_tree changes              4           0           0
==============================  ==========  ==========  ========

Clock tree
~~~~~~~~~~

A clock cell whose leaf keeps no sink drops out of the tree, and the check
reports it as removed. With the spare flops left alone, one leaf of the
issue clock remains without sinks, because revision B drops every register
on it and adds only ``issue_single`` on that clock, which takes the other
emptied leaf. The stage hangs an unused spare flop on that leaf
(``spare_issue_19``, 450 um from the leaf's buffer), and only where the
spare's own leaf keeps another sink. No clock cell is added, moved or
resized, and the spare's new sink is covered by ``spare_*`` in the
[frozen] exceptions, whose reason now says so::

    Spare flop spare_issue_19 takes the empty leaf clknet_3_2_0_warp.issue.issue_clock, 449.7 um from its driver
    PASS  frozen       5 of 5 items passed, 69 s

Routing
~~~~~~~

Every net of the base block's final database carries its global-route
guides (54,207 of 54,207 signal nets), and the detailed router routes every
net with a guide. The earlier runs therefore routed the whole block again
(377,276 guides, track assignment of 190,220 vertical wires). That explains
marker counts of 8,624 to 5,765 for some 650 touched nets, and the stops on
reset pins of untouched registers (DRT-1231), whose nets the router took up
as well. Placement was not the cause: check_placement on the
edited database is clean, every cell but the new ones was LOCKED during
legalization (the DPL summary moves exactly the new cells), no new cell
lies in a blockage or a macro, and every new cell has its supplies.

The stage now writes the edit as DEF and routes in a second OpenROAD
session, which holds every untouched net as special wiring (the shapes of
its wire as special boxes), so that the router sees them only as
obstructions. It routes the touched nets alone, and their wires return to
the edited database through a dump of the wire decoder. On the copy::

    Holding 53145 nets as special wiring (770397 shapes), routing 1144
    [INFO DRT-0157] Number of guides:     14115

The router still leaves many markers among the touched nets, and they fall
slowly, at 1.5 to 3 minutes a round on 2 threads:

=============  ===========  =============  ================
Round          Whole block  437 nets held  1,144 nets held
=============  ===========  =============  ================
0              8,624        14,457         18,308
1              5,947        7,361          7,302
2              5,765        6,255          6,597
3              -            3,669          2,249
4              -            2,962          1,451
7              -            -              843
10             -            -              505
14             -            -              374
=============  ===========  =============  ================

Of the markers after round 1 of the 437-net run, 6,381 were shorts and 916
metal spacing, and every one involved a touched net (3,132 between touched
nets, 4,170 between a touched and a held net). Pin access is worked out for
each of the 346 kinds of cell alone (3,676 pins), not where a cell stands,
so a held wire can block the access points of a new cell. The third run
therefore also routes the 707 nets whose wires cross a new cell (within
2 um). That left the first rounds as they were and made the search rounds
converge faster. From round 12 on, however, the markers fell by only about
4% a round,
and the run was stopped at 374 markers after round 14. The stage has
therefore not yet written a routed database, and the cause of the slow
convergence is open.

The routed wires returned to the edited database with the hash of the DEF
that they were routed from, so an equal edit took them again instead of
routing anew.

That second session is gone. With the marker rounds of flow/eco_route.tcl
the stage routes in its own session, and it ended without a marker on the
second closing run's database (runs/eco_route.rst).

Timing of the touched nets
--------------------------

On the fourth closing run's final database the stage routed its 932
touched nets without a marker and then stopped on its own check::

    61 spares used, 146 cells added
    Touched nets: 4000 pins, worst setup slack -37.855 ns, worst hold slack -0.075 ns, 0 slew or capacitance misses
    [ERROR FLW-0100] Timing fails on the touched nets

The worst path starts at ``carry_valid``, an sdfrtp_1 that selects 51 muxes
and drives 0.34 pF with a 4.4 ns edge, and passes a mux2_1 with 0.47 pF, a
dead nor2_1 reused 262 um from its logic with 0.49 pF (13.6 ns edge) and an
inv_1 with 0.69 pF. The slew and capacitance count was 0 because the check
never ran: ``sta::with_output_to_variable`` takes the variable's name first,
so the report command itself was lost.

Changes
~~~~~~~

* A reused spare or dead gate is moved to the place of the new cell that it
  serves, so it counts as moved, not added, and no spare stands away from
  its logic. ``REVB_SPARE_REACH`` is 3,000 um, and 78 cells are reused
  instead of 61. Spare flops are left out as intended (their list had been
  filled twice, so three of them took new registers).
* A substitution mux is placed beside the pair register whose loads it
  takes over, and a carry register beside the mux that it feeds. At the
  centre of their neighbours the muxes stood between the pair registers and
  the issue stage, and the pair registers (sdfxtp_1 and _2) drove edges of
  up to 1.8 ns into them.
* A new register with more than ``REVB_FANOUT`` (16) loads gets a copy at
  the centre of each further group of them (3 copies of ``carry_valid`` and
  1 of ``sample_odd``), and a new gate's net of more loads is split behind
  buffers (4).
* With placement parasitics, each driver of a touched net whose loads see
  an edge over 0.4 ns steps up a drive strength until none does. Then
  ``repair_timing`` sizes every combinational cell of the paths through the
  touched nets with less than 0.3 ns of setup slack (functional mode), with
  every other instance held. The base block's registers and clock cells
  keep their masters.
* The stage routes as the timing ECO does: the edit session saves
  ``revision_b/session``, and each later session (eco/revision_b_route.tcl)
  routes once. After a clean route it extracts and checks the touched nets,
  and when they fail, a sizing session (eco/revision_b_size.tcl) sizes the
  cells of the failing paths on the extracted parasitics, repairs hold with
  buffers where a touched pin misses it, and the route runs again, up to
  ``REVB_SIZE_ROUNDS`` (2) times.
* The touched-net check reads setup and hold in the functional mode at both
  corners, hold also with ``scan_en`` free, and now counts the slew and
  capacitance misses of the touched pins.

============================================  ================  ================  =====
Stage (fourth closing run's base, 4 threads)  Placed, estimate  First route       Added
============================================  ================  ================  =====
as it was                                     -                 -37.855 / -0.075  146
reused cells moved, cells sized               -3.684 / -0.012   -9.729 / -0.565   126
muxes and carry registers anchored, buffers   -1.576 / +0.073   -8.539 / +0.049   142
carry_valid and sample_odd copied             -1.410 / +0.065   -5.110 / +0.051   134
============================================  ================  ================  =====

The figures are the worst setup and hold slack (ns) at the touched pins,
from placement parasitics before the route and from extraction after it.

Sizing after the route
~~~~~~~~~~~~~~~~~~~~~~

On the last run of the table, two sizing rounds on the extracted
parasitics, free to size any cell of a failing path, brought setup from
-5.110 to -4.097 and then -3.922 ns. Most of the 443 cells that they sized
belonged to the base block, and legalization moved most of those, so
cells_moved reached 367, over the ECO's 300. The sizing sessions now size
only the stage's own new and reused cells, and the same run then ended
with::

    cells_added 134
    cells_removed 121
    cells_resized 137
    cells_moved 139
    spares_used 78
    nets_rerouted 1709
    router_markers 0
    route_sessions 6
    sizing_rounds 2
    touched_setup_ns -4.327
    touched_hold_ns 0.051
    touched_scan_hold_ns 0.051
    touched_limit_misses 441
    [ERROR FLW-0100] Timing fails on the touched nets

=============================  ===============  ===============
Route (setup / hold, ns)       Any cell sized   Own cells sized
=============================  ===============  ===============
first                          -5.110 / +0.051  -5.110 / +0.051
after sizing round 1           -4.097 / +0.053  -4.327 / +0.051
after sizing round 2           -3.922 / +0.051  -4.327 / +0.051
cells_moved                    367              139
=============================  ===============  ===============

What is left
~~~~~~~~~~~~

The estimate before routing and the extracted result differ by 3.7 to 7 ns,
because the incremental global route detours the long touched nets. On the
third run of the table, the touched nets longer than 150 um in the issue and
coordinate stages had a median wire length of 1.08 times their half
perimeter but 1.90 at the 90th percentile, against 1.16 for the base nets of
the same region. The net of ``_50139_`` (3 pins, 398 um) had 2,478 um of
wire, and its guides already spanned 787 by 635 um. The guides come out the
same with ``-critical_nets_percentage 20``, which the incremental route does
not use. The worst path at the end of either variant runs from
``sample_odd_copy_1`` through the feather's blend to the base a21oi_4
``_52713_``, whose net ``_02437_`` now also feeds the patched D pin of
``warp.feather.out_data[0]``. Routed again, that net has 0.52 pF and a
5.4 ns edge.

The failing paths of the issue stage share one structure. In revision B the
clock gates of the coordinate stage follow the conflict of the entering
pair in the same cycle, so a path runs from the carry and pair registers
through the conflict check in the issue stage to the gates and the column
registers of the coordinate stage, about 800 um away. In revision A the
stall copies were registers beside the gates. After the first route of the
last run the worst such path (``carry_valid_copy_1`` to
``carry_valid_copy_3``) spent 2.0 ns in a copy driving 0.51 pF, 1.4 ns in
``_50139_`` (0.50 pF) and 1.6 ns in the o21bai_4 that feeds the four copies'
D pins (0.42 pF, 4 ns edge).

Checks
------

``signoff run signoff/msc_eco.toml -D base=build/eco-dev2/placed-check``
read the edited database before its route (the folder holds it as
revision_b/msc.odb and links the base block's final/ and lef/)::

    PASS  structure    7 of 7 items passed, 20 s
    PASS  frozen       5 of 5 items passed, 69 s
            note: clock_tree: frozen.except allows 87 changes
    ERROR goals        2 of 4 items passed, 0 s
            error bench_exposure_cycles: this run measured no figure bench_exposure_cycles
            error die_area_um2: this run measured no figure die_area_um2

In goals, cells_added (145, at most 150) and cells_moved (0, at most 300)
pass. The exposure and die-area rows need the bench and placement groups,
which this run left out.

The same database against the revision-B netlist and the patched RTL::

    PASS  rtl          6 of 6 items passed, 130 s
    ERROR equiv        5 of 6 items passed, 204 s
            error registers: 6 of 5422 registers' next states are undecided: warp.sampler.sample_pixel[14], warp.sampler.sample_pixel[1], warp.sampler.sample_pixel[3], warp.sampler.sample_pixel[4], warp.sampler.sample_pixel[5] and 1 more

The six undecided registers are the sampler output bits of the earlier
runs. Their next state is the bilinear interpolation, which the patch does
not touch but the two syntheses built differently. None is disproved, and
the rtl check, which compares the same netlist with the patched RTL, passes.

On the fourth closing run's base, the database of the last run's first
route, in a folder that holds it as revision_b/msc.odb and links the base
block's final/ and lef/, read::

    PASS  structure    7 of 7 items passed, 18 s
    PASS  frozen       5 of 5 items passed, 74 s
            note: clock_tree: frozen.except allows 89 changes
    FAIL  equiv        5 of 6 items passed, 77 s
            fail registers: 78 of 5428 registers' next states differ from the synthesised netlist: warp.issue.issue_ax[0], warp.issue.issue_ax[1], warp.issue.issue_ax[2], warp.issue.issue_ax[3], warp.issue.issue_ax[4] and 73 more
    ERROR goals        2 of 4 items passed, 0 s

In goals, cells_added (134, at most 150) and cells_moved (139, at most 300)
pass. The clock tree has no change, so the register copies are new sinks
within the exceptions. The failing registers are older than the timing
work. The unchanged stage's edit of the same base (its msc_placed.odb)
fails with the same 78, and 16 of the sampler's output bits are undecided:

=================================  =========
Registers that differ              Bits
=================================  =========
``warp.issue.issue_ax``            10
``warp.issue.issue_ay``            10
``warp.issue.issue_column``        4
``warp.issue.issue_last``          1
``warp.sampler.tap[].held``        32
``warp.sampler.tap[].held_ax``     10
``warp.sampler.tap[].held_ay``     10
``warp.sampler.tap_valid``         1
=================================  =========

They are the issued pair's fractional coordinates, four of its column bits
and its last flag, and what the sampler keeps of them, while ``issue_row``
and the other issue registers are proved. Run with 65,536 random patterns
instead of 4,096 on the same netlists, eco/cones.py wrote the same plan,
line for line, so the plan was not a chance match.

Cause
~~~~~

eco/cones.py plans the edit from the synthesized base netlist, but the
stage edits the final database, which also holds the cells that the flow
added after synthesis. Two kinds of them were edited wrongly:

* The clock tree stage copies a clock gate into every region where it has
  registers (``<gate>_region_N``). The plan gives
  ``warp.issue.issue_gate.gate`` the revision-B enable ``!hold``, but its
  copies for regions 17, 18 and 20 kept the revision-A enable
  ``!(stall_issue || hold)``. The registers clocked from those copies are
  exactly the failing issue registers. Those on the gate itself, among them
  ``issue_row`` and two column bits, were proved.
* ``move_loads`` moved a buffer whole unless it fed a scan link. The repair
  buffer ``place31269`` on ``warp.data_valid`` feeds ``tap_valid`` and the
  clock gates of both taps, so these took the feather's beat flag
  (``data_valid && (data_odd || data_pair)``) instead of ``data_valid``.
  Every tap register and ``tap_valid`` then differed.

Neither kind of cell is in the netlists that the simulation compares, so no
number of patterns could show the fault. The lines below are from the
netlist that the equiv check wrote from the unchanged stage's database, and
the last one from the revision-B netlist::

    differs registers warp.issue.issue_ax[0]
    sky130_fd_sc_hd__sdfxtp_1 \warp.issue.issue_ax[0]$_DFF_P_  (.D(\eco_warp.coordinate.pair_ax[0] ),
        .CLK(\clknet_1_1__leaf_warp.issue.issue_gate.gate_region_18_clk ));
    sky130_fd_sc_hd__sdlclkp_4 \warp.issue.issue_gate.gate  (.GATE(\eco_warp.issue.issue_gate.enable ),
    sky130_fd_sc_hd__sdlclkp_4 \warp.issue.issue_gate.gate_region_18  (.GATE(net31086),
    sky130_fd_sc_hd__buf_12 place31087 (.A(\warp.issue.issue_gate.enable ), .X(net31086));
    sky130_fd_sc_hd__nor2_2 _49813_ (.A(\warp.issue.stall_issue ), .B(net31354), .Y(\warp.issue.issue_gate.enable ));
    sky130_fd_sc_hd__buf_12 place31269 (.A(\eco_warp.data_valid ), .X(net31268));
    sky130_fd_sc_hd__sdfrtp_4 \warp.sampler.tap_valid$_DFF_PN0_  (.D(net31268),

    sky130_fd_sc_hd__sdlclkp_2 \warp.issue.issue_gate.gate (.GATE(\warp.issue.issue_gate.enable ))  inv_1 (.A(\warp.coordinate.hold ))

Fix
~~~

* A clock gate whose enable the plan changes passes the new connection to
  its region copies (three of the issue gate and one of the first tap's
  gate on this base).
* A buffer that feeds a register, a clock gate, a macro or a scan input,
  directly or through further buffers, stays on the old net, and only its
  logic loads move. A buffer that is left feeding dropped registers alone
  is swept with them.

The edit on the fourth closing run's base, from the stage's log::

    Moved 136 loads to the revision-B muxes and ties
    Patched 78 register pins and 4 clock gate copies, 45 new registers, 159 new gates
    Swept 90 cells of dead logic, 45 gates kept for reuse
    78 spares used, 126 cells added

``--only equiv`` on the edited database before its route (msc_placed.odb)::

    ERROR equiv        5 of 6 items passed, 207 s
            error registers: 5 of 5428 registers' next states are undecided: warp.sampler.sample_pixel[13], warp.sampler.sample_pixel[14], warp.sampler.sample_pixel[2], warp.sampler.sample_pixel[4], warp.sampler.sample_pixel[7]

The whole stage (``make eco``, 3 threads, 43 minutes) routed every session
without a marker and again stopped on the touched nets after two sizing
rounds::

    cells_added 134
    cells_moved 133
    touched_setup_ns -4.938
    touched_hold_ns 0.051
    touched_limit_misses 411
    [ERROR FLW-0100] Timing fails on the touched nets

The worst path still runs from ``carry_valid_copy_1`` through the conflict
check to ``carry_valid`` (see What is left). Its last routed database, held
as revision_b/msc.odb in a folder of its own, read::

    PASS  structure    7 of 7 items passed, 17 s
    PASS  frozen       5 of 5 items passed, 71 s
            note: clock_tree: frozen.except allows 89 changes
    ERROR equiv        5 of 6 items passed, 272 s
            error registers: 5 of 5428 registers' next states are undecided: warp.sampler.sample_pixel[13], warp.sampler.sample_pixel[14], warp.sampler.sample_pixel[2], warp.sampler.sample_pixel[4], warp.sampler.sample_pixel[7]
    ERROR goals        2 of 4 items passed, 0 s

==================================  ==========  ==========
Fourth closing run's base           Before fix  After fix
==================================  ==========  ==========
registers that differ (placed)      78          0
registers undecided (placed)        16          5
touched-net setup estimate (ns)     -1.410      -0.711
touched setup, last route (ns)      -4.327      -4.938
touched hold, last route (ns)       +0.051      +0.051
cells_added                         134         134
cells_moved                         139         133
==================================  ==========  ==========

In goals, cells_added (134, at most 150) and cells_moved (133, at most 300)
pass, and the exposure and die-area rows again lack their groups. The
before column of the route rows comes from the earlier run on 4 threads.
Setup at the last route is 0.6 ns worse than there. The worst
path ends in the same o21bai_4 that feeds ``carry_valid`` and its copies
(0.44 pF, 4.2 ns edge), and the difference has not been analysed.

The check gives its larger proof effort only when no point differs, so the
16 undecided bits before the fix had the smaller effort alone. The five that
remain are sampler output bits, as on build/expB. Their next state is the
bilinear interpolation, which neither the patch nor the edit touches, and
none is disproved, but the equiv check still fails on them. Without a
conflict limit, ABC proves them equal on the miter that the check leaves in
its equiv folder, for the placed and for the routed database::

    yosys-abc -c "read_aiger abc.rest.aig; strash; orpos; iprove; print_status"
    UNSATISFIABLE  Time =    86.42 sec
    Status = 1  Frames = -1   Cex is not defined.

That is a check of the project's own and does not change the verdict.

The same routed database against the patched RTL and under the revision-B
bench::

    PASS  rtl          6 of 6 items passed, 116 s
    PASS  gatesim      24 of 24 items passed, 90 s

Detoured nets and register copies
---------------------------------

With the equivalence fix, the last route of the stage missed setup by
4.938 ns. Its worst path, from ``carry_valid_copy_1`` to ``carry_valid``,
lost most of that in three kinds of net:

* Nets that the incremental global route had detoured. ``_68581_`` drove one
  load 423 um away over 2,229 um of wire (0.45 pF, so the nor2_8 behind it
  took 1.82 ns), and the repair buffer ``place26448``, whose net had gained
  one load of the stage, drove 2,653 um of wire for 425 um of half
  perimeter (0.56 pF). Of the 454 touched nets over 150 um, the median had
  1.08 times its half perimeter in wire, the 90th percentile 1.44 and the
  worst 6.25.
* The D net of ``carry_valid`` and its three copies, which stood at the
  centres of their load groups. The o21bai_4 ``eco_cell_92`` drove 920 um of
  half perimeter over 2,113 um of wire (0.44 pF, a 4.2 ns edge, 2.27 ns with
  the wire).
* The Q net of ``carry_valid_copy_1``, whose group held three muxes of the
  issue stage and eleven loads 500 to 700 um away (0.35 pF, 1.84 ns).
  Halving a group by count cut through the clusters of loads.

Changes
~~~~~~~

* After each incremental global route (the edit session's and each sizing
  session's), a touched net whose guides are longer than 1.5 times its
  guides before the edit (or its pins' half perimeter, for a new net) plus
  100 um gets one guide over its pins, widened by 20 um, on every routing
  layer. This is the timing ECO's rule and its ``ECO_DETOUR_`` settings.
  flow/eco_fix.tcl holds that code in its script body, not in procs, so
  eco/revision_b_procs.tcl repeats it.
* The issue stage stands in the 100 um channel between tile banks 2 and 3,
  and the coordinate stage just below bank 3, so most nets between them
  have pins round a bank's corner. The timing ECO keeps the guides of such
  a net, and that kept 74 of the 124 detoured nets, among them every
  detoured net of the worst paths. Such a net now gets the box of its pins
  less the gcells inside each macro, which leaves the router the way round
  the corner. A net whose box a macro spans from side to side (within a
  gcell) and a net on a macro pin keep their guides.
* A copied register and its copies stand beside the driver of their shared
  D net, so the D net is short and each Q net carries the distance to its
  group from the clock edge.
* A group of loads is cut at the widest gap that needs no more groups than
  an even cut, so the issue-stage loads of ``carry_valid`` form one group.
  The stage then split the loads of six new nets behind buffers instead of
  four, which added two cells.

The runs used build/msc, a copy of the fourth closing run's base, on 6
threads. From the edit sessions' logs::

    Register warp.issue.carry_valid$_DFFE_PN0P_ feeds 50 loads, now split over 4 registers at 1929 1136
    81 of them round a macro
    108 detoured nets given the box of their pins as guide

================================  ================  ================  ================
Stage                             Before            Box, copies       Box round macros
================================  ================  ================  ================
detoured nets given a box         -                 50 (74 kept)      108 (15 kept)
first route (setup / hold, ns)    -5.290 / +0.053   -5.264 / +0.048   -1.891 / +0.047
first route limit misses          429               449               306
last route (setup / hold, ns)     -4.938 / +0.051   -5.263 / +0.048   -
last route limit misses           411               413               -
setup TNS, slow (ns)              -142.490          -129.945          -
cells_added                       134               136               136
cells_moved                       133               124               -
router markers                    0                 0                 0
================================  ================  ================  ================

The last column's run was stopped in its second route session, after the
first sizing round (24 cells sized, setup unchanged at -1.891 ns, no hold
buffer), so it has no last route. Its cells_added is the count in the
session state after that round, and its markers are those of the first
route.

With the box alone, the carry register's paths improved (its worst path
after sizing was -2.53 ns, ``carry_valid`` to ``carry_x0[3]``), but the
kept nets still detoured, and ``carry_valid`` now stood beside its D driver,
600 um from its issue-stage group, with 2,012 um of wire on its Q net. The
worst path moved to the feather (``sample_odd_copy_1`` to
``out_data[1]``), where the base a21oi_4 ``_52708_`` drove 0.53 pF (5.6 ns
edge) over 3,160 um of wire for 1,028 um of half perimeter.

With the macros cut out of the box, the worst path at the first route
is::

    13    0.31    1.30    1.78    7.30 ^ warp.feather.sample_odd_copy_1$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_4)
     2    0.28    3.03    2.25   16.97 ^ _52713_/Y (sky130_fd_sc_hd__a21oi_4)
                  3.06    0.28   17.25 ^ warp.feather.out_data[0]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
                                 -1.89   slack (VIOLATED)

The base a21oi_4 ``_52713_`` of the feather's blend now also feeds the
patched D pin of ``out_data[0]``, 1,144 um away (net ``_02437_``), and the
stage sizes only its own cells. The same holds for ``_52708_`` and
``out_data[1]`` (-1.39 ns).

The structural path through the conflict check remains. Its worst instance
at the first route, ``carry_valid_copy_3`` through the issue stage to
``warp.coordinate.interpolation_gate.gate_region_22``, misses by 1.37 ns:
1.31 ns in the register, 1.25 ns in the mux behind it, 4.02 ns of base
logic in the issue stage, 2.81 ns in five new and reused gates that carry
the stall to the coordinate stage, and 1.92 ns in the base block's enable
gate and its repeaters to the gate copy.

Still open
~~~~~~~~~~

* The patched D pins of ``out_data[0]`` and ``out_data[1]`` hang on base
  nets of the blend 1,000 to 1,150 um away, whose a21oi_4 drivers the stage
  may not size. A buffer beside each driver that feeds only the register's
  D pin would take the long wire off the base gate. (Tried in the next
  section, where it removed these paths.)
* The route with the cut boxes converges more slowly. The first route
  session took 47 minutes against 10 with the plain boxes, because its
  eighth and ninth search rounds each spent about 10 minutes on one region,
  and the second route session (98 nets) was stopped in its fifth round
  after 21 minutes. Which nets hold those regions has not been found.
* The span test runs on the box widened by 20 um, so 9 nets beside a
  macro's edge that took a box with the plain rule (such as ``_15363_``,
  186 um of guides against 13 um) now keep their guides.

Buffers beside distant drivers, on the ninth closing run's base
---------------------------------------------------------------

The worst paths of the last section ended on the patched D pins of the
feather's ``out_data`` registers, which hang on base gates of the blend up
to 1,146 um away. The stage now gives every patched pin and every input of
its own cells that stands more than ``REVB_FAR_LOAD`` (400 um) from a base
driver a buffer (buf_8) beside that driver, farthest first and only while
the added cells stay ``REVB_CELL_RESERVE`` (4) short of the budget. Nine
nets took one, all of them ``out_data`` D pins::

    Net _02437_: 1 patched pins up to 1146 um from _52713_, buffered beside it
    Net _02444_: 1 patched pins up to 1031 um from _52708_, buffered beside it
    9 buffers beside distant drivers of patched pins

The stage also writes its database when the touched nets still miss after
the last sizing round, with a warning (FLW-0100), and leaves the verdict to
the sign-off. A second change lets the sizing free repair buffers of
clkbuf masters on data nets, since four clkbuf_2 repeaters carry the
coordinate stage's enable to its gate copies (1.5 ns of the worst path).

Both changes ran on copies of the ninth closing run's final database
(commit 547a06b), the first at commit 1b368fb on 8 threads in that run's
own folder, the second at commit 56b6e46 on 6 threads in a folder of its
own:

==========================================  =================  =================
Stage (ninth closing run's base)            1b368fb, 8 threads 56b6e46, 6 threads
==========================================  =================  =================
estimate before routing (setup / hold, ns)  -0.602 / +0.058    -0.453 / +0.058
first route                                 -1.571 / +0.050    -1.857 / +0.017
after sizing round 1, routed parasitics     -1.036             -1.046
second route                                -1.454 / +0.052    -1.671 / +0.017
after sizing round 2, routed parasitics     -0.937             -0.960
last route                                  -1.369 / +0.054    -1.571 / +0.016
touched pins over a slew or cap limit       265                254
cells_added                                 145                145
cells_moved                                 147                150
router markers                              0                  0
stage time                                  1 h 47 min         2 h 11 min
==========================================  =================  =================

The feather paths are gone from the worst list. What is left is the
structural path, from the carry and pair registers through the entry mux
and the issue stage's conflict logic to the coordinate stage's clock gates.
At the last route of the second run::

    14    0.15    0.65    1.31    6.91 ^ warp.issue.carry_valid_copy_3$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_4)
     4    0.26    0.35    1.21    8.13 v spare_coordinate_1/X (sky130_fd_sc_hd__mux2_8)
     1    0.14    0.81    0.66   13.22 ^ _68611_/Y (sky130_fd_sc_hd__nor2_8)
     3    0.10    1.13    1.07   14.81 ^ spare_output_12/Y (sky130_fd_sc_hd__a21oi_4)
                  0.13    0.00   15.98 ^ warp.coordinate.interpolation_gate.gate_region_22/CLK (sky130_fd_sc_hd__sdlclkp_4)
                                 -1.57   slack (VIOLATED)

(lines from the first run's first route, which has the same path). The gate
copy is clocked 1.6 ns before the carry register, as every clock gate of the
tree is, and the path crosses the 800 um between the issue and coordinate
stages twice. Each sizing round gains 0.5 ns on the routed parasitics, and
the reroute of the sized cells' nets gives most of it back. The second
run's sizing of the clkbuf repeaters did not show in the result, which lies
within the spread of the route from run to run.

The route sessions were slow again: the second route session of the first
run spent 65 minutes on 100 nets, 18 minutes of it in one search round on
one thread.

The first run's database was lost: ``make -o build/msc/revision_b/msc.odb
eco-gds``, meant to stream it without running the stage again, named the
target by a relative path where the rule names it by an absolute one, so
make deleted it and started the stage over (stopped at once). The
hand-off and sign-off of revision B therefore come from the second run.

Sign-off of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-gds``, then ``make eco-signoff``, ``make eco-equiv`` and the
project's checks of the patched block, in the second run's folder::

    PASS  frozen       5 of 5 items passed, 220 s
    FAIL  antenna      0 of 1 items passed, 102 s
            fail nets: 42 nets break an antenna rule: _02442_ on met3 at warp.feather.out_data[14]$_DFFE_PP_/D (ratio 1648.05, at most 400.00), ...
    FAIL  electrical   9 of 19 items passed, 132 s
            fail slew/func/ss_100C_1v60: 256 pins over; worst warp.issue.carry_x0[5]$_DFFE_PP_/D 2.717 ns (at most 0.5), ...
            fail capacitance/func/ss_100C_1v60: 5 pins over; worst warp.coordinate.pair_x0[11]$_SDFF_PP0_/Q 350.3 fF (at most 194.1), ...
    FAIL  slack        44 of 45 items passed, 134 s
            fail setup/func/ss_100C_1v60: -1.5831 ns (at least 0), warp.issue.carry_valid_copy_3$_DFFE_PN0P_/Q to warp.coordinate.coordinate_gate.gate_region_19/GATE; 60 of 12218 endpoints miss, by 48.98 ns in all
    FAIL  clocks       14 of 16 items passed, 225 s
            fail slew/func/tt_025C_1v80: 328.15 ps (at most 150), warp.issue.issue_single$_DFF_P_/CLK; 1 of 5432 pins over
    PASS  ir           2 of 2 items passed, 344 s
    ERROR equiv        5 of 6 items passed, 489 s
            error registers: 5 of 5428 registers' next states are undecided: warp.sampler.sample_pixel[13], warp.sampler.sample_pixel[14], warp.sampler.sample_pixel[2], warp.sampler.sample_pixel[4], warp.sampler.sample_pixel[7]
    PASS  rtl          6 of 6 items passed, 508 s
    PASS  lvs          10 of 10 items passed, 724 s
    PASS  drc          3 of 3 items passed, 1246 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL msc_eco (not signed off): 24 passed; failed: equiv, antenna, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

Hold is met at every corner (+0.017 ns at ff_n40C_1v95), and so are the
shift mode, the port budgets, the IR drop (0.131% on VPWR), DRC, LVS,
routing, the gate simulation under the revision-B bench and the rtl check
against the patched RTL. In goals, cells_added is 145 and cells_moved 150.
The lock check was not applicable in that folder, which has no locked
limits beside it. The five undecided bits are those of the earlier runs,
and ABC proves the check's own miter of them (``make eco-equiv``)::

    build/signoff/msc_eco/equiv/abc.rest:  i/o = 4485/ 2602  lat =    0  and =   3043  lev = 44
    UNSATISFIABLE  Time =    88.45 sec
    equiv_rest: PASS: the undecided points are equal

Of the project's own checks on the patched block, the scan shift passes
through all nine chains (642 to 682 flops on clk, 88 on hclk) and the
four-state check passes (8 of 8). The floorplan check passes the SRAMs'
places and orientations, pins and layers, and misses on chain balance::

    MISS  chain_balance          clk chains 642 to 682 flops (spread at most 13), hclk chain 88
    floorplan check: 34 passed, 1 failed

The patch removes 39 registers from their chains and stitches its 45 new
ones after their nearest scan neighbour, so the chains are no longer even.

The misses and their causes:

* Setup, the structural path above (60 endpoints, -48.98 ns in all).
* Slew and capacitance, on nets that the patch gives to base registers and
  gates with new loads far away. The pair registers of pixel 1 (sdfxtp_2)
  now also feed the carry registers, which stand beside the issue stage
  1,200 um away, so ``pair_x0[11]`` drives 350 fF with a 2.7 ns edge. The
  stage sizes neither base registers nor cells that are at their largest
  drive, and a buffer on each such net does not fit under the cell budget.
* Clock slew, at ``issue_single``, which takes the issue-clock leaf that
  the patch empties, 679 um from it, so that no buffer of the frozen tree is
  left without a sink.
* Antennas, 42 nets, since the revision-B stage runs no antenna repair.
  A diode on each net would take the added cells over 150.
* Equivalence, the five undecided bits, where the check cannot serve the
  design at its conflict limit.

Each stands in signoff/pending with its figure. The budget is the binding
limit of all but the last: 145 of the 150 cells are used by the patch
itself (126), the register copies (4), the fanout buffers (6) and the
buffers beside distant drivers (9).

What would close it
~~~~~~~~~~~~~~~~~~~

The specification's rule for revision B makes the stall a register, with
next stall ``stall ? conflict(pixel 1, next pixel) : conflict(pair
entering)``. The patch as written holds the generator with
``carry_valid && entering && single``, which follows the conflict of the
pair entering in the same cycle, because that was the smaller change. A
registered hold needs the conflict of the carried pixel with the next
pixel 0 one cycle early, from the D side of the pair registers in the
coordinate stage: a second conflict check (about 50 cells) and a select
between the held and the advancing pair. With 5 cells left under the
budget, that needs a smaller patch elsewhere first. The slew misses, the
antenna nets and the clock leaf of ``issue_single`` need cells or a
different placement of the carry registers too. None of this was run.

Not checked
-----------

The stage never wrote a database on the fourth closing run's base, so the
routing, timing, antenna, DRC, LVS and power groups ran only on the ninth
closing run's base (above). The rtl and gatesim checks were run on the
last routed database of each fixed stage only, not on the earlier edits.
The revision-B database comes from a stage run on a copy of the ninth
closing run's final database, not from the same ``make signoff`` as
revision A.

Neither run of Detoured nets and register copies wrote a database, so the
structure, frozen, equiv and goals groups were not run on them. The edit
itself is the same in both runs, because only the guides differ.
