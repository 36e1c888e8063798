Detailed route of the ECO stages
================================

The closing run's timing ECO stage (runs/signoff_closing.rst) stopped five
times at the start of its detailed route::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(726.03, 1470.5) end=(725.42, 1473.9), layer met4 on net sram_input33557
    [ERROR FLW-0058] Detailed routing of the ECO failed: DRT-1010

Each start took the wires off the nets named (83, 45, 23 and 16 of them)
and found others. The runs below used a copy of that run's routed database
(route/msc.odb, written by the route stage before its own extraction) on 4
to 8 threads.

Cause
-----

The router's reader, not the wires, was at fault. Read alone and routed
with one search round, the database started from its own markers::

    Completing 80% with 182 violations.

With ``extract_corners`` run first in the same session, as the ECO stage
did to time its repairs, the same command stopped at 20% of the first round
with DRT-1010 on net25745. Extraction reorders the wires in memory, and the
router then reads some paths as diagonals.

A first try took the wires off the 1,916 nets whose wires hold a point with
an extension (every net that the router had named was among them) and
extracted as before. The first round then counted 399,230 violations by
90%, because the router took up every net of the block again, and the run
was stopped.

The stage now reads the route stage's SPEF (``route/parasitics``) and
never extracts before its detailed route. The same ECO (1,124 nets, 321
cells added) then started without an error, and its first round ended
with 17,805 markers, about half of them met1 shorts. The markers stood
at 21,322 two rounds later, and the run was stopped.

Scope of the repair
-------------------

The stage repaired setup with ``scan_en`` free at the 12 ns period, as the
flow SDC leaves it::

    [INFO RSZ-0094] Found 1514 endpoints with setup violations.
        final |       0 |     241 |        0 |     65 |     0 |    +0.1% |   -0.487 | ...  | reference_bank\[0\].memory.port0_read_data\[15\]$_DFF_P_/SCE

Every endpoint was a scan enable pin, which sign-off never times at 12 ns
(the functional mode holds ``scan_en`` at 0, and the shift mode runs at
40 ns). Setup is now read and repaired with ``scan_en`` and ``scan_mode``
at 0, and hold with them free:

==============================  ===============  ====================
Figure (closing run's block)    scan_en free     functional mode
==============================  ===============  ====================
setup before the ECO            -0.331 ns        -0.105 ns
setup endpoints repaired        1,514            4
cells added                     321              256
cells resized                   321              151
nets routed again               1,124            862
markers after the first round   17,805           20,579
==============================  ===============  ====================

Of the 256 added cells, 123 are clock buffers for 306 clock pins over
0.20 ns, 89 are hold buffers and 44 are slew buffers.

Taking the wires off the nets that cross a new or resized cell on met1 or
met2 as well (3,245 more nets) raised the first round to 28,982 markers,
so the timing ECO stage does not do it.

Sizing instead of buffering
---------------------------

The stage now sizes up the driver of every data net over 0.4 ns (the
0.5 ns limit less the 20% margin) to the next drive strength of its
function, instead of ``repair_design``, and repairs setup without
buffering, cloning or buffer removal, so every routed net keeps its wires
and its SPEF. On the second closing run's route database (by hand, 5
threads)::

    Sizing round 1: 195 drivers of nets over 0.400 ns sized up
    Sizing round 2: 5 drivers of nets over 0.400 ns sized up
    Sizing round 3: 0 drivers of nets over 0.400 ns sized up
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 84 hold buffers.
    ECO: 212 cells added, 202 resized, 0 neighbours moved

Its first route stalled at 4,482 markers, and each marker round took the
wires off the same 1,806 nets and stalled again at 5,283. With the clock
drivers sized too (139 cells added, 282 resized) the first route stalled
at 3,819 and each round took the wires off the same 1,513 nets and stalled
at 3,819 again. Both runs were stopped. The marker round that ended at 0
markers (above) ran in a fresh session on the saved database, while these
rounds run in the session of the first route, and they repeat it exactly,
so the router seems to keep some state between routes of one session. The
marker rounds should run in a session of their own, which the stage does
not do yet.

Revision-B stage
----------------

