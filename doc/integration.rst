Cunninghamia-MSC integration
============================

``msc`` is a hard block of 2631.42 x 2108.96 um in sky130hd with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros inside. It runs on two
asynchronous clocks, clk for the data path at 12.0 ns and hclk for the
AHB-Lite slave at 20.0 ns, and has nine scan chains. This guide gives what
you need to place it, power it, clock it and time it on the chip. The ports,
framing and registers are in the Cunninghamia-MSC interface, and the
behaviour of clocks, resets and modes in the Cunninghamia-MSC specification
(Clocks, resets and modes).

The figures below come from the seventeenth closing run (commit e440343,
recorded in the closing runs' record), whose sign-off timed the final
database of revision A at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with
extracted parasitics and a 5% OCV derate, and from the clock-tree report
and the views of the same database. That database holds every repair of
the RTL, and its sign-off ended ``SIGNOFF PASS``. The SRAM has only a
typical Liberty view, which is derated by 10% at every corner, so every
figure with an SRAM in its path is an estimate.

Views
-----

``make views`` writes the views of a final database into a folder of their
own. By default it reads ``build/msc/final`` and writes ``build/msc/views``;
``VIEWS_FROM`` and ``VIEWS_DIR`` name other folders, for example those of
the revision-B ECO. It then reads every view back in fresh sessions
(``make views-check`` does this alone), with the kit's own SRAM view.

======================================  =======================================================
File                                    Content
======================================  =======================================================
``msc.gds``                             layout with the standard cells and SRAMs merged
``msc.lef``                             abstract, with every layer from li1 to met5 blocked
                                        over the whole block
``msc_slow.lib``, ``msc_fast.lib``      timing model at ss_100C_1v60 and ff_n40C_1v95, each
                                        written in a session of its own
``msc.v``                               netlist without supplies, taps, decap or fill
``msc_power.v``                         netlist with VPWR and VGND on every cell, taps and
                                        decap included
``msc_slow.spef``, ``msc_fast.spef``    parasitics, max RC and min RC
``msc_func.sdc``, ``msc_shift.sdc``     constraints of each mode, written out flat
======================================  =======================================================

There is no typical view, because the flow extracts and models the slow and
fast corners only.

The Liberty models are written in the functional mode. ``scan_en`` and
``scan_mode`` are held at 0 in that mode and have no arcs, so to time the
shift mode on the chip, use the netlist, the SPEF and ``msc_shift.sdc`` in
place of the model. The model writer leaves out the SDC's derates, so the
models carry neither the 5% OCV derate nor the SRAM's 10%. Derate the
``msc`` cell as you derate the chip's other cells.

The SDC files need no other file. Their port delays count from a register
clock pin inside the block (``-reference_pin``), so they must be read with
the netlist, not with the model. That register was chosen nearest the mean
clock arrival at both corners at once, whereas the sign-off chooses one at
each corner, so port slacks can differ a little from the sign-off's. At
the slow corner the worst setup slack in the functional mode read back
from the seventeenth run's files is +0.033 ns, against +0.032 ns in its
sign-off.

Pins
----

Signal pins lie on met3 on the west and east edges and on met2 on the
north and south edges. The positions are from the closing run's database, measured from
the block's lower-left corner.

=======================================================  =====  =====  ============================
Ports                                                    Edge   Layer  Span
=======================================================  =====  =====  ============================
``s_tile_*``, ``s_ref_*``                                west   met3   y = 1500 to 1626 um
``m_out_*``                                              east   met3   y = 975 to 1469 um
``ahb_*``, ``enc_*``, hclk, rst_n, hresetn               north  met2   x = 2310 to 2629 um
clk                                                      north  met2   x = 1606 um
``scan_*``                                               south  met2   x = 583 to 914 um
VPWR, VGND                                               west,  met5   4.8 um squares at the strap
                                                         east          ends, see Power
=======================================================  =====  =====  ============================

Every output is driven by a register. The constraints assume a
sky130_fd_sc_hd__buf_2 driving each input, a load of 20 fF on each output
and at most 0.5 ns of transition. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]`` are not read, and their pins connect to nothing inside.

Power
-----

