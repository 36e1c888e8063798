Closing run of revision A
=========================

One ``make signoff`` from a clean clone of commit 77af0cf, with an empty
build folder and the 8 threads pinned in the flow. It carries the inward
reference read ports, the regional clock trees, the chain ends at their
pins, the SRAM drivers at their pins, the 30% slew margin and the route gate
at -0.05 ns with a 0.1 ns setup margin in the repair at global route.

Two earlier starts of the same closing run were stopped. The first (commit
f6353ae) had every clk gate at the trunk end, which overflowed global
routing in the central channel on the same floorplan (runs/clock_regions.rst).
The second (commit adcd382) stopped at the route gate::

    [ERROR FLW-0051] Timing at global route (setup -0.054 ns, hold 0.006 ns) is too far off to route

Its repair at global route had ended at +0.007 ns, and the full route and
antenna diodes after it took 0.06 ns from the feather and correlator-fit
paths, so the repair now keeps a 0.1 ns margin (``ROUTE_SETUP_MARGIN``).

Stages
------

=============  ======  ===========  ==========  =========  ====  ===
Stage          cells   utilization  setup (ss)  hold (ff)  slew  cap
=============  ======  ===========  ==========  =========  ====  ===
floorplan      40,256  48.03%       -           -          -     -
global_place   49,637  50.58%       -0.327 ns   +0.001 ns  653   322
detail_place   50,930  50.98%       +0.077 ns   +0.056 ns  0     0
cts            54,315  51.90%       +0.042 ns   +0.028 ns  23    0
route, global  -       -            -0.028 ns   +0.010 ns  167   0
=============  ======  ===========  ==========  =========  ====  ===

Setup at global place and floorplan is read with ideal clocks and before
repair. Global routing ended without overflow after 19 congestion rounds
(3,634,098 um, against 3,586,385 um for the signed block), and the antenna
repair put 2,152 diodes in five rounds. The gate passed::

    setup_wns_slow_ns -0.028
    hold_wns_fast_ns 0.010
    slew_violations 167

The worst path is still the reference read register to the feather::

    Startpoint: reference_bank[0].memory.port1_read_data[31]$_DFF_P_
    1    0.02    0.24    1.37    8.93 v hold37445/X (sky130_fd_sc_hd__dlygate4sd3_1)
    Endpoint: warp.feather.out_data[14]$_DFFE_PP_
                                 -0.03   slack (VIOLATED)

Hold repair after the tree put a 1.37 ns delay cell on the read register's
net, which the feather's blend shares with a hold-critical load. The blend
itself takes about 8 ns at ss.

Clock tree
----------

The tree took 599 delay cells on clk and 42 on hclk, against 914 and 42 on
the signed block, with a balance target of 6.376 ns. ``scripts/clock_tree.tcl``
on the clock-tree database (placement estimate, after repair) gives::

    clk    slow      5334   6.291   6.513   7.132   0.842  +0.749  +0.293
    clk    fast      5334   2.478   2.588   2.855   0.376  +0.265  +0.131

so the flop skew is 0.842 ns at ss and the port-1 clock pins of the SRAMs
lie up to 0.749 ns after the mean, over the script's 0.5 ns bound. The
port-1 pins sit inside the regions whose early leaves the balance raises,
and the repair after the balance moves the tree further. This is worse than
the signed block's tree on its own placement (0.320 ns) and is open.

Detailed route
--------------

The detailed route ran its 30 rounds in 1 h 50 min on 8 threads (other
runs shared the machine), with the markers falling from 56,987 to 263 in
round 16, jumping to 1,010 and ending at 182::

    56987 41572 37461 9610 3970 3036 2036 1401 944 722 565 541 489 380 307
    307 263 1010 541 366 334 302 276 276 242 697 375 194 182 182

In round 10 the markers lay in the centre of the tile block's cross
(x 1,200 to 1,400 um, y 900 to 1,100 um), where the trunk end, the gate
root and the 32 region roots sit, 451 of them on met1 and 110 on met2,
mostly shorts. The region roots crowd the pin access there, so they should
be spread along their regions' directions. The route stage's own figures
on the extracted parasitics, with scan_en free as the flow leaves it, are::

    setup_wns_slow_ns -0.360
    setup_tns_slow_ns -72.758
    hold_wns_fast_ns -0.034
    slew_violations 274
    [INFO ANT-0002] Found 120 net violations.

doc/layout_closing_route.png (flow/picture.tcl on this run's route
database) shows the logic gathered on the west side between the turned
reference banks, round the tile block and in the east strip, and the
south-east quarter still nearly empty.

The worst setup endpoints are SCE pins reached from scan_en at the
functional period, which neither sign-off mode times. The antenna check
found 120 nets against 191 on the signed block.

ECO stage
---------

The ECO stage read 60 marker nets and 306 clock pins over 0.20 ns at ss,
so the tree stage did not meet the clock slew limit after routing (the
leaves of 16 sinks within 50 um were judged on the placement estimate).
It then regrouped the slow leaves and repaired on the extracted parasitics,
and with every unchanged cell locked it reported::

    ECO: 321 cells added, 321 resized, 0 neighbours moved
    ECO: 1124 nets to route again

The 321 added cells are 123 clock buffers for the slow leaves, 44 slew
buffers and the repair's buffers; 147 cells were resized by the slew repair
and 241 by the setup repair. The detailed route of the 1,124 nets then
stopped five times on DRT-1010 (a non-orthogonal piece of old wire), each
time on fewer nets, whose wires the stage takes off before the next
attempt::

    Taking the wires off 83 nets that stopped the router: ...
    Taking the wires off 45 nets that stopped the router: ...
    Taking the wires off 23 nets that stopped the router: ...
    Taking the wires off 16 nets that stopped the router: ...
    [ERROR FLW-0058] Detailed routing of the ECO failed: DRT-1010

