First whole sign-off run
========================

``signoff run signoff/msc.toml --record`` ran twice on the final database
and GDS of runs/route_resumed.rst, with ``files.synth`` the kept-module
netlist that the block was placed from. The ECO stage had failed on this
block, so the final stage read the routed database unchanged.

First run
---------

DRC, IR drop, power, the grid, placement, macros, gate simulation,
equivalence, crossings, coverage and mutants passed. The new finding was in
the shift mode::

    fail setup/shift/ss_100C_1v60: -9.2185 ns (at least 0), scan_en to
        control/bridge_ahb.request_write_data[6]$_DFF_P_/SCE; 5424 of 17493 endpoints miss

scan_en carries an input delay against each clock, because it reaches the
registers of both domains. The 12 ns bound between clk and hclk then also
took scan_en's clk delay into the hclk registers (and the hclk delay into
the clk registers). The shift mode now bounds scan_en into each domain by
the 40 ns shift cycle. A run of the timing checks alone on the same
database then passed setup in both modes, and the exceptions check found
every exception matching a path. A first try with false paths instead was
refused by the constrained check, which wants every path between the
clocks bounded.

Second run
----------

The second run, with the new constraint, gave these results. Its figures
are in runs/signoff.csv.

===========  ======  =========================================================
Check        Result  Figure
===========  ======  =========================================================
slack        fail    setup +0.002 ns (ss, both modes); hold -0.020 ns on 5
                     endpoints at ff (warp.issue.issue_ay[8] to read_ay[6])
electrical   fail    728 pins over 0.5 ns slew at ss, worst 1.68 ns; one SRAM
                     output at 31 fF for 27.6
clocks       fail    clock slew up to 475 ps at tt (limit 150), 57 pins
antenna      fail    194 nets, worst ratio 19,255 on SRAM data inputs
routing      fail    4 met1 shorts between 2 pairs of nets in the correlator
lvs          fail    the same 2 shorts
structure    fail    6 spare flops with an open clock pin
constrained  fail    the same 6 flops have no clock
rtl          open    1,115 of 5,323 registers differ (kept-module netlist)
drc          pass    236 rules, 0 markers (1,501 s)
ir           pass    0.140% on VPWR, 0.131% on VGND
power        pass    130.2 mW on the workload at tt, 85.0 mW in the SRAMs
===========  ======  =========================================================

The project's own checks on the same database:

* ``scripts/clock_tree.tcl`` fails. Flop skew is 0.847 ns at the slow
  corner, and the clock pin of ``reference_bank[1]`` port 1 arrives
  0.521 ns after the mean, over its bound of 0.5 ns.
* ``scripts/utilization.tcl``: 48.00% at the floorplan, 51.69% at the end
  (cells, taps and macros over the core).
* ``scripts/scan_shift.sh`` traces all nine chains intact (8 of 667 flops on
  clk, 1 of 88 on hclk), but the shift simulation loses 1 to 15 bits on
  chains 0 to 5. The simulation uses zero-delay cell models, so a race
  behind the clock tree's balancing cells cannot be told apart from a real
  hold miss here. The script first also failed on the six spare flops off
  the chains. It now counts them apart.
* ``scripts/four_state.sh`` passes: 8 of 8 control outputs are known after
  reset.

What did not run: the ECO stage's repair of slew, hold and the router's
markers on this block, and any antenna repair after the detailed route.
