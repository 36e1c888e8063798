# Cunninghamia-MSC

Cunninghamia-MSC (block `msc`) is the multi-exposure stitching and
motion-blur compensation block of a flying-camera connector-inspection
vision chip. It takes 64 x 64 source tiles from the frame-store DMA,
removes motion blur along the travel axis with a five-tap filter, registers
each exposure against the previous one with an SAD correlator and a
parabolic fit, corrects lens distortion through an AHB-loaded grid, and
writes feathered 56 x 56 mosaic tiles. It is one flat sky130hd block with
eight 512 x 32 SRAM macros, clocked at 83.3 MHz (12.0 ns) at the slow corner.

![Routed msc block](doc/layout_routed.png)

The picture (written by flow/picture.tcl from the final database of the
run in runs/route_resumed.rst) shows the routed block: the four tile banks
at the centre with their read ports on the cross-shaped channel, the
reference banks in the west corners beside the correlator, the grid banks on
the north edge and the output stage to the east.

## Targets and results

The measured figures come from the first whole run of
`signoff run signoff/msc.toml --record` (runs/signoff_first.rst) on the
first routed block (runs/route_resumed.rst), at the kit's corners with
extracted parasitics and 5% OCV, unless a row names another run. That block
carries the kept-module netlist of the RTL before the freeze. The SRAM has
only a typical Liberty view, derated by 10%, so every figure that includes
it is an estimate.

| Target | Specification | Measured | Closed | Run |
|---|---|---|---|---|
| clk at ss_100C_1v60 | 12.0 ns, setup uncertainty 0.36 ns | setup WNS +0.002 ns in both modes | yes | runs/signoff_first.rst |
| hold at ff_n40C_1v95 | met, uncertainty 50 ps | WNS -0.020 ns on 5 endpoints, both modes | no | runs/signoff_first.rst |
| hclk | 20 ns, setup uncertainty 0.6 ns | met | yes | runs/signoff_first.rst |
| scan shift | 25 MHz | setup met, hold as above | no | runs/signoff_first.rst |
| port budgets | 4.8, 6.6, 5.4 and 9 ns | met (sign-off `slack` and `sdc`) | yes | runs/signoff_first.rst |
| slew, capacitance | SDC limits (0.5 ns) | 728 pins over at ss (worst 1.68 ns), 1 SRAM output at 31 fF | no | runs/signoff_first.rst |
| clock tree | trunk from the die centre, SRAM pins balanced | flop skew 0.847 ns, SRAM pins up to +0.521 ns from the mean, clock slew up to 475 ps at tt (limit 150 ps, 57 pins over) | no | make clock-report |
| exposure, sustained workload | at most 25,000 cycles | 22,764 cycles (revision B: 22,746) | yes | bench `+test=workload` |
| instances | about 38,000 | 48,215 synthesized with kept modules on the routed block; 40,215 flat, as the flow now synthesizes | estimate | runs/rtl_names.rst |
| correlator lanes | 8 to 15 | 8 | yes | runs/lanes_8.rst |
| outline | 1.25 : 1, 48% utilization | 2628.0 x 2099.8 um core, 48.00% at the floorplan, 51.69% at the end (flat netlist: 2611.0 x 2086.2 um) | yes | make utilization |
| static IR drop | at most 3% per rail, SRAM at 6 mW more | 0.140% VPWR, 0.131% VGND (fed on the met5 pins) | yes | runs/signoff_first.rst |
| power | - | 130.2 mW on the workload at tt_025C_1v80, 85.0 mW of it in the SRAMs | - | runs/signoff_first.rst |
| signal layers | met1 to met4 | met1 to met4 | yes | runs/signoff_first.rst |
| routing | no overflow, no marker, no antenna | 0 overflow; 4 met1 shorts; 194 antenna nets (flat netlist: 435 markers or more after 16 rounds, stopped) | no | runs/route_resumed.rst, runs/route_flat.rst |
| DRC, LVS | clean | DRC clean (236 rules); LVS fails on the 2 shorts | no | runs/signoff_first.rst |
| scan | full scan, chains by domain | 8 chains of 667 flops on clk, 1 of 88 on hclk; all 9 shift through in the simulation of the routed netlist | yes | scripts/scan_shift.sh |
| ECO budget | at most 150 added cells | about 125 cells added by the revision-B patch, counted in a resynthesis of the warp engine | estimate | eco/revision_b.patch |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | yes | CI |
| mutants | 26 of 30, 14 of 20 control | 93.3%, 85.0% of control mutants killed | yes | CI |
| logic checks | equivalence, netlist against RTL, structure, crossings, gate simulation | equiv, crossings, gatesim pass; rtl fails on the kept-module netlist and passes on the flat one; structure fails on 6 open spare clock pins | no | runs/rtl_names.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 9 checks fail, each listed in signoff/pending | no | runs/signoff_first.rst |

## Status

The design is not signed off. The RTL is frozen at commit 1fffae0: later
RTL changes need a reason from a report, a review or a failing test. The
RTL, the reference model and the testbench are complete for revision A and
pass every run of the bench, with coverage and mutants, in CI.

The flow runs from synthesis to the GDS, and the first routed block has had
a whole sign-off run. Setup is met in both modes, DRC is clean and the IR
drop is far inside its limit. What fails is listed in signoff/pending with
its figure: 4 router shorts (and so LVS), 194 antenna nets, 728 slew
violations, 5 hold endpoints at -0.020 ns, clock slew at tt, the six spare
flops' open clock pins, and the rtl check on that block's kept-module
netlist.

The flat netlist of the frozen RTL, which passes the rtl check, has no
routed block yet. Its detailed route did not converge: the markers sat in
the north channel between `tile_bank[3]` and `grid_bank[1]`, where both
macros face a pin edge and the horizontal layers were 90% used
(runs/route_flat.rst). Two floorplans that relieve that channel both cost
the reference-to-feather paths more than the route gate allows
(runs/north_channel.rst), so the next floorplan has to give those paths
margin first.

The ECO stage now drives slow clock leaves from new buffers, clocks the
spare flops and restarts the router where it stops on a broken net. On the
first routed block its edits and repairs run, but they touch one net in
ten, and the detailed route after them behaves like a full route
(runs/eco_trial.rst). The spare stage now puts the spare flops on clk, so
later builds have no open clock pin.

The revision-B patch exists in eco/, rebased on the frozen RTL. It has no
sign-off configuration or ECO script on the routed database yet.

Known weaknesses: the antenna repair on the global routes misses long wires
into SRAM inputs and piles diodes on long nets, whose slew then fails
(runs/route_resumed.rst, runs/eco_trial.rst); the clock tree leaves 0.85 ns
of flop skew and SRAM pins up to 0.52 ns late at the slow corner; the
reference-to-feather paths cross the die with almost no setup margin. The
gate simulations give every flop and latch a 1 ns clock-to-Q delay and no
other delay, so they check connectivity and reset, and leave timing to
static analysis.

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