The nets named are mostly neighbours of resized cells and SRAM input nets.
The run stopped there, after 3 h 45 min. The cause turned out to be the
stage's own extraction before the route, which reorders the wires in
memory, not the resized pins (runs/eco_route.rst).

What was not run
----------------

Because the ECO stage failed, the final database, the GDS, the whole
sign-off run and the project's checks on the final database did not run,
and signoff/pending keeps the last whole run's figures with the closing
run's state.

Second closing run
==================

One ``make signoff`` from a clean clone of commit b79dd9b (build folder
8 threads, 11:31 to 13:53). It adds the copied clock
gates and spread region roots (runs/clock_gate_copies.rst), and the timing
ECO stage that reads the route stage's SPEF and repairs setup in the
functional mode (runs/eco_route.rst). A start from commit 3639764 was
stopped at global placement when the ECO stage's setup repair on scan
enable paths was found.

Stages
------

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
detail_place          50.98%       +0.077 ns     +0.056 ns    0       0
cts                   51.97%       +0.156 ns     +0.042 ns    0       0
route, global         -            -0.017 ns     +0.033 ns    55      2
route, extracted      -            -0.140 ns     -0.014 ns    191     0
eco_fix, before       -            -0.032 ns     -0.014 ns    191     0
eco_fix, after        -            -3.900 ns     -0.047 ns    373     14
====================  ===========  ============  ===========  ======  ======

The route and ECO rows are read on the extracted parasitics; the route row
with ``scan_en`` free as the flow leaves it, the ECO rows in the functional
mode. Global routing ended without overflow after 13 rounds, and the
antenna repair put 2,022 diodes in five rounds. The only setup miss at the
gate was ``warp.feather.blend_bank`` to ``warp.feather.out_data[15]``.

The tree took 949 delay cells on clk (599 in the first closing run). On the
placement estimate the flops arrive at 5.150 ns on average, within 0.299 ns
of each other, and the worst SRAM pin lies +0.493 ns from the mean
(``scripts/clock_tree.tcl`` on the tree database: PASS).

Detailed route
--------------

The detailed route ended without a marker after 14 rounds, in about 35 minutes::

    55400 37638 34158 7275 1386 659 297 199 139 106 37 19 19 0

The trunk end, which held all 182 markers of the first closing run, now
has only the trunk's last buffer beside it.

ECO stage
---------

The stage found 379 clock pins over 0.20 ns at ss and reported::

    Before the ECO: setup -0.032 ns, hold -0.014 ns, 191 slew and 0 capacitance violations
    Added 128 clock buffers for slow clock sinks
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 84 hold buffers.
    ECO: 258 cells added, 132 resized, 0 neighbours moved
    ECO: 819 nets to route again

Its route stopped twice on DRT-1231 (reset pins of untouched registers),
each time taking the wires off one reset net, and then fell from 8,289
markers to 3,456 by round 8, where it stayed to round 30 with rounds of
no measurable time. The two antenna rounds (176, then 20 nets) ended at
3,456 markers as well. The stage's own figures after the ECO::

    After the ECO: setup -3.900 ns, hold -0.047 ns, 373 slew and 14 capacitance violations
    After the ECO: 9 clock pins over 0.20 ns at the slow corner

The setup miss is one net: the slew repair put a clkbuf_1 (``wire37112``) on
a long wire of the correlator's fit, which then drove 0.25 pF with a
4.6 ns edge. With the SPEF loaded, the resizer has no parasitics for the
nets that it makes, so it sized the buffer for no load. The 14 capacitance
misses are such buffers too.

Sign-off
--------

``signoff run signoff/msc.toml --record``::

    SIGNOFF OPEN msc (not signed off): 24 passed; open: antenna, slack, clocks, electrical

==============  =====================================================================
Group           Result
==============  =====================================================================
slack           setup -3.902 ns at ss (16 of 12,166 endpoints, the buffer above);
                hold -0.046 ns at ff (8 endpoints, correlator scan inputs)
electrical      373 pins over the slew limit at ss (worst 4.63 ns), 14 over
                capacitance (worst 253 fF on ``wire37135``)
clocks          clock slew met at tt; port skew 0.689 ns on
                ``control.predictor.has_predecessor`` (at most 0.5), which an ECO
                clock buffer delayed
antenna         4 nets (worst ratio 1,380 on a gate copy's SCE net); 153 after the
                route stage
routing, drc,   pass; the GDS is DRC and LVS clean although the ECO's router kept
lvs             3,456 markers of its own
others          pass: bench, equiv, rtl, structure, crossings, gatesim, coverage,
                mutants, placement, grid, macros, power (134.9 mW), ir (0.13% per
                rail), parasitics, corners, sdc, constrained, exceptions, goals
==============  =====================================================================

The same sign-off on the route stage's database, before any ECO (final
stage run on it by hand, so it is no closing run), gave setup -0.035 ns
(reference bank to feather, 1 endpoint), hold -0.013 ns (3 endpoints), 191
slew misses at ss, 264 clock pins over 150 ps at tt (worst 278 ps) and 153
antenna nets, with every other group passing.

The project's checks on the final database: the scan shift passes through
all nine chains, the four-state check passes, utilization is 52.47% at
the end, and ``make clock-report`` fails::

    clk    slow      5334   4.932   5.215   5.908   0.976  +0.407  +0.692

