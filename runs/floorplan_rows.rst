Macro rows against corners
==========================

On the signed flat block the worst setup paths (-0.149 ns at sign-off) ran
from the port-1 read registers of both reference banks to
``warp.feather.out_data``. Both reference banks sat in the west corners with
port 1 facing the core edge (read registers at y 38 and y 2,070 um), and the
placer put the feather between them at (1,024, 517). Two floorplans were
tried against it at global route, each with the same netlist, flow and clock
tree, on 6 threads.

Reference banks in a south row
------------------------------

The eight banks stood in two columns of four, aligned with the tile block:
both reference banks in a south row with port 1 facing north (R0, MY), the
grid banks in a north row with port 1 facing south (MX, R180), the tile
block centred between them, and the clk pin above the north gap. The read
buses of both reference banks then end 300 um apart beside the south end
of the tile channel. The channels between the rows and the tile block came
to 122 um.

Global routing did not converge. After 100 congestion rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1027508        219733           21.39%             1 /  0 /  2
    met2            968736        164713           17.00%             0 /  1 /  5
    met3            680426        107920           15.86%            12 /  0 / 1163
    met4            484251         29848            6.16%             1 /  6 / 345
    Total          3160921        522214           16.52%            14 /  7 / 1515
    [INFO GRT-0018] Total wirelength: 4492831 um

The macro columns span 1,466 of the 2,611 um core width and block met1 to
met3, so every net between the input side in the west and the output and
control side in the east must pass through one of the five channels across
them. The overflow lay along the tile channel's line (x 1,366 to 1,428 um)
from the south edge channel to the north gap. The former floorplan has an
open band of 536 um under the tile block for that traffic, and routed the
same netlist in 3,586,385 um with no overflow.

=========================  ==============  ==============
Global route               corners         south row
=========================  ==============  ==============
wirelength                 3,586,385 um    4,492,831 um
overflow                   0               1,515
congestion rounds          0               100 (failed)
=========================  ==============  ==============

The row floorplan was rejected before timing was read.

Reference banks turned inward
-----------------------------

The second floorplan keeps the banks of the signed block in place and
turns both reference banks so that port 1 faces the middle of the west side
(R0 in the south-west corner, MX in the north-west corner). The two read
buses then face each other across the west side, and port 0 faces the core
edge channels. The clk pin moves above the north gap between the grid
banks, which shortens the trunk.

The first global route of this floorplan, with every clk gate at the trunk
end driving its tree alone, stopped at the gate::

    setup_wns_slow_ns -1.996
    hold_wns_fast_ns -0.658
    slew_violations 716

    6    0.38    1.71    1.34    5.07 ^ warp.sampler.tap[1].gate.gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    1    0.46    2.06    1.70    4.62 ^ warp.coordinate.node_gate.gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The tree builder puts the first buffer of a gate's tree near the gate's
registers, so each gate at the trunk end drove several hundred microns of
wire, and the routed wire took the edges to 2 ns. Each gate now drives a
clkbuf_16 placed beside it, which drives the tree.