The revision-B stage routes its touched nets in a second session, with
every other net held as special wiring (runs/eco_revision_b.rst), and had
stopped at 374 markers after 14 rounds. Routing in the same session instead,
with an incremental global route opened before the edits and the shared
loop of ``flow/eco_route.tcl``, was tried on the copy of the flat block:

* ``global_route -end_incremental`` first stopped with a segmentation fault
  in ``GlobalRouter::updateDirtyRoutes``, because the stage had destroyed
  nets (a replaced tie net and 256 nets left without pins) that the global
  router still held. With those nets removed after the route it ran.
* The router stopped three times on reset pins of untouched registers::

      [ERROR DRT-1231] Pin control.predictor.row_prediction_y\[19\]$_DFF_PN0_/RESET_B does not have access point

  Each start took the wires off the reset net named (2, then 1), and the
  third ran.
* The markers fell from 17,884 after the first round to 9,595 after the
  eighth, and stayed there to the thirtieth, with rounds of no measurable
  time. Of the 9,595, 8,635 were shorts, and 2,957 lay between two nets
  that the edit had not touched.

With the marker rounds of the shared loop (the router's markers lose their
wires and the route runs again), the same-session route was tried once
more, on the second closing run's final database (runs/signoff_closing.rst)
with the revision-B netlist, on 4 threads::

    61 spares used, 146 cells added
    468 nets cross a new cell and are routed again
    1073 nets to route again

The markers fell from 10,193 after the first round to 30 by the seventh
and stayed there, and the marker round that followed ended with none::

    Router markers after the ECO: 0

The stage then stopped in ``check_placement`` (DPL-0033), because it padded
every cell named ``eco_*``, which took in the timing ECO's clock buffers
(``eco_clock_slew_*``) where they abut their neighbours. It now pads only
its own new cells, and the stage routes in the same session again; the
second session with held nets is gone. Run again, the stage wrote its
database::

    cells_added 146
    cells_removed 104
    cells_resized 0
    cells_moved 0
    nets_rerouted 908
    router_markers 0

and then stopped on its own check of the touched nets after extraction::

    Touched nets: 3795 pins, worst setup slack -36.320 ns, worst hold slack -0.591 ns, 0 slew or capacitance misses
    [ERROR FLW-0100] Timing fails on the touched nets

The worst path runs from ``warp.coordinate.pair_y0[7]`` through the new
mux ``eco_substitute_29`` and four new gates to ``warp.issue.carry_y0[2]``,
with 0.4 to 0.54 pF on nets driven by x1 cells (5 to 12 ns edges). The new
gates stand on spares and dead gates up to 600 um from their logic
(``REVB_SPARE_REACH``), and the registers' outputs now reach both the old
loads and the new gates, so their wires cross the issue stage. The stage
sizes nothing after its route. Shorter reach, new cells beside their
loads, and the timing ECO's sizing on the touched nets are the next
things to try.

A second ECO round
------------------

To see whether another round mends what the first left, the timing ECO
stage ran again on the second closing run's final database, with the
SPEF of that database and the 3,456 markers of its route (by hand, on 5
threads, so this is no closing run). The first start stopped at its first
clock buffer, whose name the first round had taken; the stage now skips
such names. The second start::

    Before the ECO: setup -3.900 ns, hold -0.047 ns, 373 slew and 14 capacitance violations
    ECO: 123 cells added, 74 resized, 0 neighbours moved
    ECO: 1725 nets to route again

Its route took the wires off the marker nets and ended with 0 markers in
one start, and the antenna rounds left none (34, 4, then 0 nets). Sign-off
on the result::

    slack       setup -0.168 ns at ss on the correlator fit (4 endpoints); hold met
    electrical  300 slew and 9 capacitance misses, again behind the round's own
                long-wire buffers (wire37253 drives 172 fF)
    clocks      port skew 0.681 ns on control.predictor.has_predecessor
    antenna     met

So every round mends the buffers of the round before and makes new ones of
the same kind, because the repairs still read the SPEF, where the nets that
they make have no parasitics. A repair that only sizes cells, and so keeps
every routed net, is the next thing to try.

One route to a session
----------------------