because the ECO's clock buffers raised ``has_predecessor`` to +0.692 ns
from the mean (bound 0.5 ns) and widened the flop skew to 0.976 ns.

What followed
-------------

The ECO's route now takes the wires off the nets of markers that it left,
which ended at 0 markers on a copy of this run's database (commit e553e45).
A third closing run from that commit was stopped in its detailed route,
because its timing ECO would repeat this run's clkbuf_1: its stages up to
the route are the same as this run's. The ECO stage now sizes up drivers
instead of buffering (commit 6750bae, runs/eco_route.rst). The port-skew
miss shows that the clock buffers for slow pins must not add a stage in
front of port registers, which is not fixed.

Third closing run
=================

One ``make signoff`` from a clean clone of commit aed1251 (build folder
8 threads, from 18:54). It adds the tree stage's leaf
regrouping and x2 delay cells with the SRAM pin rule
(runs/clock_leaf_slew.rst), and the timing ECO with one detailed route per
session, split buffers and two edit rounds (runs/eco_route.rst). Two
earlier starts, from commits f91c0f2 and a0488d7, were stopped in their
first stages when the changes of the next commit were found on copies of
the second closing run's databases.

Stages
------

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
detail_place          50.98%       +0.077 ns     +0.056 ns    0       0
cts                   51.98%       +0.143 ns     +0.046 ns    0       0
route, global         -            +0.014 ns     +0.039 ns    0       0
eco_fix, before       -            -0.020 ns     -0.038 ns    94      0
eco_fix, round 1      -            +0.057 ns     +0.043 ns    22      0
eco_fix, round 2      -            +0.074 ns     +0.049 ns    22      0
====================  ===========  ============  ===========  ======  ======

The ECO rows are the stage's own figures on the flow's extraction, setup in
the functional mode. The tree stage regrouped 355 register clock pins over
0.16 ns on the estimate behind 58 leaf buffers, and balancing took 893
delay cells on clk. Global routing ended without overflow, and the
detailed route without a marker after 13 rounds::

    55499 37169 34698 7266 1522 498 163 73 15 15 11 11 0

Before the ECO, 37 register clock pins were over 0.20 ns at ss (379 in the
second closing run) and 158 nets broke the antenna rule.

ECO stage
---------

=========================  =============  ============
Figure                     edit round 1   edit round 2
=========================  =============  ============
data drivers sized         185            31
nets split                 106            17
clock buffers added        4              0
hold buffers               53             5
cells added / resized      163 / 187      22 / 31
nets routed again          721            125
route sessions             5              3
antenna nets after rounds  190, 16, 2, 1  11, 2, 0
=========================  =============  ============

The first route session stopped on DRT-1231 at
``source.tile_input.overlap_seen``'s reset pin, as on the earlier copies,
and every later session ended with 0 markers.

The final stage then stopped::

    Instance and net share the name eco_split_037126
    [ERROR FLW-0072] 115 instances share a name with a net

``insert_buffer`` appends the same number to the buffer's and the net's
name, and the split buffers used one stem for both. The split nets now have
a stem of their own (commit 5b3463d), and a fourth closing run from that
commit was started (from 20:41).

To read the block before the fourth run ends, the stopped run was finished
by hand: the 115 split nets of its ECO database were renamed to the new
stem, and ``make signoff`` went on from the final stage in the same build
folder. This is no closing run. ``signoff run signoff/msc.toml --record``
on it::

    SIGNOFF FAIL msc (not signed off): 24 passed; failed: antenna, clocks; open: slack, electrical

``antenna`` and ``clocks`` failed only because their pending rows had
nothing left under them: no net breaks the antenna rule, every register
clock pin is within 150 ps at tt_025C_1v80, and every port register is
within its bound. DRC, LVS, routing, IR, power, equivalence and the logic
checks pass. Open:

* slack: setup -0.322 ns at ss_100C_1v60 on one endpoint,
  ``warp.sampler.sample_pixel[5]`` to ``warp.feather.out_data[7]``; hold met;
* electrical: 244 pins over the 0.5 ns slew limit at ss (5 at tt, 3 at ff),
  worst 1.64 ns on the three loads of ``eco_split_037125``, a split buffer
  that drives 433 fF with a 0.98 ns edge, and a row of antenna diodes on
  one net at 0.75 ns.

``make clock-report`` on the same final database (by hand; the project's
checks did not run after the failed sign-off) reads at ss: flops at 5.007
to 5.645 ns, mean 5.270 ns, flop skew 0.638 ns, worst SRAM pin -0.113 ns
and worst port register +0.220 ns from the mean, within the 0.5 ns bound
(``clock_tree: PASS``; 0.976 ns of skew and a port register at +0.692 ns in
the second closing run).

The ECO stage had read 22 slew misses and setup +0.074 ns there. Its own
figures were wrong for the split nets. Where a split buffer and a split net
share a name, the SPEF reader takes the net's inner nodes for pins of the
buffer, and the net loses its wire. Read by hand with the stage's own SPEF,
the database gave 1,001 such warnings::

    [WARNING STA-1652] .../eco_fix/parasitics/slow.spef line 470593, pin eco_split_037028:80 not found.

and a 0.052 ns edge at ``eco_split_037125/X``, where sign-off, after the
rename, reads 0.98 ns. So neither the second edit round nor the stage's
last figures saw these nets. The split also moves every load of a net
behind one buf_8 halfway along, which leaves a long wire to a weaker driver
where the loads lie far apart.

Fourth closing run
==================

