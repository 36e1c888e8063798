Clock tree
==========

The tree was built on the eight-lane placement (58,728 cells) with the 60
spare cells in place. The clk pin is on the north edge, so the tree starts
from a trunk of three clkbuf_16 cells that ends at the centre of the tile
block's channel (1324.1, 1058.7).

The stock builder, with its own latency balancing, put the 67 clock gates of
clk on its macro tree with the SRAMs and then raised that tree by chains of
delay buffers::

    [INFO CTS-0011]  Clock net "clk_trunk_6" for macros has 83 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 149 delay buffers

The flops of clk then arrived between 6.2 and 9.3 ns at the slow corner, and
setup before repair was -7.9 ns. The worst clock path showed the other fault
of the placement: an sdlclkp_2 driving a long wire to its subtree::

    1    0.29    2.23    1.80   17.33 ^ reference_bank[1].memory/port1_gate.gate/GCLK (sky130_fd_sc_hd__sdlclkp_2)

Each gate is now moved to the centre of its registers and sized to
sdlclkp_4, the builder runs with ``-no_insertion_delay``, and the trunk end
feeds one tree for the free flops and another for the gates and SRAM pins.
The free flops then arrived at 3.75 to 4.5 ns and the gated ones at 4.75 to
5.75 ns. ``clock_balance.tcl`` delays each branch to the latest one. Two
faults of the first versions were found in the balancing log and fixed: a
delay in front of a leaf that also drove other leaves shifted those twice,
and a delay cell for an SRAM pin was placed at the SRAM's origin, up to
700 um from the pin. The last run converged in six rounds::

    Balancing clk round 1: 312 branches from 3.676 to 6.010 ns, target 6.010 ns, 311 cells added
    Balancing clk round 6: 312 branches from 5.911 to 6.074 ns, target 6.010 ns, 0 cells added

=============================  ==============  ==============  ==============
Figure (slow corner)           stock balance   no balance      balanced
=============================  ==============  ==============  ==============
clk flop latency               6.2 to 9.3 ns   3.7 to 5.9 ns   5.68 to 6.26 ns
clk flop skew                  3.1 ns          2.3 ns          0.58 ns
worst SRAM pin from the mean   not read        -1.28 ns        +0.07 ns
worst port register            not read        -1.18 ns        +0.16 ns
delay cells                    149             0               914
=============================  ==============  ==============  ==============

The stock column is from the fifteen-lane placement, the others from the
eight-lane one. The figures of the last two columns are from
``scripts/clock_tree.tcl`` with placement parasitics, which fails on the
unbalanced tree as it should::

    over 0.500 ns: grid_bank[0].memory/macro/clk0 at -1.126 ns
    [ERROR FLW-0062] 80 SRAM clock pins or port registers lie outside the bound of the mean arrival

With the tree built, the flow SDC's budgets on ``scan_mode`` failed at the
clock gates (-1.70 ns at ``control/predictor.centre_gate.gate/SCE``), and the
clk budget of ``scan_en`` into hclk registers failed its 12 ns crossing
bound by 5.4 ns, because that bound ignores latency at the capture end
only. No sign-off mode times either path this way, so
``flow/flow_exceptions.sdc`` cuts them for setup from the clock tree on.
After that, repair took setup from -0.269 to +0.007 ns and hold from -0.249
to +0.043 ns, with 322 hold buffers.

Moving the gates stretched their enable nets, and the stage ended with 240
slew and 4 capacitance violations on them (``GATE`` and ``SCE`` pins, up to
2.67 ns). The route stage repairs them on the global routes. The builder's
macro tree was not tried on the eight-lane placement.
