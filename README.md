# Cunninghamia-MSC

Cunninghamia-MSC (block `msc`) is the multi-exposure stitching and
motion-blur compensation block of a flying-camera connector-inspection
vision chip. It takes 64 x 64 source tiles from the frame-store DMA,
removes motion blur along the travel axis with a five-tap filter, registers
each exposure against the previous one with an SAD correlator and a
parabolic fit, corrects lens distortion through an AHB-loaded grid, and
writes feathered 56 x 56 mosaic tiles. It is one flat sky130hd block with
eight 512 x 32 SRAM macros, clocked at 83.3 MHz (12.0 ns) at the slow corner.

![Placed msc block](doc/layout_placed.png)

The picture shows the placed block: the four tile banks at the centre with
their read ports on the cross-shaped channel, the reference banks in the
west corners beside the correlator, the grid banks on the north edge and the
output stage to the east.

## Targets and results

Figures at ss_100C_1v60 with 5% derates (10% on the SRAM) come from the
flow's own timing: at placement with ideal clocks, after the clock tree
with placement parasitics, and at global route with routing estimates. No
routed database exists yet, so no figure comes from extracted parasitics or
from a whole sign-off run, and all are estimates. The SRAM has only a
typical Liberty view, so every figure that includes it is an estimate too.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk at ss_100C_1v60 | 12.0 ns, setup uncertainty 0.36 ns | WNS -0.005 ns at global route; +0.099 ns after the clock tree | runs/route.rst |
| hold at ff_n40C_1v95 | met, uncertainty 50 ps | WNS +0.051 ns at global route | runs/route.rst |
| hclk | 20 ns, setup uncertainty 0.6 ns | met at global route (flow SDC) | runs/route.rst |
| scan shift | 25 MHz | not yet timed on the layout; the early sign-off reads the shift SDC | CI |
| clock tree | trunk from the die centre, SRAM pins balanced | 0.58 ns flop skew, SRAM pins within +0.07 ns of the mean (placement parasitics) | runs/clock_tree.rst |
| exposure, sustained workload | at most 25,000 cycles | 22,764 cycles (revision B: 22,746) | bench `+test=workload` |
| instances | about 38,000 | 48,215 synthesized at LANES = 8 (55,416 at 15); 61,236 after the clock tree | runs/logic_checks.rst |
| correlator lanes | 8 to 15 | 8 | runs/lanes_8.rst |
| outline | 1.25 : 1, 48% utilization | 2628.0 x 2099.8 um core (1.252), 48.00% at the floorplan, 51.30% after the clock tree | runs/clock_tree.rst |
| static IR drop | at most 3% per rail, SRAM at 6 mW more | 1.01% VPWR, 1.05% VGND (placed, straps fed at their ends) | runs/lanes_8.rst |
| signal layers | met1 to met4 | met1 to met4 (flow setting, floorplan check) | CI |
| routing | no overflow, no marker, no antenna | 0 overflow; detailed route not finished (antenna repair rounds) | runs/route.rst |
| scan | full scan, chains by domain | 8 chains of 667 flops on clk, 1 of 88 on hclk | CI |
| ECO budget | at most 150 added cells | about 125 cells added by the revision-B patch, counted in a resynthesis of the warp engine | eco/revision_b.patch |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | CI |
| mutants | 26 of 30, 14 of 20 control | passed | CI |
| logic checks | equivalence, netlist against RTL, structure, crossings, gate simulation | equiv, crossings, gatesim pass; rtl fails (signoff/pending); structure passed on a copy with the spare clocks tied, as the ECO stage ties them | runs/logic_checks.rst |
| sign-off | SIGNOFF PASS | not run: no routed database | |

## Status

The design is not signed off, and the RTL is not frozen. The RTL, the
reference model and the testbench are complete for revision A and pass
every run of the bench, with coverage and mutants, in CI. The flow has
stages to the GDS: spares, a trunk-fed clock tree with branch balancing,
global and detailed routing with antenna repair, an ECO stage on the routed
block, the final views and the sign-off targets. The first route reached
the end of its first detailed route with 7 markers, but its antenna repair
rounds each took a two-hour route and had not finished when the run was
stopped (runs/route.rst), so there is no routed database, GDS or whole
sign-off run yet.

The logic checks of `signoff run` on the clock-tree netlist pass except
`rtl`, which cannot match the correlator's register arrays by name after
synthesis (signoff/pending, runs/logic_checks.rst). Its fix needs a new
synthesis, which is why the RTL is not declared frozen.

The revision-B patch exists in eco/. Applied to a copy with the
testbench's revision switched to B, it passes every run of the bench, with
a largest exposure of 22,746 cycles; it has no sign-off configuration yet.

Known weaknesses: the reference-bank to feather path crosses the die and
has the smallest register margin (runs/lanes_8.rst); the spare stage leaves
the spare flops' clock pins open, which only the ECO stage repairs; a CI run
takes about 27 minutes, over the 20 that CI aims at, mostly in global
placement.

## Running it

You need the machine's `signoff` command (the project's sign-off: only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros
(`$PDK_ROOT`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msc.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement (failing on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan check
with its negative case, and the scan shift and four-state reset checks.

`make` rebuilds every stage from the committed files up to the GDS;
`make place` stops at detailed placement. Stages rerun when the content of
their inputs changes. `build/` is the build folder; make it a link to a
folder under `/var/cache` if you want results to outlive the checkout.

`make signoff` builds the GDS, runs the whole
`signoff run signoff/msc.toml --record` (figures into runs/signoff.csv),
and then the project's own checks on the final database: the clock-tree
figures (`make clock-report`), utilization at the floorplan and at the end
(`make utilization`), the scan shift through every chain and the four-state
reset simulation. A whole run takes several hours on 8 threads, most of it
in detailed routing. `make views` writes the hand-off views into
`build/msc/views`: GDS, abstract LEF, one Liberty file for each corner
(each from a session of its own), netlist, SPEF for each corner and the SDC
of each mode.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, memories, conflict rules, clocks, resets, floorplan |
| doc/interface.rst | ports, framing, AHB-Lite map, registers, shared resources |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| flow/README.rst | the physical flow and its reports |
| runs/ | run table (runs.csv) and a record of each run that decided something |