The block has one supply pair, VPWR (1.8 V nominal) and VGND. Its grid has
met1 rails of 0.48 um on every cell row, met4 vertical straps of 1.6 um and
met5 horizontal straps of 4.8 um, both at a pitch of 108.8 um. The met5
straps cross the SRAMs and drop onto their met4 rings, and run to the west
and east edges of the block. The block's supply pins are 4.8 um squares on
met5 at those strap ends, 19 on each edge for each rail, because the
abstract blocks met5 over the whole block and the chip can reach the straps
only there. Connect every one of them. With each rail fed at its 38 pins,
the sign-off's static IR drop is 0.57% on VPWR (10.2 mV) and 0.63% on
VGND (11.3 mV) for 134.3 mW on the workload at tt_025C_1v80, with each SRAM
at its Liberty power plus 6 mW, and the worst drop lies in the middle of
the block. The chip's own grid drop up to those pins comes on top, within
the 3% that the two levels share.

Clocks
------

The insertion delay is the mean arrival of the flops after the clock pin,
and the range is that of all flops. The port registers are the flops on
port paths, given as their largest offset from the mean.

=====  =========  ========  =======  ==================  ===================  ===========  ==============
Clock  func       shift     Corner   Insertion (mean)    Range                Flop skew    Port registers
=====  =========  ========  =======  ==================  ===================  ===========  ==============
clk    12.0 ns    40.0 ns   slow     5.163 ns            4.897 to 5.530 ns    0.633 ns     +0.133 ns
clk                         typical  2.910 ns            -                    -            -
clk                         fast     1.932 ns            1.817 to 2.056 ns    0.239 ns     +0.042 ns
hclk   20.0 ns    40.0 ns   slow     1.776 ns            1.727 to 1.864 ns    0.137 ns     +0.088 ns
hclk                        typical  0.970 ns            -                    -            -
hclk                        fast     0.639 ns            0.618 to 0.682 ns    0.064 ns     +0.043 ns
=====  =========  ========  =======  ==================  ===================  ===========  ==============

The SRAM clock pins lie between -0.170 and +0.133 ns of the clk mean at the
slow corner. Setup uncertainty is 0.36 ns on clk and 0.6 ns on hclk, hold
uncertainty 0.05 ns. The typical figures are the sign-off's, and the
others come from the clock-tree report of the same database.

Balance the chip's clock tree so that the registers on the other side of
each interface see their clock edge at the block's mean arrival. The port
budgets below count from that arrival, so the clock must reach the clk pin
5.163 ns (slow) or 1.932 ns (fast) ahead of those registers.

Resets
------

rst_n resets the clk domain and hresetn the hclk side of the bridge. Both
are active low and assert asynchronously. rst_n releases through a
two-stage synchronizer, and the constraints bound it to 12.0 ns from the
pin to any register and time no hold on it. hresetn releases through a
one-stage synchronizer, so you must release it just after a rising edge of
hclk, as AHB-Lite requires. Its release is timed as an hclk input with the
bus budget (see Port budgets), for recovery and removal at that
synchronizer in the functional mode, and at every hclk register through
the scan bypass in the shift mode. At ``bus_reset.first_stage`` the
sign-off reads a recovery slack of +9.133 ns at the slow corner and a
removal slack of +0.174 ns at the fast corner.

=======  ==========================  ==============
Reset    Minimum length              At 12 and 20 ns
=======  ==========================  ==============
rst_n    8 clk and 4 hclk cycles     96 ns
hresetn  8 clk and 4 hclk cycles     96 ns
=======  ==========================  ==============

The lengths count cycles of both clocks, so both must run while a reset
is asserted. The first access after a reset and the responses around it
are given in the Cunninghamia-MSC specification (Clocks, resets and
modes).

Port budgets
------------

A budget is the time given to the chip outside the block. On an input it
is the latest arrival after the clock edge, on an output the time the
outside needs before the next edge, both counted from the mean arrival.
The earliest arrival is 0 ns on every input and output, so the hold
figures of the sign-off already cover outside paths of no delay.

======================================  =====  ==========  ==========
Ports                                   Clock  func (ns)   shift (ns)
======================================  =====  ==========  ==========
``s_tile_*``, ``s_ref_*``               clk    4.8         10.0
``enc_*``                               clk    6.6         10.0
``m_out_*``                             clk    5.4         10.0
``ahb_*``                               hclk   9.0         10.0
hresetn (release)                       hclk   9.0         10.0
``scan_in[0..7]``, ``scan_out[0..7]``   clk    6.0         10.0
``scan_in[8]``, ``scan_out[8]``         hclk   6.0         10.0
``scan_en``, ``scan_mode``              both   held at 0   10.0
======================================  =====  ==========  ==========