The sizing runs above showed why their marker rounds stalled. After the
router stopped on a reset pin (DRT-1231) and the loop took that net's
wires off, the next route in the same session started from the stopped
route's markers and added its own::

    Completing 30% with 1347 violations.     (second start)
    Completing 30% with 2694 violations.     (third start)
    Completing 100% with 8306 violations.    (fourth start)

The timing ECO stage now saves the edited block (``eco_fix/session.odb``,
with its guides and round counts) and runs each detailed route in an
``openroad`` session of its own (``flow/eco_session.tcl``). On a copy of
the second closing run's route database, with the sizing ECO of commit
2c6d9c8 (139 cells added, 282 resized, 901 nets to route), on 8 threads:

=======  ============================  ============================
session  start                         end
=======  ============================  ============================
1        901 nets                      DRT-1231 on source.tile_input.overlap_seen
2        902 nets                      DRT-1231 on control.registers.tile_error_count[5]
3        903 nets                      0 markers (5,257, 1,476, 1,243, 186, 24, 7, 7, 0)
4        antenna round 1, 1,459 nets   0 markers
5        antenna round 2, 273 nets     0 markers, 4 antenna nets left
=======  ============================  ============================

The block then read, with the flow's own extraction::

    After the ECO: setup -0.178 ns, hold -0.019 ns, 138 slew and 0 capacitance violations
    After the ECO: 21 clock pins over 0.20 ns at the slow corner

against setup -0.032 ns, hold -0.014 ns and 191 slew misses before it. Two
endpoints missed setup, both ``warp.feather.out_data``, because one of the
ECO's clock buffers (``eco_clock_slew_51``) had gone in front of the clock
gate of ``reference_bank[1]``'s port-1 read registers and launched their
data 0.44 ns later. The regrouping now takes registers only, and leaves
clock gates, buffers, SRAM pins and port registers on their nets. The hold
misses (-0.02 ns) were scan inputs behind regrouped leaves. Of the 138 slew
misses, most were the route stage's buf_16 wire buffers driving 500 to
790 um of wire, which sizing cannot mend, so the stage now splits such
nets with a buffer halfway, and runs a second edit round on the block and
parasitics that the first round's route left.

Two edit rounds
---------------

With the regrouping limited to registers, the split buffers and a second
edit round (commit a0488d7), the stage ran again on the same copy of the
route database, on 6 threads:

===========================  ================  ================
Figure                       edit round 1      edit round 2
===========================  ================  ================
cells added / resized        205 / 275         60 / 32
clock drivers sized          78                2
clock buffers added          24                4
data drivers sized           198               30
nets split                   115               24
hold buffers                 66                32
nets routed again            979               196
route sessions               5 (2 DRT-1231)    3
setup after the round        +0.004 ns         -0.051 ns
hold after the round         -0.025 ns         +0.008 ns
slew misses after the round  46                10
clock pins over 0.20 ns      32                19
===========================  ================  ================

Every route ended with 0 markers. The setup miss after the second round is
on ``source.correlator.fit.value[7]``, whose path now passes two split
buffers (``eco_split_037152`` and ``eco_split_037288``, the second driving
41 loads), so a net is now split only where it has 0.5 ns of setup slack
(commit aed1251). The clock pins left over 0.20 ns after the second round
are on nets whose driver is already a clkbuf_16 and whose other sinks are
port registers or clock gates, which the regrouping leaves where they are.
Not run: sign-off on these databases, since they rest on the second closing
run's tree, which the tree stage no longer builds.


Two split variants that failed
------------------------------

Both ran by hand on copies of a route database and were not committed.

* Cloning: on a net without the split's setup slack, a copy of its buffer,
  fed from the same input, took the half of the loads further from the
  driver. On the second closing run's route database (6 threads) the first
  round split 109 nets and cloned the drivers of 6, and ended at setup
  -1.711 ns, hold -0.015 ns and 41 slew misses. The path was not read.
* Grouped split: the loads of a split net were cut into groups no wider
  than 200 um, each with a buf_8 at its centre, and a single group kept its
  buffer halfway from the driver. On the third closing run's route database
  (6 threads) the first round split 106 nets with 178 cells added and
  ended at setup -0.877 ns, hold +0.048 ns, 274 slew misses and 28 clock
  pins over 0.20 ns, against +0.057 ns and 22 misses (as the stage then
  read them) with one buffer per net. The run was stopped in its second
  round, and the paths were not read.


