Sign-off of the flat block
==========================

This is the first whole run of ``signoff run signoff/msc.toml --record`` on
the flat netlist of the frozen RTL. The block is run B of
runs/north_channel.rst: the flow of commit caf7fe5 with the tile block 48 um
south, floorplan to clock tree on 6 threads, the route stage's global route
on 8, and the detailed route (0 markers in 36 minutes) on 10 from the saved
global route. The ECO stage was passed by: its database is the routed one,
and the final stage and the GDS ran on it.

Results
-------

The run ended ``SIGNOFF FAIL``, with DRC clean (1,333 s), IR drop 0.13% on
each rail and 129.1 mW on the workload at the typical corner. The checks
rtl, structure, constrained, routing and lvs failed only because
signoff/pending still listed their items from the kept-module block ("nothing
fails under the pending row"), and those rows were then removed.

The checks that failed on the kept-module block and pass here are rtl,
structure (the spare flops are on clk), constrained, routing and lvs. What
is open::

    OPEN  slack        43 of 45 items passed
      setup/func/ss_100C_1v60: -0.14868 ns, reference_bank[1].memory.port1_read_data[3]$_DFF_P_/Q
        to warp.feather.out_data[4]$_DFFE_PP_/D; 3 of 12055 endpoints miss
      output_setup/func/ss_100C_1v60: -0.23983 ns, control.predictor.position[35]$_DFFE_PP_/Q to scan_out[7]
    OPEN  electrical   slew/func/ss_100C_1v60: 542 pins over; worst wire34489/A 1.273 ns
    OPEN  clocks       slew/func/tt_025C_1v80: 261.64 ps (at most 150), warp.issue.issue_column[3]$_DFF_P_/CLK; 62 of 5422 pins over
    OPEN  antenna      191 nets break an antenna rule

Hold passes at every corner in both modes. The project's own checks on the
final database pass: the clock-tree script (flop skew 0.735 ns at the slow
corner, SRAM clock pins from -0.071 to +0.199 ns of the mean), the scan
shift through all 9 chains, and the four-state reset simulation.
Utilization is 48.03% at the floorplan and 52.03% at the end.

========================  ==================  ==================
Figure                    Kept-module block   Flat block
========================  ==================  ==================
setup WNS, ss             +0.002 ns           -0.149 ns
hold WNS, ff              -0.020 ns           met
slew pins over, ss        728                 542
clock pins over, tt       57                  62
antenna nets              194                 191
router markers            4                   0
rtl check                 fails               passes
========================  ==================  ==================

What follows
------------

The ECO stage is meant to close the slack, slew, clock-slew and antenna
items on this block. It was started on a copy of the routed database at
the same time as this run: 74 clock buffers for 150 slow clock pins, 582
resized cells and 6,182 nets to route again. It had not ended when this
record was written, so its figures are not here.