One ``make signoff`` from a clean clone of commit 5b3463d (build folder
8 threads, 20:41 to 22:40). It differs from the third
closing run only in the split nets' names.

Stages
------

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
detail_place          50.98%       +0.077 ns     +0.056 ns    0       0
cts                   51.98%       +0.143 ns     +0.046 ns    0       0
route, global         -            +0.014 ns     +0.039 ns    0       0
eco_fix, before       -            +0.027 ns     -0.035 ns    95      0
eco_fix, round 1      -            -0.057 ns     +0.042 ns    273     0
eco_fix, round 2      -            +0.010 ns     +0.049 ns    130     0
sign-off              52.51%       +0.009 ns     +0.050 ns    130     0
====================  ===========  ============  ===========  ======  ======

The tree and global route equal the third run's. The detailed route ended
without a marker after 21 rounds, with one marker from round 12 to 20::

    55690 37120 35474 6878 1362 279 116 26 7 7 7 1 1 1 1 1 1 1 1 1 0

and it left 155 antenna nets. The ECO rows are the stage's figures on the
flow's extraction, now read with every split net's wire. The first round
split 102 nets and sized 186 drivers (161 cells added, 186 resized, 720
nets routed again), and its split buffers raised the slew misses from 95 to
273. The second round sized 81 drivers and split 40 nets (47 cells added,
82 resized, 244 nets). Every one of the eight route sessions ended with 0
markers, with no DRT-1231 stop this time, and the antenna rounds left 2
nets after the first round and 1 after the second.

Sign-off
--------

``signoff run signoff/msc.toml --record``::

    SIGNOFF FAIL msc (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical

``slack`` and ``clocks`` failed only on their pending rows, which had
nothing left under them. Setup is met in both modes at every corner
(+0.009 ns at ss_100C_1v60 on ``source.correlator.fit.best_x[1]`` to
``fit.value[7]``, +0.439 ns in the shift mode), hold is met (+0.050 ns at
ff_n40C_1v95), every register clock pin is within the 150 ps clock slew
limit at tt_025C_1v80 (worst 125.6 ps), and the worst port register of clk
is 0.207 ns from the mean. DRC (236 rules), LVS, routing, IR (0.131% on
VPWR, 0.125% on VGND), power (134.4 mW), equivalence and every logic check
pass. Open:

* electrical: 130 pins over the 0.5 ns slew limit at ss_100C_1v60, 24 at
  tt_025C_1v80 and 1 at ff_n40C_1v95, worst 1.266 ns at ``_55452_/A2``. Most
  are rows of antenna diodes on long nets, such as the 11 diodes at 0.91 ns
  on the net of ``sram_input_buffer33551/A``.
* antenna: net31707 on met1 at ``source.reference_input.skid.entry[91]``,
  ratio 505.5 against 400.

The two pending rows of slack and clocks are removed, and the other two now
hold this run's figures. The project's own checks did not run after the
failed sign-off, so they ran by hand on the same final database, with
``make project-checks``.
All of them pass:

=====================  =================================================================
Check                  Result on the fourth closing run's final database
=====================  =================================================================
utilization            48.03% at the floorplan, 52.51% at the end (cells, taps, macros)
scan shift             9 of 9 chains shift through (8 of 666 flops on clk, 88 on hclk)
four-state             8 of 8 control outputs known after reset
clock tree             clk at ss: flops 4.956 to 5.618 ns, mean 5.256 ns, flop skew
                       0.661 ns, SRAM pins -0.108 to +0.096 ns and port registers up to
                       +0.208 ns from the mean; ``clock_tree: PASS``
=====================  =================================================================

Not met among the tree's aims: the flop skew (0.661 ns after routing and
the ECO, aim 0.4 ns), the delay cells (893, aim a few hundred) and the mean
insertion (5.256 ns, aim 5.0 ns).


Fifth closing run
=================

One ``make signoff`` from a clean clone of commit d20fa21 (build folder
8 threads, 00:23 to 02:42). It differs from the fourth
closing run in the route stage's 500 um wire bound, the ECO's chained
split buffers and its five antenna rounds (runs/route_long_wires.rst).

Stages
------

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
detail_place          50.98%       +0.077 ns     +0.056 ns    0       0
cts                   51.98%       +0.143 ns     +0.046 ns    0       0
route, global         -            -0.033 ns     +0.042 ns    0       0
eco_fix, before       -            -0.077 ns     -0.010 ns    0       0
eco_fix, round 1      -            +0.018 ns     +0.030 ns    24      0
eco_fix, round 2      -            -2.128 ns     +0.051 ns    16      1
sign-off              52.68%       -2.133 ns     +0.051 ns    16      1
====================  ===========  ============  ===========  ======  ======

The synthesis, placement and tree equal the fourth run's. The wire bound
put 1,188 buffers on 976 nets at global route (755 long wires), and the
detailed route ended without a marker after 11 rounds::

    57204 38222 35640 7315 1818 603 352 218 75 33 0

On the flow's extraction the route left no net over the slew limit, where
the fourth run's left 95 pins. The ECO's first round split 12 nets and sized
104 drivers (66 cells added, 423 nets routed again), the second split 6 and
sized 30 (13 added, 103 nets). Every route session ended with 0 markers,
and the five antenna rounds of each edit round went from 278 to 3 nets and
from 10 to 1.

The second round moved ``_53822_`` and ``_53826_`` while resizing them, and
the incremental global route sent their net, 40 um long, 1,814 um round the
correlator (runs/eco_route.rst, "Detoured incremental routes"). That one
net made the setup miss and most of the slew misses below.

