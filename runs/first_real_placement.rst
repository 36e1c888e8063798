First placement of the real RTL
===============================

The real RTL (65,337 cells in the Yosys report, 60,988 after linking and
tie repair) was taken to detailed placement. The core came out at
2658.8 x 2127.0 um, 48.01% utilized after the floorplan and 48.61% after
the scan swap (5,381 flops).

======================  =============  ===============
Figure                  global_place   detail_place
======================  =============  ===============
cells                   70,156         71,652
utilization             50.27%         50.55%
setup WNS, slow         -1.760 ns      +0.044 ns
setup TNS, slow         -13.77 ns      0
hold WNS, fast (ideal)  +0.004 ns      +0.107 ns
======================  =============  ===============

The worst path was a recovery check from ``scan_mode`` through the reset
bypass of ``core_reset`` and a buffer tree across the die::

    6.00    6.00 ^ input external delay
    9.35 ^ core_reset/_7_/Y (sky130_fd_sc_hd__nand2_4)
   11.90 ^ warp/feather/position_row[4]$_DFFE_PN0P_/RESET_B
    0.04   slack (MET)

The IR step failed after the database was written (``PSM-0028 Cannot find
net $net``, a braced command given to ``tee``), and make deleted the
database with it. The IR drop and congestion checks now run as their own
target on the saved database. ``buffer_ports`` had also chosen
``clkdlybuf4s15_1`` for the 246 port buffers, so it is now given
``sky130_fd_sc_hd__buf_4``, and repair may not use delay cells before the
clock tree.
