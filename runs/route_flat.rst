Detailed route of the flat netlist
==================================

This run took the flat netlist of the frozen RTL (commit 1fffae0) through
the route stage of commit 73fbbd5 on 6 threads. Its global route after the
repairs passed the gate (setup +0.020 ns, hold +0.042 ns, 316 slew
violations, no overflow, runs/runs.csv row ``flat_global_route``). The
detailed route was cut off by a stop at round 10 with 2,276 markers. It was
then started again from the saved global route on 8 threads, with the steps
of the route stage from decap on.

Detailed route
--------------

The router's rounds, from the log of the second start:

=====  =======  ========  ==========
Round  Markers  Elapsed   CPU time
=====  =======  ========  ==========
0      62,544   6 min     43 min
3      14,966   7 min     19 min
6      5,117    9 min     16 min
9      2,276    15 min    17 min
10     1,085    15 min    16 min
12     766      11 min    13 min
13     484      9 min     11 min
15     442      about 10  about 10
16     435      about 10  about 10
17     1,086    about 10  about 10
=====  =======  ========  ==========

From round 7 on, the CPU time of a round was about its elapsed time, so
the router worked on one region with one thread. The kept-module block had
547 markers at round 10 and ended with 4, at 2 to 9 minutes a round
(runs/route_resumed.rst).

Where the markers are
---------------------

The marker report of round 10 (1,085 markers) has 866 on met1 and 203 on
met2, almost all shorts (769) and spacing (314). Counted in 100 um squares,
796 lie in x 1400 to 1700 um and y 1500 to 1700 um::

    ((1500, 1500), 496), ((1400, 1500), 208), ((1600, 1600), 132)

That is the channel between the north edge of ``tile_bank[3]`` (y 1519 um)
and the south edge of ``grid_bank[1]`` (y 1640 um), 121 um high. Both macros
face a pin edge into it (tile bank port 0 data, mask and low address;
grid bank port 1 data, low address and clock, all on met4). The placer put
logic at 65 to 67% utilization in its 50 um squares, and its cells are
mostly small AOI and OAI gates: the cells under the markers are o21ai_0
(179), a21oi_1 (121), nand2_1 (63) and buf_2 (61), with 306 markers between
cells or outside any. Neither utilization nor pin count alone singles it
out: other 50 um squares reach 78% utilization or 1,632 pins with no
marker. What sets it apart is the pair of pin edges on one narrow channel.

Outcome
-------

The run was stopped in round 18, after about three hours of detailed routing. The
markers fell by 3 to 6% a round from round 13 to 16 and then rose to 1,086
as the router's later rounds widened their search, so it was not converging,
and the flat block has no sign-off run yet. The next layout needs a lower placement
density in that channel, or a wider one, judged before detailed routing
by the density of its 50 um squares. Global routing saw no overflow there,
so its congestion map does not show this.
