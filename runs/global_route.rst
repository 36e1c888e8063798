Global route of the clock-tree database
========================================

The first route stage ran on the balanced tree with a track reserve of 45%
on met1, 35% on met2 and 10% on met3 and met4. Global routing ended with
overflow and stopped the stage::

    met1            537343        175815           32.72%             3 /  0 / 1217
    met2            596660        191049           32.02%             1 /  3 / 1481
    met3            612864        122150           19.93%             4 /  1 / 670
    met4            424968         52143           12.27%             1 /  2 / 568
    Total          2171835        541157           24.92%             9 /  6 / 3936
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,677 markers in ``congestion.rpt``, 3,252 sit on cells of zero
capacity, over tile_bank[3], grid_bank[1] and the channel between them. The
nets named there are the write data of the tile banks, for example
``tile_bank[3].memory/macro/din0[16]`` at (1848, 1525) on the bank's top
edge, with its driver at (1247, 1541) and a load at (1918, 1538). These
nets run 600 um along the narrow rows beside the pin edges, which the
reserve had cut to half, and the router then spilled over the macros. The
placement check, which holds back no tracks, had routed the same block
without overflow.

Global routing alone was then run on the same database with other
reserves:

========================================  ============  ===============
Reserve (met1, met2, met3, met4)          Overflow      Time
========================================  ============  ===============
0.45, 0.35, 0.10, 0.10                    3,936         30 rounds
0.25, 0.25, 0.05, 0.05                    not cleared   28 of 30 rounds
0, 0, 0, 0                                0             84 s
========================================  ============  ===============

The second run was stopped before its last rounds. The stage now holds
back no tracks, and global routing passed with met1 at 18.3% and met2 at
15.4% of their tracks.

Timing gate
-----------

With the overflow gone, repair on the global routes took setup from
-1.493 to -0.060 ns, and hold repair (151 buffers) and antenna diodes left
it at -0.108 ns, so the stage stopped before detailed routing::

    [ERROR FLW-0051] Timing at global route (setup -0.108 ns, hold 0.009 ns) is too far off to route

The worst path runs from a read capture register of reference_bank[1] to
the feather's output register, the block's longest wire::

    6.35 ^ reference_bank[1].memory/port1_read_data[28]$_DFF_P_/CLK
    9.00 ^ wire32796/X (sky130_fd_sc_hd__buf_6)      six wire buffers, 1.9 ns
   16.76 v warp.feather/out_data[15]$_DFFE_PP_/D
   -0.11   slack (VIOLATED)

The capture clock arrives 0.63 ns before the launch clock there, most of it
the 5% derates on 6 ns of unshared latency. The same run showed 198 slew
violations on clock nets, up to 1.0 ns, on one net of the gate tree that ran
2 mm from its buffer to SRAM clock pins.

The clock-tree stage now buffers clock wires longer than 1,100 um, mends
the enable nets after the gate moves, and repairs setup with a margin of
0.1 ns. The route stage repairs setup once more after the hold buffers and
diodes. The next run reached -0.013 ns of setup, but that last setup repair
left hold at -0.046 ns, so a hold repair now follows it.

That run also showed a clock slew of 0.83 ns on
``tile_bank[0].memory/port1_read_pending$_DFF_P_/CLK``. The balancing had
given one clkbuf_4 to the two registers on a higher net of the tree, which
lay 800 um apart, and the antenna repair then hung 13 diodes on that wire.
Each such register now gets its own buffer. Counting the tree builder's
dummy loads as drivers first made 1,424 registers look like that, and the
run was stopped at 1,733 new cells in one round. Dummy loads are now left
out of the test, and the balancing added 829 cells to clk and 39 to hclk.

The fourth run passed the gate and then failed twice on its way to detailed
routing. ``insert_decap`` put 4 of its 14,711 decaps beside tie cells and
spares, inside their padding (``DPL-0011 Padding check failed (4)``), so a
legalization now follows it. The same log showed ``global_connect``
skipping the dont_touch spares (``ODB-0383``), which had left their supply
pins on no net since the spare stage, and the spares are now marked
dont_touch only after their supplies are connected. ``detailed_route`` then
refused ``-bottom_routing_layer`` (``DRT-0509``), and the layers come from
``set_routing_layers`` alone.

======================  ===========  ===========  ===========  ===========
Figure                  reserve      first gate   hold fix     fifth run
======================  ===========  ===========  ===========  ===========
overflow                3,936        0            0            see runs.csv
setup WNS, slow         not reached  -0.108 ns    -0.013 ns    see runs.csv
hold WNS, fast          not reached  +0.009 ns    -0.046 ns    see runs.csv
slew violations         not reached  440          348          see runs.csv
======================  ===========  ===========  ===========  ===========

The global-route figures are with placement-style estimates on the global
routes at the slow corner for setup and the fast corner for hold.
