Eight lanes
===========

The first synthesis with 15 lanes gave 55,416 cells (1,356 buffers and ties)
against the 38,000 of the plan, so ``LANES`` was set to 8, the value in 8 to
15 that comes nearest. Synthesis then gave 48,223 cells. The sustained
workload's largest exposure rose from 21,179 to 22,764 cycles, because the
second correlator pass reads each overlap tile back after its fill.

=========================  ===========  ===========
Figure                     keep_size    lanes_8
=========================  ===========  ===========
LANES                      15           8
cells in the Yosys report  55,416       48,223
core                       2648 x 2116  2628 x 2100
utilization, floorplan     48.0%        48.0%
utilization, placed        50.67%       50.66%
setup WNS, slow            +0.015 ns    +0.023 ns
worst register path, slow  not read     +0.49 ns
hold WNS, fast (ideal)     +0.059 ns    +0.055 ns
slew violations            255          0
capacitance violations     46           0
IR drop, strap ends fed    2.71 %       1.01 % VPWR, 1.05 % VGND
=========================  ===========  ===========

Timing is with ideal clocks, 5% derates on cells and nets and 10% on the
SRAM, at ss_100C_1v60 with placement parasitics. The worst setup path is a
recovery check from ``scan_mode`` through the bypass of the clk reset
synchronizer, which the flow SDC times because it leaves ``scan_mode`` free.
The worst register path runs from a reference bank's read capture register
in the west corner to the feather at the east end of the central channel::

    0.91    0.91 ^ reference_bank[1].memory/port1_read_data[31]$_DFF_P_/Q (sdfxtp_4)
    0.47    1.38 ^ wire32779/X (buf_6)
    ...                                   five wire buffers, 1.9 ns in all
    0.16    2.97 v warp.feather/_2529_/Y (nand2_1)
    ...                                   the blend
    0.11   10.24 v warp.feather/_4406_/Y (nand2_8)
           10.74   data required time
            0.49   slack (MET)

It is the block's longest wire and will lose margin to clock skew. A
register stage on the reference read data at the feather, or the feather
nearer the reference banks, is the fix if the clock tree takes the margin.

The IR figures take each SRAM at its Liberty power plus 6 mW, with the grid
fed only at the ends of its met5 straps. The met5 straps are 4.8 um wide.
