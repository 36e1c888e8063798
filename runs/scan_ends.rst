Scan chain ends and SRAM input drivers
======================================

The whole sign-off run of the flat block failed, among other items, on the
functional-mode budget of ``scan_out[7]`` (6.0 ns, missed by 0.24 ns) and on
long wires into SRAM signal inputs, which have no diode and broke the
antenna rule (worst ratio about 18,000 on ``reference_bank[0]`` ``addr0[5]``)
and the slew limit. Both were fixed in the flow and tried on a copy of the
global placement of that block, through the detailed placement stage and then
the spare and clock-tree stages, on 2 threads.

Scan chain ends
---------------

The chains were a serpentine over bands of 20 rows across the die, cut into
eight equal parts, so the chain ends lay wherever the cuts fell. Chain 7 ended
on ``control.predictor.position[35]`` in the north of the die, 3,760 um from
its pin on the south edge, and the path to the port took eleven wire buffers:

::

    Scan chain 7 on clk: 666 flops, first 2478 um from scan_in, last control.predictor.position\[35\]$_DFFE_PP_ 3760 um from scan_out
    0.00    0.00 ^ control.predictor.position[35]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
    0.31    5.06 v wire34918/X (sky130_fd_sc_hd__buf_6)
    0.28    5.61 v output33833/X (sky130_fd_sc_hd__buf_4)
            0.03   slack (MET)

The detailed placement stage also moves the SRAM read capture registers to
their pins after the chains are stitched, which left 169 scan hops longer
than 500 um.

``scan_stitch.tcl`` now picks, for each domain, the flops nearest the middle
of the ``scan_out`` pins as the last flops of its chains and the flops
nearest the ``scan_in`` pins as the first, never a synchronizer's first
stage at the end. The other flops are cut into wedges of equal count by
their angle around the pins, two wedges a chain, and each chain runs out
through one wedge and back through the other in a serpentine over bands of
20 rows. The chains keep 666 flops each on clk and 88 on hclk. Detailed
placement now stitches the chains again, after the SRAM drivers and capture
registers have moved.

Chain 8 cannot end near its pins. All 88 hclk flops sit in the AHB bridge at
the north edge, so its first and last flops are 3.4 to 3.7 mm from the south
edge. ``scan_out[8]`` keeps 8.2 ns of slack, so this is left as it is.

SRAM input drivers
------------------

Timing-driven global placement drives most SRAM inputs from ``buf_12`` cells
that stand beside the source logic, so 330 of the 456 signal inputs had a
driver more than 100 um away. ``sram_drivers.tcl``, run at the start of the
detailed placement stage, leaves a driver that is within 20 um of the halo.
A flop, buffer or tie cell whose loads are all on one edge of one macro (scan
inputs aside) is moved just outside the halo in front of those pins, and
every other input gets a ``buf_4`` of its own there. The 375 nets from the
moved buffers and the new buffers to the pins are held with dont_touch
through ``repair_design`` and ``repair_timing`` and released before the last
legalization. The nets of the moved flops are not held, because they also
drive a scan input that the chain may put far away.

::

    SRAM input wires after global placement: longest 1064.5 um to grid_bank\[0\].memory.macro/addr0[3], 330 over 100 um
    SRAM input drivers: 13 flops and 219 buffers or ties moved, 156 buffers inserted, 68 left near their pins
    Holding 375 SRAM input nets through repair
    SRAM input wires after legalization: longest 31.8 um to tile_bank\[0\].memory.macro/din0[26], 0 over 100 um

No tie cell was moved, because every tie was already beside its pin.

Results
-------

The distances are Manhattan, from the centre of the flop or from the driver
pin to the port or the SRAM pin. The old figures were measured on the
block's own databases with the same procedures (``check_scan_chains`` and
the wire report of ``sram_drivers.tcl``). The scan links and the port
slacks were read in separate OpenROAD sessions on the saved databases, with
the SDC read again after the clock tree as the stage does. Timing is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold with placement parasitics, with ideal clocks
after detailed placement and propagated clocks after the clock tree.