In the shift mode ``scan_mode`` is held at 1 and ``scan_en`` is bounded to
40 ns into either domain. Every budget is met in the sign-off run.

Scan and test modes
-------------------

Every flop but the six spare flops (inputs tied, kept for ECOs) is a scan
flop on one of nine chains: chains 0 to 7 on clk, of 667 or 668 flops, and
chain 8 on hclk, of 87 flops, 5,426 flops in all. ``scan_in[i]`` and
``scan_out[i]`` are the ends of chain i. No chain mixes clocks, so there
are no lockup latches.

========  ===========  =========  ==================================================
Mode      scan_mode    scan_en    Use
========  ===========  =========  ==================================================
func      0            0          normal operation
shift     1            1          shift at 25 MHz (40 ns on both clocks)
capture   1            0          capture with the shift mode's constraints
========  ===========  =========  ==================================================

In scan mode the reset synchronizers are bypassed, so the tester drives
every register's reset from rst_n and hresetn and holds it steady while the
chains shift. Every clock gate is enabled in scan mode. The longest chain,
of 668 flops, shifts in 27 us. All nine chains shift through in the
simulation of the routed netlist, and no chain ends on a synchronizer's
first stage (the floorplan and scan check on the final database).

Revisions
---------

Revision A is the base design, and the views and figures above are for it.
Revision B is an ECO on the routed revision-A database, for which spare
cells are placed in the warp engine's issue, coordinate and output stages.
It changes only how a pair of output pixels with a bank conflict is
issued. Revision A stalls the pair for one cycle, and revision B issues the
first pixel alone and carries the second into the next pair. The ports, the
registers and the output data are the same, and only the beat timing and
the STALLS count differ, as given in the Cunninghamia-MSC specification
(Revision A and Revision B). The sustained workload takes 22,764 cycles an
exposure in revision A and 22,746 in revision B.

The patch changes no port, pin, outline, SRAM place or clock buffer, so the
abstract and the pin sides hold for both revisions, and the clock figures
of a revision-B database are those of the revision-A database it was built
on. ``make eco-views`` writes the views of revision B from
``build/msc/revision_b`` into ``build/msc/views_revision_b``, as
``make views`` does for revision A, and reads them back.

Revision B is not signed off. Its database comes from run
``eco_revision_b_closing_17``, the ECO stage of commit 5c557b8 on the
seventeenth closing run's final database, and its clock figures are
therefore those above. Its sign-off passes setup (+0.005 ns at
ss_100C_1v60), hold (+0.040 ns at ff_n40C_1v95), the shift mode, the port
budgets, the clock slew (124.0 ps at tt_025C_1v80), IR drop fed at the
strap ends (0.58% on VPWR, 0.64% on VGND), the ECO's budget (126 cells
added, 160 moved), DRC and LVS, and the nine scan chains hold 668 to 670
flops on clk and 87 on hclk. It fails on these items:

=====================  ==========================================================
Check                  Revision B
=====================  ==========================================================
slew and capacitance   406 pins over 0.5 ns at ss (worst 3.62 ns, the D net of
                       the three sample_odd registers), 8 over capacitance, on
                       nets that the patch stretches across the block
antenna                65 nets over the ratio
equivalence            10 sampler bits undecided at the check's limit, proved
                       equal by the project's ABC run
=====================  ==========================================================

Do not tape out revision B from this database. Use its views to plan the
block's second stepping.

The revision-B database of Release 1.0 (run ``eco_revision_b_output``,
stage at commit d9634af on the ninth closing run's base) is superseded. It
is built from the RTL before every repair of stream recovery and of the
bridge's responses around the resets.

Timing and IR excerpts
----------------------

Short excerpts of the sign-off reports come with the views, for each
revision in a folder of its own (``runs/handoff/revision_a`` and
``runs/handoff/revision_b``). ``timing.txt`` holds the worst path of each
check and path group, for setup and hold in both modes at the slow and fast
corners, and ``ir.txt`` the IR-drop summary of each rail. Their first line
names the run. They are written by ``scripts/report_excerpts.py`` from a
sign-off folder.

What is open
------------

Revision A is signed off, and nothing of it is open.

Revision B is open: its sign-off fails on slew and capacitance, antennas
and the undecided equivalence points given in Revisions. Its setup holds
by a small margin, because revision B holds the coordinate stage in the
same cycle as the conflict check of the pair entering the issue stage,
and the registered look-ahead that would end that path needs more cells
than the ECO's budget of 150 leaves.
