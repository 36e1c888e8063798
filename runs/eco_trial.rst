ECO stage trial
===============

The reworked ECO stage (flow/eco_fix.tcl) was run on the first routed block
(runs/route_resumed.rst, kept-module netlist) with sign-off's SPEF of that
block, on 6 threads, to see it work before it meets the flat block.

Edits and repairs
-----------------

The figures before the ECO matched sign-off's closely::

    Before the ECO: setup -0.236 ns, hold -0.020 ns, 728 slew and 1 capacitance violations
    177 clock pins are over 0.20 ns at the slow corner
    Added 69 clock buffers for slow clock sinks

The slow clock pins sat on 20 leaf nets with 7 to 20 sinks each, mostly
leaves of the gated branches of the correlator lanes,
``control/predictor.centre_clk`` and the sampler taps. The six spare flops were
clocked from the nearest ungated clk leaf, 34 to 74 um away.
``repair_design`` resized 524 cells and added 141 buffers for 807 slew
violations, most of them on nets that carried a pile of antenna diodes
(more than 20 on some nets). ``repair_timing`` added 59 hold buffers.

Legalization and routing
------------------------

Legalization moved 4,394 existing cells, and 6,150 nets lost their wires.
Locking every cell more than 10 um from a new or resized one still moved
3,354 cells and left 5,029 nets to route, so locking is not used.

The first attempt stopped at the router's start::

    [ERROR DRT-1231] Pin source.tile_input.mode\[1\]$_DFF_PN0_/RESET_B does not have access point

The stage now takes the wires off such a pin's net and starts again. In
the second attempt the router did not stop, but it behaved like a full
route: 48,378 markers after round 0, 15,859 after round 3 and 7,602 after
round 9, at 5 to 21 minutes a round. That is far from the two minutes per
10,000 cells that a small ECO route takes, because the repairs touch one
net in ten. Round 10 had run 36 minutes and still held about 6,200 markers
when the trial was stopped, after 2 h 20 min of routing. The antenna rounds,
the fill and the figures after the ECO were not reached.

Outcome
-------

The edits, the repairs and the restart work. The ECO is too large to route
quickly: most of it is slew repair on diode-laden nets and the cell moves
that 795 new and resized cells cause. Fewer diodes a net in the route
stage, and slew repair ahead of the detailed route, would shrink it.