Sign-off
--------

``signoff run signoff/msc.toml --record``::

    SIGNOFF FAIL msc (not signed off): 25 passed; failed: slack; open: antenna, electrical

* slack: setup -2.133 ns at ss_100C_1v60 in the functional mode, from
  ``source.correlator.fit.best_x[1]`` to ``fit.value[13]`` through the
  detoured net; 4 of 12,166 endpoints miss, by 2.29 ns in all, and the
  other three (``fit.value[7]``, ``[4]``, ``[6]``) by 0.04 to 0.07 ns.
  Hold is met (+0.051 ns at ff_n40C_1v95), and the shift mode is met
  (+0.369 ns).
* electrical: 16 pins over the 0.5 ns slew limit at ss_100C_1v60, 2 at
  tt_025C_1v80 and 2 at ff_n40C_1v95, and one pin over its capacitance
  limit (``_53822_/Y``, 298.7 fF against 131.8 fF). Apart from the detoured
  net and the gate after it, the misses are within 0.021 ns of the limit:
  a clock net of region 19 (0.521 ns) and the end of a split chain on a
  scan-enable net (0.502 ns).
* antenna: net29296 on met1 at ``_68389_/B1``, ratio 430.5 against 400,
  which the ECO's last round passed with ``check_antennas``.

Clock slew (122.9 ps worst at tt_025C_1v80), port registers (0.199 ns
from the mean at ss), DRC (236 rules), LVS, routing, IR (0.131% on VPWR,
0.125% on VGND), power (134.8 mW), equivalence and every logic check pass.

The ECO's detour guides were then run by hand on this run's route database
(runs/eco_route.rst). A sixth closing run from commit de2b523, which has
them, was stopped in its route stage for lack of time in its session, and
has no figures.

Seventh closing run
===================

