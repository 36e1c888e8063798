Clock branches from the trunk end
=================================

The signed flat block had its clk tree in two halves below the trunk end.
One root buffer drove every free register, and a second drove the 67 clk
clock gates and the 16 SRAM clock pins, with each gate moved to the centre
of its registers. A gated register was reached over the gate tree, the gate
and its own subtree, so it came about 1 to 1.5 ns after a free one, and the
balance stage delayed every free leaf to match. The tree of that block
ended with 914 delay cells, a mean flop arrival of 5.86 ns at ss on the
placement estimate and 0.735 ns of flop skew after routing.

The runs below were made on the spare-cell database of that block (same
placement, same floorplan), in the clock-tree stage alone, on 3 threads.

Gates at the trunk end
----------------------

Every clk gate was moved to the trunk end, so that it drives a tree of its
own from there, like the free registers. The arrivals before balancing,
grouped by branch, showed the free registers as the late ones now, because
one tree over 2,109 sinks is deeper than the gates' small trees and spreads
by 1 ns within itself::

    warp.sampler.tap[0].gate.gate          n=42    mean 3.024
    tile_bank[3].memory.port1_gate.gate    n=32    mean 3.441
    control.predictor.position_gate.gate   n=48    mean 4.921
    free registers                         n=2093  mean 5.081  min 4.586  max 5.549

Balancing to 5.55 ns then took 751 delay cells.

Register regions
----------------

The free registers and the SRAM clock pins were then cut by location into
32 regions of at most 128 sinks, each with a clkbuf_16 root at the trunk
end. The free registers came to a mean of 3.69 ns (3.30 to 4.42), ahead of
the far gated branches (up to 5.02 ns), so the latest branch is now a gate
far from the centre.

Balancing by branch and by leaf
-------------------------------

The balance stage now aligns each branch (gate, region root or lone SRAM
pin) on its latest leaf and then raises each early leaf within it. An SRAM
pin inside a region is a leaf of that region: as a branch of its own it was
delayed twice, once in front of the pin and again with its region, and
ended 0.7 ns late. Registers without a leaf buffer of their own each get a
cell. Swapping an overshooting cell for a smaller one (replace_cell, and
dbInst swapMaster before it) stopped a later parasitics estimate with
EST-0104 in three of four runs, so that step was dropped.

===========================  =============  =============
Placement estimate, ss       signed block   regions
===========================  =============  =============
delay cells on clk           914            424
flop arrival, mean           5.860 ns       5.004 ns
flop arrival, range          5.754 - 6.074  4.923 - 5.276
flop skew                    0.320 ns       0.354 ns
SRAM pins against the mean   up to +0.093   up to +0.430
===========================  =============  =============

The figures come from scripts/clock_tree.tcl on the two clock-tree
databases, both on the placement estimate. The skew of the signed block
grew from 0.320 to 0.735 ns after routing, and the routed figure of the new
tree is not yet known. With the new floorplan the clk pin moves above the
north gap, which halves the trunk (2,179 to 1,093 um) and takes about
0.7 ns off every arrival.

Repair after the tree
---------------------

Two settings of repair_design stopped the stage with a segmentation fault
on these databases: a wire-length bound (``-max_wire_length 400``) and a
slew margin of 35%. Margins of 20% and 30% ran through (30%: 818 buffers
in 482 nets). The flow uses 30%, and long nets are left to the slew
repair, so the bound on net length that was meant to keep antenna diodes
off long nets is not in the flow.

On the inward floorplan
-----------------------

On the floorplan with the reference read ports turned inward (same
netlist, 6 threads), three trees were taken to global route:

=============================  ==========  ============  =========================
Tree                           target      delay cells   global route
=============================  ==========  ============  =========================
gates at the trunk end         4.758 ns    400           setup -1.996, hold -0.658
gates at the trunk end, each   4.863 ns    497           overflow 2,479 (met3
with a clkbuf_16 beside it                               2,037), central channel
gates at the trunk end, long   6.026 ns    643           not run
clock wires cut at 400 um
gates at their registers       6.376 ns    599           see the closing run
=============================  ==========  ============  =========================

In the first, the gate drove its tree's first buffer, which the builder
puts near the registers, over several hundred microns (up to 0.46 pF and a
2 ns edge on the global routes). In the second, the 67 gates, their 67
drivers and the 32 region roots all sat at the trunk end in the central
channel, whose tile read buses already fill it, and the congestion report
names nets of the gate trees there. In the third, repair_clock_nets cut
those wires with 194 buffers placed along them, which took away the gain.
The flow keeps the gates at their registers on a gate tree of their own,
with the regions for the free registers, and the aim of at most 5 ns of
insertion is not met. Cloning each gate per cluster of its registers is the
remaining way to put gated and free leaves at the same depth, and it was
not tried.
