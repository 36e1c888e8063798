North channel
=============

The detailed route of the flat netlist stalled in the channel between
``tile_bank[3]`` and ``grid_bank[1]`` (runs/route_flat.rst). Two floorplan
changes were tried against it, each from the flat synthesis of that run
through the clock tree and the route stage's gate on 6 and 8 threads:

- A: a soft blockage over the whole north channel, from the west edge of
  ``tile_bank[2]`` to the east edge of ``tile_bank[3]``, between the tile
  block and the grid row (``MACRO_NORTH_BLOCKAGE = 1``).
- B: the tile block moved 48 um south (``MACRO_TILE_SHIFT = 48``), which
  widens the north channel from 121 to 170 um. A shift of 80 um stopped the
  floorplan, because ``tile_bank[0]`` then came within 39 um of
  ``reference_bank[0]`` (FLW-0004, 60 um at least).

Routing demand
--------------

Each clock-tree database was routed globally with the route stage's layers
and no reserve, and the usage of every gcell was read from the routing
heat map. Horizontal wires use met1 and met3, so those two layers carry the
channel. The table gives the mean usage in x 1400 to 1700 um across the
channel's height, and the number of 50 um squares outside the macros with
met1 at 85% or more and met3 at 80% or more.

=========  ============  ============  =============
Database   met1 in hot   met3 in hot   Full squares
=========  ============  ============  =============
flat run   92%           89%           40
A          62%           27%           17
B          81%           70%           7
=========  ============  ============  =============

Both relieve the channel, and B leaves the fewest full squares on the die.

Timing
------

=========  ===========  ==========  ============  ===========
Database   Setup, CTS   Hold, CTS   Setup, gate   Hold, gate
=========  ===========  ==========  ============  ===========
flat run   +0.142 ns    +0.037 ns   +0.020 ns     +0.042 ns
A          +0.126 ns    +0.032 ns   -0.243 ns     +0.012 ns
B          +0.132 ns    +0.039 ns   -0.114 ns     +0.016 ns
=========  ===========  ==========  ============  ===========

Both stopped at the gate (FLW-0051, limit -0.05 ns). The worst paths of
both run from the port 1 read registers of the reference banks, in the west
corners, to ``warp.feather.out_data`` on the east side::

    Startpoint: reference_bank[1].memory.port1_read_data[3]$_DFF_P_
    Endpoint: warp.feather.out_data[4]$_DFFE_PP_
    -0.11   slack (VIOLATED)

The same path family was the worst one of the first sign-off run (+0.002
ns), so it crosses the die with almost no margin, and the two changes cost
it 0.1 to 0.25 ns once the wires are estimated.

Outcome
-------

In the flat run's clock-tree database, the port 1 read registers of
``reference_bank[0]`` lie on the south edge of the core (y 33 to 38 um),
those of ``reference_bank[1]`` on the north edge (y 2070 to 2073 um), both
at x 198 to 585 um, because both banks face port 1 out of the die's west
corners. The feather's ``out_data`` registers lie between them at about
(1024, 517) um. Each path therefore runs 1 to 2 mm, round its macro, and
the feather is pulled to a compromise between two corners.

B is taken (``MACRO_TILE_SHIFT = 48``), with the route gate at -0.15 ns,
because its detailed route, started from its saved global route on 10
threads, converged where the flat run's had not:

=====  =========  =========
Round  Flat run   B
=====  =========  =========
0      62,544     57,271
3      14,966     8,516
8      4,548      410
13     484        3
16     435        0
=====  =========  =========

It took 36 minutes and ended with no marker, at 1.5 to 5 minutes a round.
On the extracted parasitics the route stage read setup -0.503 ns at the slow
corner (with scan_en free, as the flow's SDC leaves it), hold -0.015 ns at
the fast corner, 542 slew violations and 191 antenna nets. The setup and
hold that remain are for the ECO stage. The soft blockage (A) stays at 0,
since it cost twice as much setup at the gate. The reference banks' port 1
edges still face out of the core, and turning them in is the next
floorplan change for the feather paths.
