Constant logic and SRAM output loads
====================================

The second run took the updated RTL (63,917 cells in the Yosys report) to
detailed placement with setup met (WNS +0.137 ns at the slow corner, TNS 0)
and hold +0.055 ns at the fast corner with ideal clocks. Global routing
found no overflow (13.5% of met1 to met4 used). ``signoff run --early`` on
the placed database passed its lock, sdc, constrained, exceptions and tap
checks.

Two faults remained in ``electrical.txt``: 1,323 slew and 77 capacitance
violations.

Most slew violations sat in the deblur adder trees, on nets that never
switch::

    source/deblur/reduction[0].tree/level.next/_0590_/Y    0.50    7.75   -7.25 (VIOLATED)

The timer disabled 15,675 arcs as constant. Each level of
``msc_carry_save_tree`` was kept as its own module, so the constant bits of
the partial products stopped at every boundary, and repair skips nets that
carry no timing path. With ``SYNTH_MINIMUM_KEEP_SIZE = 4000`` the trees and
other small modules are flattened into their parents and the constants
propagate.

============================  ==========  ==========
Synthesis                     keep all    keep 4000
============================  ==========  ==========
cells (Yosys report)          63,917      55,869
cell area                     0.396 mm2   0.359 mm2
arcs disabled as constant     15,675      185
============================  ==========  ==========

The capacitance violations were SRAM read data pins, which allow 0.03 pF::

    reference_bank[0].memory/macro/dout0[31]    0.03    0.14   -0.11 (VIOLATED)

Global placement had left capture registers hundreds of microns from their
pins, some behind repair buffers. Detailed placement now removes those
buffers and puts each register in front of its pin before repair. On the
run 2 database this moved all 512 registers, removed 836 buffers and left
no violation on an SRAM pin.

Static IR drop, with each SRAM at 10.62 mW and 0.209 W in all at the fast
corner, was 0.17% on VPWR when every met5 strap is a pin. A second analysis
fed at the ends of the 20 met5 straps of each net only gave 1.11% on VPWR
and 1.15% on VGND, under the 3% limit. ``-source_type`` has no effect on
this grid because its nets have block pins, so the strap-end feed is made by
rebuilding the pins in the check session.

The chain check was also run on this database with the first flops of
chains 0 and 8 swapped, and failed as it should::

    Scan chain 0 ends on scan_out[8]
    Scan chain 8 ends on scan_out[0]
    [ERROR FLW-0023] Scan chain check found 817 errors

The channel check stopped the floorplan with ``MACRO_CHANNEL = 50``
(``FLW-0004 Banks grid,1 and grid,0 are only 49.68 um apart``) and with
``MACRO_EDGE_CHANNEL = 15`` (``FLW-0003 Bank grid,0 lies 16.10 um from the
core edge``).
