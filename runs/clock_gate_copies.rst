Clock gates copied into the register regions
============================================

The closing run's tree (runs/clock_regions.rst, runs/signoff_closing.rst)
reached the free registers and SRAM pins over 32 regional trees from the
trunk end, and the 67 clock gates over a gate tree of their own, each gate
at the centre of its registers. A gated register's clock passed the trunk,
the gate root, four levels of the gate tree, the gate and its subtree, and
came 1 to 2 ns after a free register's, so balancing put up to 3.8 ns of
delay cells in front of the free branches. The detailed route of that run
left all its 182 markers in a 40 x 50 um square beside the trunk end, where
the 33 roots and the delay cells in front of them stood.

Three changes were tried on the closing run's placement (its spares
database, so every tree below starts from the same placed cells), each
judged on ``scripts/clock_tree.tcl`` with the placement estimate and, where
noted, at global route.

* Spread roots: the region roots go along the channel between the tile
  banks, each on the side of its region, 14 um apart in two lanes 8 um
  above and below its middle, with 3 free sites at either side.
* Gate copies: every register and SRAM clock pin is cut into the regions
  (CTS_REGION_SINKS 256, so 32 regions of about 170), and each gate is
  copied into every region that holds some of its registers. The copy hangs
  on the region's tree like a register and drives only that region's
  registers, and the original stays in the region with most of them. The
  balancing takes a copy as a leaf of its region, as it takes an SRAM pin.
* Shared delay cells: registers without a leaf buffer of their own had a
  delay cell each. A cell now serves up to 4 of them within the cluster
  diameter (50 um).

Results
-------

All figures at ss unless noted; the tree stage's own setup and hold are
after its repair, on the placement estimate.

==========================  =========  ==========  ======  ==========  ==========  ==========  =========
Tree                        delay      mean        flop    worst       tree stage  global      clock
                            cells      insertion   skew    SRAM pin    setup/hold  route       check
==========================  =========  ==========  ======  ==========  ==========  ==========  =========
closing run (8 threads)     599        6.513 ns    0.842   +0.749      +0.042 /    -0.028 /    fail (7)
                                                                       +0.028      +0.010
spread roots (4 threads)    607        6.573 ns    0.369   +0.281      +0.097 /    -0.053 /    -
                                                                       +0.028      -0.018
copies, a cell per          1,633      5.151 ns    0.280   +0.531      +0.145 /    -0.023 /    fail (1)
register (4 threads)                                                   +0.044      +0.029
copies, groups of 16        845        5.153 ns    0.350   +0.478      +0.155 /    -           -
(6 threads)                                                            +0.041
copies, groups of 4         949        5.150 ns    0.299   +0.493      +0.156 /    -           pass
(6 threads)                                                            +0.042
==========================  =========  ==========  ======  ==========  ==========  ==========  =========

The copies made 111 new gates for the 67, and ``signoff run --only equiv``
on that netlist passed::

    PASS  equiv        6 of 6 items passed, 18 s

At global route the tree with a cell per register had no slew miss (167
on the closing run), two capacitance misses, no overflow, and one setup
endpoint at -0.023 ns (``warp.feather.blend_bank`` to ``warp.feather.out_data``).
The spread roots alone stopped at the route gate (setup -0.053 ns, on the
reference read register to the feather, launched through the gate tree at
6.99 ns and captured at 6.36 ns).

Groups of up to 16 registers behind one delay cell left 84 slew misses at
the tree stage, because a single delay cell drives the group with a slow
edge, so a group holds 4 at most (``CTS_BALANCE_GROUP_PINS``).

The copies reach the 0.4 ns skew aimed at and come within 0.15 ns of the
5 ns insertion aimed at. The delay cells are still about 950, above the few
hundred aimed at, because the regions themselves spread by about 1.5 ns
before balancing (3.72 to 5.17 ns). The tree went into the flow at commit
59494fb, and the second closing run carries it (runs/signoff_closing.rst).

Not checked here: the detailed route, extracted timing and sign-off of
these trees, which the closing run gives.