One ``make signoff`` from a clean clone of commit 0df1c26 (8 threads, 05:07
to 07:25, about 2 h 20 min). It differs from the fifth closing run in the
ECO alone: detour guides (runs/eco_route.rst, "Detoured incremental
routes"), split buffers by groups of loads, antenna rounds that stop when
the same nets come back, buffers on the antenna pins that they leave, and
three edit rounds (runs/eco_route.rst, "Load groups, antenna buffers and a
third edit round"). The sixth closing run (de2b523) was stopped in its
route stage. The commit that emptied the pending list calls this run the
sixth, counting finished runs only.

Stages
------

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
detail_place          50.98%       +0.077 ns     +0.056 ns    0       0
cts                   51.98%       +0.143 ns     +0.046 ns    0       0
route, global         -            -0.033 ns     +0.042 ns    0       0
eco_fix, before       -            -0.066 ns     -0.012 ns    11      0
eco_fix, round 1      -            -0.024 ns     +0.031 ns    5       0
eco_fix, round 2      -            +0.010 ns     +0.051 ns    2       0
eco_fix, round 3      -            +0.009 ns     +0.051 ns    0       0
sign-off              52.68%       +0.008 ns     +0.050 ns    0       0
====================  ===========  ============  ===========  ======  ======

The ECO rows are the flow's own extraction. Synthesis, placement, the tree
and the global route gave the fifth run's figures. The detailed route did
not: it took 13 rounds instead of 11 and read -0.307 ns where the fifth
run's read -0.083 ns, on the same thread count::

    57176 37613 36518 7635 1950 793 371 237 128 112 44 5 0

The ECO's first round split 8 nets with 16 buffers and sized 104 drivers
(70 cells added, 414 nets routed again, 13 detoured nets given the box of
their pins). Its antenna rounds went from 159 nets to 12, 2 and 0. The
second round split 3 nets (6 added, 23 resized), its antenna round took 2
nets to 0, and the third split one net and left no violation. Every route
session ended with 0 markers. The route stopped twice at its start on
``net29395`` (DRT-1231), whose wires the session then took off.

Sign-off
--------

``signoff run signoff/msc.toml --record``::

    SIGNOFF FAIL msc (not signed off): 26 passed; failed: antenna, electrical
    FAIL  electrical   19 of 20 items passed, 138 s
            fail pending/*: nothing fails under the pending row msc:electrical: remove the row
    FAIL  antenna      1 of 2 items passed, 161 s
            fail pending/*: nothing fails under the pending row msc:antenna: remove the row

Every check of the block passed. The two groups failed only because
signoff/pending still listed them: no pin is over the slew, capacitance or
fanout limit at any corner (worst slew 0.338 ns at
``tile_bank[1].memory.macro/addr1[0]`` at ss), and no net breaks an antenna
rule. The pending list was emptied after this run.

==========================  ==========================================
Figure                      Seventh closing run
==========================  ==========================================
setup, ss, func             +0.008 ns (correlator fit)
hold, ff, func              +0.050 ns
setup, ss, shift            +0.310 ns
clock slew, tt              125.4 ps (at most 150)
port registers, ss, clk     0.205 ns from the mean (at most 0.5)
clock arrival, ss, clk      5.274 ns mean, flop skew 0.622 ns
slew, ss                    0 pins over, worst 0.338 ns
antenna                     0 nets
DRC, LVS                    clean
IR drop                     0.131%
power (workload, tt)        134.8 mW
utilization                 52.68%
==========================  ==========================================

The same final database was then judged again by ``signoff run
signoff/msc.toml`` from a clone of commit 547a06b, whose pending list is
empty and whose testbench prints the output-trace digest, with the seventh
run's build folder as its build/. This is a second judgement of one layout,
not a closing run::

    SIGNOFF PASS msc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks ran on the seventh run's final database with
``make project-checks``: all nine scan chains shift through (8 of 666 flops
on clk, 1 of 88 on hclk), the four-state check passes, and utilization is
48.03% at the floorplan and 52.68% at the end.

Ninth closing run
=================

One ``make signoff`` from a clean clone of commit 547a06b (8 threads, 07:27
to 09:37, 2 h 10 min), with the pending list empty. It differs from the
seventh closing run in the ECO's handling of clock nets over the slew limit
and of the diodes of buffered antenna pins (commit dd80510), neither of
which this run needed, and in the testbench's output-trace digest. An
eighth run from dd80510 was stopped in its ECO stage, since its checkout
still held the stale pending rows.

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
detail_place          50.98%       +0.077 ns     +0.056 ns    0       0
cts                   51.98%       +0.143 ns     +0.046 ns    0       0
route, global         -            -0.000 ns     +0.041 ns    0       0
eco_fix, before       -            -0.080 ns     -0.034 ns    4       0
eco_fix, round 1      -            +0.011 ns     +0.047 ns    6       0
eco_fix, round 2      -            +0.012 ns     +0.051 ns    0       0
eco_fix, round 3      -            +0.012 ns     +0.051 ns    0       0
sign-off              52.68%       +0.009 ns     +0.051 ns    0       0
====================  ===========  ============  ===========  ======  ======

The global route read -0.000 ns where the seventh run's read -0.033 ns from
the same tree, and the detailed route again took 13 rounds to 0 markers::

    57215 38057 36164 7329 1752 508 233 111 38 28 10 10 0

The ECO's first round split 9 nets with 13 buffers and sized 104 drivers
(63 cells added, 16 detoured nets given the box of their pins), and its
antenna rounds went from 156 nets to 10, 3 and 0. The second split 4 nets
(10 added, 19 resized), and the third, started by 28 clock pins over
0.20 ns at the slow corner, resized one cell. Every route session ended
with 0 markers.

``signoff run signoff/msc.toml --record``::

    SIGNOFF PASS msc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==========================  ==========================================
Figure                      Ninth closing run
==========================  ==========================================
setup, ss, func             +0.009 ns (reference bank 1 to feather)
hold, ff, func              +0.051 ns
setup, ss, shift            +0.360 ns
clock slew, tt              125.0 ps (at most 150)
port registers, ss, clk     0.202 ns from the mean (at most 0.5)
clock arrival, ss, clk      5.249 ns mean, flop skew 0.578 ns
slew, ss                    0 pins over, worst 0.337 ns
antenna                     0 nets
DRC, LVS                    clean
IR drop                     0.131% on VPWR, 0.125% on VGND
power (workload, tt)        134.7 mW
utilization                 48.03% at the floorplan, 52.68% at the end
==========================  ==========================================

``make signoff`` then ran the project's own checks on the same database:
all nine scan chains shift through (8 of 666 flops on clk, 1 of 88 on
hclk), the four-state check and the clock-tree report pass (SRAM pins
within 0.227 ns and port registers within 0.202 ns of the clk mean at the
slow corner). The scan shift simulation prints three messages of the SRAM
model, ``port 1 reads word 0 while port 0 writes it`` on reference bank 0,
because the shifted pattern drives the banks' inputs at random; the seventh
run's check printed the same three, and the check does not read the SRAM.

Release bars
------------

``signoff run signoff/msc.toml --release`` ran from the checkout at commit
56b6e46 on the ninth closing run's build, with the locked limits beside it
(22 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS msc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command on signoff/msc_eco.toml, from the same checkout with the
pending list of commit 63e0fe9, on the revision-B build of
runs/eco_revision_b.rst, fails on the items that the list holds::

    FAIL  slack        44 of 45 items passed, 119 s
            fail setup/func/ss_100C_1v60: -1.5831 ns (at least 0), ... [open: -1.583 ns at ss_100C_1v60, 60 endpoints ...
    SIGNOFF FAIL msc_eco (not signed off): 26 passed; failed: equiv, antenna, slack, clocks, electrical; not applicable: rebuilt, levels, faults

On the revision-B build of the run ``eco_revision_b_leaves``, from that
run's folder with the pending rows of this commit (no locked limits lie
beside that checkout, so lock was not applicable), the clock slew passes
and the same four groups fail::

    SIGNOFF FAIL msc_eco (not signed off): 26 passed; failed: equiv, antenna, slack, electrical; not applicable: lock, rebuilt, levels, faults

Repeat at commit 8e9d646
========================

One ``make signoff`` from a clean clone of commit 8e9d646 (8 threads,
19:50 to 21:32, stopped in the timing ECO), the first with the revision-B
stage and sign-off in the target. Its base flow is the ninth closing run's:
from 547a06b to 8e9d646 only the Makefile's signoff target, the project's
own check scripts, the CI script and documents changed. It did not reach
the revision-B part.

Synthesis, floorplan, power grid, scan, global and detailed placement and
the spare cells wrote the same logs as the ninth run's, but for times and
paths. The clock tree stage did not: flow/clock_groups.tcl printed its
regrouped leaf nets in another order, and the timing repair of the route
stage then found 829 failing endpoints where the ninth run found 821::

    < [INFO RSZ-0094] Found 829 endpoints with setup violations.
    > [INFO RSZ-0094] Found 821 endpoints with setup violations.

regroup_slow_leaves walks ``[lsort -unique $nets]``, a list of database
handles, whose text holds the object's address. Its order, and with it the
names of the new leaf buffers, can change from one process to the next, so
the flow is not repeatable to the byte from the clock tree on. The same
kind of sort stands in flow/eco_fix.tcl and flow/eco_route.tcl. Sorting by
object name would fix it, but the base flow is frozen with the signed-off
database, so the change waits for the next closing run.

The timing ECO went on to its second edit round (the first ended at
-0.035 ns setup, +0.042 ns hold, 5 slew pins, 4 antenna nets), and its
eighth route session, with one net over the antenna rule, stopped on a
crash inside the global router's antenna repair::

    Session 8: 1 nets over the antenna rule, 0 before
    [INFO GRT-0012] Found 3 antenna violations.
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...
     5# grt::RepairAntennas::repairAntennas(odb::dbMTerm*) in /usr/local/bin/openroad.bin
    Segmentation fault      ECO_LAST_SESSION=... openroad -no_splash -threads 8 -exit flow/$script.tcl
    make: *** [Makefile:130: .../eco_fix/msc.odb] Error 139

The ninth run's ECO ran the same repair (flow/eco_session.tcl) on 279,
25 and 7 violations without a crash. The fault is in the tool (OpenROAD's
antenna repair placing a diode), and this run met it because it had taken
another path from the clock tree on. The run wrote no final database and
no sign-off, and revision A stays signed off from the ninth closing run.

Tenth closing run
=================

One ``make signoff`` on a clean clone (8 threads), the first whose clock
tree and timing ECO walk their lists by object name. It started at commit
ebe051c at 11:43 and stopped at 13:57 in the timing ECO on the crash of the
repeat at 8e9d646. Its cause was then found (below), the fix was pulled into
the same checkout (commit 6aa3bbe), and ``make signoff`` went on at 14:10.
The stamps, which hash their inputs' content, kept every stage up to the
route stage, whose inputs 6aa3bbe does not change, and the timing ECO ran
again from its first edit round. The base block's final database was
written at 14:55, and the sign-off and the project's checks ended at 15:20.

Repeatable order
----------------

regroup_slow_leaves (flow/clock_groups.tcl), the slow-driver sizing of
flow/eco_fix.tcl, marker_nets of flow/eco_route.tcl and three loops of the
revision-B edit sorted lists of handles, whose text holds the object's
address. They now sort by object name. A second clean clone of the same
commit, run on 8 threads beside the first (``make route``, then
``make final`` at commit 697c23a, whose flow is the same as 6aa3bbe's),
wrote the same databases, byte for byte, at every stage up to the final
one::

    stage          sha256 (first 12), both clones
    synth          f7da0de3773a
    detail_place   96e5cd70baba
    spares         06107bbed81c
    cts            3a967a143115
    route          8f2a9d8b64b0
    eco_fix        177edf3b3c71
    final          177edf3b3c71  (DEF fd58178ccb9b, netlist 057367428df1)

The SPEF files differ only in their ``*DATE`` line, and the detailed route
took the same 16 rounds to 0 markers in both::

    57343 37974 36090 7984 1557 515 211 106 27 9 4 1 1 1 1 0

So ``make`` builds the signed-off revision-A database again from the
committed files. Before and after the fix, the first clone's first four
route sessions of the timing ECO also routed the same 434, 1,219, 150 and
26 nets and found the same 162, 16, 2 and 2 nets over the antenna rule.
Up to the spare cells, the
databases are those of the ninth closing run's; from the clock tree on they
differ, since the ninth run's order of leaf nets was the order of that
process's addresses.

The crash in the antenna repair
-------------------------------

The timing ECO's fifth route session stopped in OpenROAD's antenna repair,
as the repeat at 8e9d646 had::

    Session 5: 4 nets over the antenna rule, 0 before
    Antenna repair, round 1
    [INFO GRT-0012] Found 4 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, ...

Run again from its saved state, the session crashed in the same way, and
so did ``repair_antennas`` alone on the block as the session's detailed
route left it. The block held 1,470 diodes numbered up to ANTENNA_1475, since the
second edit round had buffered two antenna pins and removed six diodes from
their nets. With every ``ANTENNA_`` diode renamed first, the same repair
inserted 12 diodes named ANTENNA_1 to ANTENNA_12, so the repair names a new
diode by the count of such instances plus one, and with gaps in the
numbers that name was taken and the instance was never created. The route
session now numbers the diodes 1 to N again before each repair
(close_diode_numbers in flow/eco_route.tcl). On the same block the repair
then inserted ANTENNA_1471 to ANTENNA_1482 without a crash, and in the run
the first three repairs renumbered no diode and the fifth session's 290.

Run
---

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
cts                   51.98%       +0.143 ns     +0.046 ns    0       0
route, global         -            -0.033 ns     +0.040 ns    0       0
eco_fix, before       -            -0.093 ns     -0.013 ns    13      0
eco_fix, round 1      -            -0.018 ns     +0.049 ns    6       0
eco_fix, round 2      -            +0.006 ns     +0.052 ns    4       0
eco_fix, round 3      -            +0.006 ns     +0.052 ns    0       0
sign-off              52.68%       +0.004 ns     +0.052 ns    0       0
====================  ===========  ============  ===========  ======  ======

The ECO's first round sized 106 drivers and split 9 nets with 17 buffers
(71 cells added, 14 detoured nets given the box of their pins), and its
antenna rounds went from 162 nets to 16, 2 and 2. The second buffered the
two pins that diodes could not protect, split 4 nets (8 cells added, 21
resized) and left 0 antenna nets after one repair. The third resized 4
cells. Every route session ended with 0 markers.

``signoff run signoff/msc.toml --record``::

    SIGNOFF PASS msc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==========================  ==========================================
Figure                      Tenth closing run
==========================  ==========================================
setup, ss, func             +0.004 ns (reference bank 1 to feather)
hold, ff, func              +0.052 ns
setup, ss, shift            +0.316 ns
clock slew, tt              123.3 ps (at most 150)
port registers, ss, clk     0.213 ns from the mean (at most 0.5)
clock arrival, ss, clk      5.260 ns mean, flop skew 0.642 ns
slew, ss                    0 pins over
antenna                     0 nets
DRC, LVS                    clean
IR drop                     0.131% on VPWR, 0.125% on VGND
power (workload, tt)        134.7 mW
utilization                 48.03% at the floorplan, 52.68% at the end
==========================  ==========================================

``make signoff`` then ran the project's own checks on the same database:
all nine scan chains shift through (8 of 666 flops on clk, 1 of 88 on
hclk), with the same three messages of the SRAM model as the ninth run's,
the four-state check passes, and the clock-tree report gives the clk mean
at 5.259 ns (4.987 to 5.629 ns, flop skew 0.642 ns) at the slow corner,
the SRAM pins within -0.131 and +0.198 ns and the port registers within
0.214 ns of it. The clock tree stage again added 893 delay cells on clk.
``make signoff`` went on to the revision-B part; see runs/eco_revision_b.rst.

Release bars of the tenth run
-----------------------------

``signoff run signoff/msc.toml --release`` ran from the checkout at commit
2208ce7 on the tenth closing run's build, with the locked limits beside it
(about 20 minutes, 18 of them in the DRC deck)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1080 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS msc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Eleventh closing run
====================

One ``make signoff-run project-checks`` on the checkout at commit f37a535
(8 threads, from 00:41), the base part of ``make signoff``. It
differs from the tenth closing run in the RTL repairs of stream recovery,
the bridge response and the hclk reset release
(runs/stream_bridge_repairs.rst), and in the power grid's pins. Two
earlier starts of the same run, at commits 94f6d5f and affa0ae, were
stopped during synthesis and global placement when the bench found the
error count fault and the unobservable term; their stages were built again
from synthesis, since the RTL had changed.

Power-grid feed
---------------

The tenth run's power-grid stage made every met5 strap a block pin along
its whole length, and the sign-off's IR check fed each rail over those
pins. met5 is the top metal, so the chip can reach the straps only where
they meet the block edge, and that figure (0.131% on VPWR) was about ten
times too low. The straps now run to the west and east die edges
(``-extend_to_boundary``), and each rail's pins are 4.8 um squares at those
ends, 38 a rail::

    VPWR: 38 pins at met5 strap ends
    VGND: 38 pins at met5 strap ends

The sign-off feeds each net over its block pins on their highest layer, so
it now feeds the grid at the strap ends only.

Run
---

====================  ===========  ============  ===========  ======  ======
Stage                 utilization  setup (ss)    hold (ff)    slew    cap
====================  ===========  ============  ===========  ======  ======
floorplan             48.01%       -             -            -       -
detail_place          51.02%       +0.020 ns     +0.058 ns    0       0
cts                   52.00%       +0.108 ns     +0.040 ns    4       0
route, global         -            +0.070 ns     +0.032 ns    -       -
eco_fix, before       -            +0.222 ns     -0.004 ns    10      1
====================  ===========  ============  ===========  ======  ======

The placed and routed figures up to the global route are the flow's own,
with the repair margins; ``eco_fix, before`` is the timing ECO's reading of
the routed block on the extracted parasitics in the sign-off's modes. The
detailed route reached 0 markers in 17 rounds (01:37 to about 02:50)::

    56948 38946 35781 6927 1790 779 471 359 346 263 72 23 11 11 1 1 0

The route stage's own summary reads -0.403 ns at ss; its failing endpoints
are the SCE pins of the predictor's position registers, reached from
``scan_en`` at the functional period with ``scan_en`` free, which neither
sign-off mode times.

IR drop with the edge feed
--------------------------

The sign-off's IR check needs the final database and the workload's power,
so the edge feed was first judged by the flow's own ``analyze_power_grid``
on the route stage's database (a session of its own, 4 threads), with the
placement checks' settings: the ff_n40C_1v95 corner, the timer's default
activity, and each SRAM at its Liberty power plus the specification's
6 mW::

    SRAM power for IR analysis: 10.62 mW each
    Total power      : 2.86e-01 W
    Worstcase IR drop: 7.92e-02 V     (VPWR)
    Worstcase IR drop: 7.24e-02 V     (VGND)

That is 4.4% on VPWR and 4.0% on VGND of 1.8 V, above the 3% limit, at
about twice the workload's power in the tenth run's sign-off (134.7 mW at
tt_025C_1v80). The drop rises steadily from the west edge (7 to 22 mV) to
the east edge (44 to 79 mV), as if the grid were fed from the west alone.
Three more sessions on the same database showed that the analysis does not
use the east pins::

    pins kept                          worst drop on VPWR
    all 38                             79.2 mV
    19 west                            79.2 mV
    19 east                            12.5 mV, "Using bump pattern ... 140um"
    19 west, 19 east moved 20 um in    79.2 mV

With the east pins alone it fell back to a pattern of bumps over the whole
block, and with the west pins present it gave the figure of the west pins
alone. The cause in ``analyze_power_grid`` was not found. The 4.4% is
therefore the drop of a feed from the west ends only, an upper bound for the
feed at both ends. The sign-off's figure, on the final database at the
workload's power, is not yet measured, and whether the sign-off's IR check
takes both edges was not seen.
