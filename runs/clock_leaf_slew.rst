Clock pin slew in the tree stage
================================

Before its timing ECO, the second closing run's routed block (commit
b79dd9b, runs/signoff_closing.rst) had 379 register clock pins over 0.20 ns
at the slow corner, and sign-off counted 264 of 5,422 over the 150 ps
clock slew limit at tt_025C_1v80 (worst 278 ps at
``control.predictor.has_predecessor``). The ECO then added clock buffers
after routing, which put a port register 0.69 ns after the mean arrival.

Cause
-----

Listed by the cell that drives them, the 379 pins were::

    sky130_fd_sc_hd__clkdlybuf4s50_1   169
    sky130_fd_sc_hd__clkdlybuf4s25_1   112
    sky130_fd_sc_hd__clkdlybuf4s18_1     8
    sky130_fd_sc_hd__clkbuf_16          86
    sky130_fd_sc_hd__clkbuf_2            4

Three quarters hang on the balancing's delay cells, each an x1 cell that
drives up to four registers (0.28 to 0.44 ns edges). The clkbuf_16 ones
are leaf buffers of the tree builder placed far from their registers: the
leaf ``clkbuf_4_15__f_clk_region_12`` stands at (104, 2086) um and drives
deblur registers at about (300, 1575) um, and
``clkbuf_3_6_0_clk_region_19`` spans 503 x 90 um. The placement estimate
after the tree already showed 333 of the pins over 0.20 ns, so the tree
stage can see and mend them.

Changes
-------

* The delay cells are the x2 versions (clkdlybuf4s50_2, 4s25_2, 4s18_2).
* After the tree is built and before it is balanced, the registers of
  every leaf net over 0.16 ns on the estimate are cut into groups no wider
  than 200 um, each behind a clkbuf_8 (clkbuf_16 above eight registers) at
  its centre (``flow/clock_groups.tcl``, which the timing ECO shares). Port
  registers, clock gates and SRAM pins stay on their nets. Taking the gates
  as well raised the latest branch by 0.26 ns and added 180 delay cells.
* The balancing let an SRAM pin and the leaf buffer that drives it both get
  a delay cell in the same round, so the pin of ``reference_bank[1]`` port 1
  came 0.70 ns after the mean. The pin now waits a round.

Results
-------

Each tree was built on the second closing run's spares database, so all
start from the same placed cells, and was read with
``scripts/clock_tree.tcl`` on the placement estimate, at ss.

==============================  =====  ======  =========  =====  ========  =============
Tree                            pins   delay   mean       flop   worst     tree stage
                                over   cells   insertion  skew   SRAM pin  setup / hold
                                0.20
==============================  =====  ======  =========  =====  ========  =============
second closing run (8 threads)  333    949     5.150      0.299  +0.493    +0.156/+0.042
x2 delay cells (4 threads)      61     925     5.160      0.334  +0.767    +0.161/+0.049
and regrouping with gates (4)   11     1,069   5.426      0.474  +0.596    +0.131/+0.039
registers only (8, f91c0f2)     14     890     5.194      0.458  +0.697    +0.142/+0.046
and the SRAM pin rule (4)       14     893     5.195      0.458  +0.081    +0.143/+0.046
==============================  =====  ======  =========  =====  ========  =============

The 14 pins left over 0.20 ns on the estimate with the last tree are all
clock-gate inputs (sdlclkp_4, worst 0.45 ns on
``source.correlator.lane_slot[0].lane_unit.gate.gate``), which the
regrouping leaves on their nets. Sign-off's clock slew check counts the
5,422 register clock pins. The flop skew rose from 0.30 to
0.46 ns, since a regrouped register is one buffer later than the rest of its
leaf until the balancing moves the others, and the balancing aims at
branches and leaves, not single registers. The aim of at most 0.4 ns is
missed.

Not run: the routed figures of these trees, which the third closing run
gives.
