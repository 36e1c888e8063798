Flattened small modules
=======================

This run took the RTL of that time through the flow with
``SYNTH_MINIMUM_KEEP_SIZE = 4000`` and with the SRAM capture registers moved
to their pins. Synthesis gave 55,416 cells in the Yosys report, and the
core came out at 2648.2 x 2116.2 um.

=========================  ==============  ==============
Figure                     constant_logic  keep_size
=========================  ==============  ==============
cells after placement      77,578          66,197
cell area                  0.561 mm2       0.510 mm2
utilization                50.93%          50.67%
setup WNS, slow            +0.137 ns       +0.015 ns
hold WNS, fast (ideal)     +0.055 ns       +0.059 ns
global route overflow      0               0
slew violations            1,323           255
capacitance violations     77              46
=========================  ==============  ==============

The worst setup path is still a recovery check from the reset synchronizer
across the die::

    Startpoint: core_reset.second_stage$_DFF_PN0_
    Endpoint: source.reference_input.skid.in_ready$_DFF_PN0_
      (recovery check against rising-edge clock clk)
    0.02 (MET)

Forty-six SRAM read data pins were still over 0.03 pF
(``reference_bank[0].memory/macro/dout1[24]    0.03    0.09``). The
registers had been moved and legalized next to their pins, and
``improve_placement`` then swapped them back towards their loads. It is no
longer run. Most of the remaining slew violations sit on nets that the timer
holds constant, such as the select of nine top-level ``mux2_8`` cells
(``_1794_/S``, 1.62 ns).

The edge-fed IR drop rose to 2.71% on VPWR and 2.75% on VGND at 0.198 W,
against 0.19% with every met5 strap as a pin. That is under the 3% limit,
but the clock tree will add power, so the met5 straps were widened from 3.2
to 4.8 um for the next run. A check with 50 mW on each SRAM raised the
total power of the analysis from 0.150 to 0.513 W, which shows that the
SRAM power override is applied.