Detoured incremental routes
---------------------------

In the fifth closing run (commit d20fa21, runs/signoff_closing.rst) the
ECO's second edit round resized ``_53822_`` (a31oi_2 to a31oi_4) and
``_53826_`` (a21oi_1 to a21oi_2). Legalization moved both by 10 to 25 um,
so their net ``_18984_`` was routed again. The incremental global route
gave the two pins, 40 um apart, 1,814 um of guides::

    guide met3 572 952 1269 959
    guide met4 1262 952 1269 1035
    guide met1 710 1041 1028 1048

west round the correlator and back along met3 and met1. The detailed
route followed them (1,582 um, 998 um of it on met3), and the net carried
0.30 pF behind an a31oi_4::

    After edit round 2: setup -2.128 ns, hold 0.051 ns, 16 slew and 1 capacitance violations

Sign-off read the same: setup -2.133 ns on ``fit.value[13]``, 3.255 ns of
slew at ``_53826_/A1``, and 298.7 fF on ``_53822_/Y``. The same happened to
net36733 of the fourth closing run (2,049 um for 800 um of half-perimeter).
The incremental route starts from the guides of every net that keeps its
wires, which fill the gcells round the moved cells, and it goes round them
rather than overflow. Compared with the route stage's guides, 31 nets of
the fifth run's final database had more than 1.5 times their old length
plus 100 um, among them 7 clock nets and 12 split nets.