=======================================  =======================  =======================
Figure                                   Sign-off block           scan_ends
=======================================  =======================  =======================
setup WNS, detailed placement            +0.034 ns                +0.230 ns
hold WNS, detailed placement             +0.058 ns                +0.058 ns
slew and capacitance violations          0, 0                     0, 0
cells after detailed placement           50,946                   50,854
``scan_out[7]`` slack, placement         +0.03 ns                 +4.13 ns
worst clk ``scan_out`` slack, CTS        +0.15 ns                 +3.85 ns
clk chains, last flop to ``scan_out``    1,151 to 3,760 um        262 to 300 um
clk chains, ``scan_in`` to first flop    1,092 to 2,824 um        130 to 221 um
chain 8, first and last flop             3,713 and 3,597 um       3,707 and 3,441 um
scan links (Q to SCD), over 500 um       358 mm, 169              169 mm, 32
longest SRAM input wire                  818 um                   31.8 um
SRAM input wires over 100 um             321                      0
setup WNS, CTS                           +0.132 ns                +0.008 ns
hold WNS, CTS                            +0.039 ns                +0.043 ns
slew violations, CTS                     59                       74
=======================================  =======================  =======================

The worst setup path after detailed placement moved from ``scan_out[7]`` to
``warp.feather.out_data[2]`` (+0.23 ns against +0.11 ns for that family
before). After the clock tree the worst paths run from ``scan_en`` to the
SCE pins of ``warp.output_buffer`` (+0.01 to +0.02 ns). The same pin of the
old block had +0.45 ns: the clock arrives 0.05 ns earlier there, and the
``scan_en`` tree, which repair rebuilt differently, arrives 0.39 ns later.
The flow times these paths because it leaves ``scan_en`` free, while the
functional mode of sign-off holds ``scan_en`` at 0, so they can only stop
the flow's own gates. Every slew violation after the clock tree, in both
databases, is on a clock net. None is on an SRAM pin.

The scan chains passed ``check_scan_chains`` in every stage, and the
gate-level shift check passed on the new detailed placement::

    scan_shift: chain 7 on clk: 666 flops, pattern out after 666 cycles, ok
    scan_shift: 9 passed, 0 failed
    scan_shift: PASS

The chain check was seen to fail on bad input. With the exclusion pattern
set to ``*port1_read_data*`` it reported every clk chain as ending on an
excluded flop (FLW-0023), stitching again with that pattern moved the ends
to the next flops (488 to 581 um), and a cut SCD pin gave ``Scan chains hold
5415 of 5416 scan flops`` (FLW-0023).

Antenna check on the global routes
----------------------------------

Both clock-tree databases were routed globally with the route stage's
layers, no reserve and 100 congestion rounds, with the SRAM inputs given
their gate area of 0.06 um2, and ``check_antennas`` was run on the global
routes without any repair:

=======================================  =======================  =======================
Figure                                   Sign-off block           scan_ends
=======================================  =======================  =======================
nets over the antenna limits             575                      511
pins over the antenna limits             646                      580
SRAM input pins over the limits          54                       13
worst SRAM input pin                     18,621 (addr0[5])        539 (wmask0[2])
=======================================  =======================  =======================

The old worst pin is ``reference_bank[0]`` ``addr0[5]`` on met4, the pin of
the sign-off failure. The 54 old pins are address, data, chip-select and
write-enable inputs and eight write-mask bits. The 13 that are left are all
``wmask0`` bits tied by a ``conb_1`` beside the pin, at 457 to 539 against
the side-area ratio of 400 on met4, and they include the eight of the old
block. A tie has no output diffusion, so the short stub up to the met4
pin is unprotected. The detailed route of the
sign-off block showed no write-mask pin in its antenna report, so the global
routes overstate these stubs.

Open items
----------

The route stage was not run, so the antenna and slew figures of the routed
block are not known. If the write-mask ties fail after the detailed route,
a buffer between each tie and its pin gives the stub a diffusion. The global
placement stage itself was not run again. Its stitching was tried on the
saved global placement, where the check passed and the clk chains ended 487
to 567 um from their pins. The spare and clock-tree stages were run from the
committed scripts.
