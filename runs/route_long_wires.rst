Long wires at global route
==========================

The fourth closing run (commit 5b3463d, runs/signoff_closing.rst) failed
sign-off's slew limit on 130 pins at ss_100C_1v60. By net, the misses
were 23 nets, read on its final database with sign-off's own SPEF::

    SLEW 1.266 net36733 wire36737 buf_16 sinks=1 diodes=0 hpwl=799.836
    SLEW 0.790 eco_split_net_037114 eco_split_037118 buf_12 sinks=2 diodes=10 hpwl=505.072
    SLEW 0.784 eco_split_net_037199 eco_split_037203 buf_8 sinks=2 diodes=11 hpwl=516.767
    SLEW 0.700 eco_split_net_037182 eco_split_037186 buf_8 sinks=1 diodes=1 hpwl=481.545
    ...
    nets 23

Every one but one is a long net behind a large driver. 15 of them are the
timing ECO's split nets (one buf_8 halfway between driver and loads), and
most of the rest are wire buffers of the route stage's ``repair_design``.
Antenna diodes are 85 of the 130 pins, since each diode on a slow net
counts, but they sit on ten of the nets.

Cause
-----

The wires are long and resistive. The detailed route made them 1.5 to 2.8
times their half-perimeter, mostly on met1 and met2::

    net           routed um   met1   met2   met3   met4   half-perimeter
    net36733      2049        745    633    486    185    800
    net34057      1147        478    669      0      0    690
    eco_split_net_037114  1405  858  481     28     38    505

At the slow corner the extracted met1 and met2 wire of net34057 is about
1.7 ohm/um (1,966 ohm in all), against 0.89 ohm/um in the estimate's layer
values. On the route stage's own database the estimate and the extraction
of the same nets read::

    net        estimate (global route)   extracted
    net34057   0.348 ns                  0.634 ns
    net34666   0.344 ns                  0.608 ns
    net34168   0.327 ns                  0.601 ns
    net29661   0.335 ns                  0.575 ns

The driver's own edge agrees (0.29 to 0.30 ns in both), so the gap is the
wire. The 30% slew margin of the global-route repair covers the extra
capacitance but not a wire twice as long and twice as resistive, so
``repair_design`` let a buf_16 drive 500 to 790 um alone. After the
detailed route the ECO's extraction read 34 such nets over the limit
(95 pins).

Net36733 was routed straight at the route stage (290 um of met1 and 387 um
of met2 in its guides). The ECO resized and moved its driver, and the
incremental global route then took it north and east around the issue
stage, to 2,049 um.

What was tried
--------------

All on the fourth closing run's tree database, up to the route stage's
timing gate.

* Global-route layer reserves of 0.5, 0.35, 0.15 and 0.1 on met1 to met4
  (and 0.6, 0.45, 0.2, 0.15), to push long nets off met1. Global routing
  still had overflow after 70 of its 100 extra rounds, and was stopped. A
  probe with five rounds left 5,573 overflows, 4,060 of them on edges
  whose capacity the reserve had cut to 0 (gcells along macro edges and
  under the pins of the tile banks). Overall use was only 17%, 15%, 10%
  and 4% of met1 to met4 without the reserve.
* ``global_route -resistance_aware`` moved almost nothing (met1 16.58%
  against 16.61%).
* ``repair_design -max_wire_length`` on the global routes (no fault at
  this stage, unlike after the tree)::

      bound    long wires   buffers   setup at the gate   hold    slew misses
      400 um   933          1,689     -0.200 ns           0.032   47
      500 um   755          1,188     -0.033 ns           0.042   0
      none     -            403       +0.014 ns           0.039   0

  The 400 um bound put wire buffers into the feather's and the reset's
  paths and failed the gate (-0.05 ns). The 500 um bound passes it, at 7
  and at 8 threads alike (-0.033 ns, hold 0.040 ns at 8).

Changes
-------

* The route stage's repair takes ``-max_wire_length 500``
  (``ROUTE_MAX_WIRE_LENGTH``).
* The ECO splits a slow net whose driver is already the largest with a
  chain of buf_8 cells, one every 300 um at most on the line from the
  driver to its loads (``ECO_SPLIT_SPAN``), instead of one halfway.
* The ECO runs up to five antenna rounds (three before), because the
  fourth closing run's third round left one net.
* Every session that routes globally sets the layer reserves through one
  procedure, so the ECO's incremental global route uses the route stage's
  values. They stay at 0.

Result after the detailed route
-------------------------------

The route stage with the 500 um bound ran to its end on the same tree
database (7 threads; the fourth closing run's stage ran on 8). The route
ended with 0 markers after the same number of rounds, and on its own
extraction, with scan_en and scan_mode held at 0 as sign-off does:

==============================  ================  ======================
Route database                  fourth closing    500 um bound
                                run
==============================  ================  ======================
nets over 0.5 ns at ss          34 (95 pins)      0
setup at ss (functional)        +0.027 ns         -0.083 ns (1 endpoint)
hold at ff                      -0.035 ns         -0.007 ns (1 endpoint)
==============================  ================  ======================

The one setup miss is ``warp.feather.out_data[15]`` from the port-1 read
register of reference bank 1, with three wire buffers on the path. The
timing ECO that follows sizes it. The two columns come from different
runs, and the first figure in each row is the ECO stage's own reading of
that database before its edits.
