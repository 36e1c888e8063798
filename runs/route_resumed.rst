First routed block
==================

This run took the clock-tree database of runs/clock_tree.rst (kept-module
netlist, RTL before the packed arrays of runs/rtl_names.rst) to the GDS, to
give the first whole sign-off run. It started from the database that the
route stage had saved after global routing and its repairs in the run of
runs/route.rst (0 overflow, setup -0.005 ns, hold +0.051 ns), because the
steps up to there had not changed. Decap, the detailed route, fill and
extraction then ran as the route stage does, on 8 threads, with no antenna
repair round after the detailed route (``DRT_ANTENNA_ROUNDS = 0``).

Detailed route
--------------

The router repeated the earlier run exactly (65,320, 45,843 and 42,340
markers after its first three rounds) and stopped after round 20 with 4
markers, all met1 shorts in the correlator's fit logic::

    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0267] cpu time = 06:39:17, elapsed time = 01:56:33
    [INFO ANT-0002] Found 194 net violations.

On extracted parasitics the routed block had setup -0.237 ns at the slow
corner, hold -0.021 ns at the fast corner, 727 slew violations and one
capacitance violation, against 188 slew violations on the global routes.

Antennas
--------

The 194 antenna nets were read from the stage's check_antennas report. The
215 violating pins break the side-area ratio of 400 on met3 (111), met1
(48), met2 (30) and met4 (26). The pins are buffer inputs (84), SRAM inputs
(28), scan flops (47) and a few delay cells. The median ratio is 620, but 46
pins are over 1,200, and the worst are SRAM data and address inputs at up to
19,255 (``reference_bank[0]`` din0). With the 0.06 um2 gate area that the
SRAM inputs are given, such a ratio means a long wire with no diode at the
pin, so the repair on the global routes, which ended with 12 nets, did not
see the wire that the router built. Its 600 jumpers were then dropped by the
later incremental routes. The route stage now runs one full global route
after the timing repairs and repairs antennas on that route, last.

ECO stage
---------

The ECO stage first failed in legalization with every other cell locked::

    [INFO RSZ-0038] Inserted 141 buffers in 341 nets.
    [ERROR DPL-0036] Detailed placement failed.

It now lets neighbours move and routes again every net whose pins moved.
That gave 526 resized cells and 5,505 nets to route again.
