First detailed route
====================

The route stage ran on the clock-tree database with the renamed trunk
buffers (61,236 cells, 51.30% utilization at the clock-tree stage), 8
threads, no track reserve and the detailed router capped at 30 rounds.

Global routing ended without overflow (13.24% of the met1 to met4 resources
used), and repair on the global routes left::

    setup_wns_slow_ns -0.005
    hold_wns_fast_ns 0.051
    slew_violations 188
    cap_violations 2

The timing gate lets the stage go on within -0.05 ns of setup, so detailed
routing started. It took 2 h 07 min for the 30 rounds and left 7 markers,
all shorts and spacing on met1 and met2 in the correlator's fit logic, the
same place as in the uncapped run before it.

Antenna repair after the detailed routes is what failed::

    [INFO ANT-0002] Found 194 net violations.
    [INFO ANT-0001] Found 215 pin violations.
    Antenna repair after detailed routing, round 1
    [INFO GRT-0015] Inserted 733 diodes.

The detailed route after each repair has no cap on its rounds. The one
after round 1 took 1 h 56 min and left 28 markers and 40 antenna nets.
Round 2 added 246 diodes, and the route after it started again from 5,162
markers and stood at 967 after 8 rounds when the run was stopped.
The stage did not reach its database, so there is
no routed block, GDS or whole sign-off run yet.

==================================  ==============  ===============
Step                                Time            Left
==================================  ==============  ===============
global route and repair             about 6 min     0 overflow
detailed route, 30 rounds           2 h 07 min      7 markers
antenna round 1, route              1 h 56 min      28 markers, 40 nets
antenna round 2, route              stopped         967 markers
==================================  ==============  ===============

What the next run must change: the repair on the global routes leaves far
too many antenna nets for repair after detailed routing, where every
diode costs a route. The nets and their ratios were not read before the
stop, so the cause is not known yet. The route after each antenna repair
now has the same cap on its rounds as the first route.