The stage now compares each rerouted net's new guides with its old ones
(or, for a new net, with its pins' half-perimeter). Where they are longer
than 1.5 times plus 100 um, it replaces them with one guide over the box
of the pins, widened by 20 um and rounded out to the gcells, on every
layer from li1 to met4, and the detailed router finds its own way inside.
Tried by hand on the fifth run's ECO database, ``_18984_`` with such a
guide routed in 69 um (27 um of met1) with no marker.

A split net whose chain crossed reference bank 0 was given such a box on
the first try, and the router ran it straight across the macro (16
shorts, left after every marker round). A net whose pins' own box overlaps
a macro therefore keeps its guides (4 split nets of the run below).

The ECO with the detour guides on the fifth run's route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO, final and GDS stages then ran by hand on a copy of the fifth
closing run's route database (8 threads), followed by
``signoff run signoff/msc.toml``. This is no closing run: the stages before
the ECO were not run again. The antenna rounds of this run also called the
repair with its 30% margin whether or not ``check_antennas`` found a net
over the rule. The edits equal the fifth run's up to the guides::

    ECO: 66 cells added, 104 resized, 0 neighbours moved
    ECO: 423 nets to route again
    ECO: 20 detoured nets given the box of their pins as guide
    After edit round 1: setup 0.019 ns, hold 0.029 ns, 19 slew and 0 capacitance violations
    ECO: 12 cells added, 23 resized, 0 neighbours moved
    ECO: 9 detoured nets given the box of their pins as guide
    After edit round 2: setup 0.010 ns, hold 0.051 ns, 14 slew and 0 capacitance violations

Every route session ended with 0 markers. Sign-off ended
``SIGNOFF OPEN msc (not signed off): 27 passed; open: antenna, electrical``
(open, not failed, because the pending rows of the time covered both
groups), with DRC, LVS, equivalence and every other group passing:

==================  ==========================  ==========================
Group               fifth closing run           by hand, detour guides
==================  ==========================  ==========================
slack               fail, setup -2.133 ns       pass (45 of 45)
electrical          16 slew pins at ss, 2 at    14 slew pins at ss only
                    tt, 2 at ff, 1 capacitance  (worst 0.542 ns), none at
                                                tt or ff, no capacitance
antenna             1 net (430.5)               4 nets (up to 1,138.6)
clocks              pass                        pass
==================  ==========================  ==========================

The 14 slew pins are two nets. One is the end of a split chain on a
scan-enable branch (``eco_split_537939``, a buf_8 with 10 loads spread
over 618 um, 0.54 ns), where a chain towards the loads' centre does not
shorten the wire to the far loads. The other is the clock net
``clknet_3_7_0_clk_region_19`` (0.52 ns), a net of 931 um half-perimeter
from a clkbuf_16, which was under the limit after the route and went over
when the ECO's antenna rounds put four diodes on it.

With the margin in every round, the antenna rounds kept finding 4 to 9
nets a round and never ran out, and the route after the last one left 4
nets over the rule, against 1 in the fifth closing run. The rounds
therefore start again only where ``check_antennas`` finds a net over the
rule, as before. The antenna miss of the fifth closing run (430.5 on a net
that ``check_antennas`` passed) stays open.

Load groups, antenna buffers and a third edit round
---------------------------------------------------

Two readings of the run above were wrong. The antenna net of the fifth
closing run was not passed by ``check_antennas``: its ECO ran out of
antenna rounds (five) with 3, 3 and 3 nets in the last ones, and its last
report names the same net that sign-off failed. The diodes stopped helping
because the room beside the pins was taken. On the by-hand run, ten diodes
stood 20 to 25 um from the D pin of ``source.deblur.coefficient[12]``,
whose met1 piece still read 1,138.6 against 400, since none of them joined
that piece. The clock net ``clknet_3_7_0_clk_region_19`` was already at
the limit after the route stage (0.495 ns on the flow's extraction, with a
20 fF dummy load ``clkload178`` on it), so the ECO's diodes only tipped it
over.

The ECO now works as follows:

* A long net is split by groups. Its loads are cut in halves across the
  longer side of their box until each group spans at most
  ``ECO_SPLIT_SPAN``, each group of two or more gets a buffer at its
  centre, and the buffers' inputs are grouped again until one group is
  left, which is chained back to the driver as before.
* The antenna rounds stop when a round finds the same nets as the round
  before. Pins still over the rule at the end of an edit round start
  another edit round, which puts a buf_16 beside each such pin (its input
  has 1.49 um2 of gate, 9.3 times a D pin's) if the pin has
  ``ECO_SPLIT_SLACK`` of setup slack, and takes the net's diodes off.
* There are three edit rounds instead of two, so that the last antenna
  rounds of the second are followed by a round that can mend them.
* A clock net over the limit whose driver is already the largest gets its
  dummy loads shrunk to clkinv_1.

A third edit round was run by hand (4 threads) on the saved ECO state of
the run above, with the 14 slew pins and 4 antenna nets that it ended with.
The first version put a clkbuf_16 in front of the far half of the clock
net's loads. That buffer added 0.27 ns to tile bank 3's port-1 capture
clock, which the edit round timed without parasitics for the new net, and
hold ended at -0.125 ns (``tile_bank[3].memory.port1_read_data[23]``).
The buffered antenna pins' nets also kept their ten diodes, and a buf_2
then drove them at 0.508 ns. The second version shrinks the dummy load
instead and takes the diodes off::

    Split 2 slow nets whose driver is the largest of its kind, with 2 buffers or shrunk dummy loads
    Buffered 4 pins over the antenna rule, and removed 39 diodes of their nets
    ECO: 7 cells added, 4 resized, 0 neighbours moved
    Session 12: 0 nets over the antenna rule, 0 before
    After edit round 3: setup 0.006 ns, hold 0.051 ns, 5 slew and 0 capacitance violations

==========================  ============  ===================  ===================
After the round (flow's     Before it     Clock-net buffer,    Dummy load shrunk,
extraction)                               diodes kept          diodes removed
==========================  ============  ===================  ===================
setup (ns)                  +0.010        +0.008               +0.006
hold (ns)                   +0.051        -0.125               +0.051
slew pins over 0.5 ns       14            14                   5
antenna nets                4             0                    0
==========================  ============  ===================  ===================

The 5 slew pins left are the clock net (0.504 to 0.505 ns, so the dummy
load alone is not enough) and the D pin of
``source.correlator.lane_slot[5].lane_unit.sad[13]`` behind a nor3_1 on a
35 um net (0.519 ns), which the round did not touch. Neither was run
through sign-off. The fix at the cause of the clock net is a shorter wire
bound in the tree stage (``CTS_MAX_WIRE_LENGTH`` is 1,100 um, equal to
the trunk spacing), which was not tried.
