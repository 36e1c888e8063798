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
flat block in runs/signoff_flat.rst) shows the routed block: the four tile
banks with their read ports on the cross-shaped channel, 48 um south of the
core's centre, the reference banks in the west corners beside the
correlator and the grid banks on the north edge. The logic gathers round
the tile block and in the west half, and the south-east corner stays
nearly empty.

## Targets and results

The measured figures come from the whole run of
`signoff run signoff/msc.toml --record` on the flat block of the frozen RTL
(runs/signoff_flat.rst), at the kit's corners with extracted parasitics and
5% OCV, unless a row names another run. That block has not been through the
ECO stage. The SRAM has only a typical Liberty view, derated by 10%, so
every figure that includes it is an estimate.

| Target | Specification | Measured | Closed | Run |
|---|---|---|---|---|
| clk at ss_100C_1v60 | 12.0 ns, setup uncertainty 0.36 ns | setup WNS -0.149 ns on 3 endpoints (reference bank to feather); scan_out[7] -0.240 ns | no | runs/signoff_flat.rst |
| hold at ff_n40C_1v95 | met, uncertainty 50 ps | WNS +0.005 ns, both modes | yes | runs/signoff_flat.rst |
| hclk | 20 ns, setup uncertainty 0.6 ns | met | yes | runs/signoff_flat.rst |
| scan shift | 25 MHz | setup and hold met in the shift mode | yes | runs/signoff_flat.rst |
| port budgets | 4.8, 6.6, 5.4 and 9 ns | met except scan_out[7] in the functional mode | no | runs/signoff_flat.rst |
| slew, capacitance | SDC limits (0.5 ns) | 542 pins over at ss (worst 1.27 ns), 14 at tt, 5 at ff; capacitance met | no | runs/signoff_flat.rst |
| clock tree | trunk from the die centre, SRAM pins balanced | flop skew 0.735 ns at ss, SRAM pins -0.071 to +0.199 ns from the mean; clock slew up to 262 ps at tt (limit 150 ps, 62 pins over) | no | make clock-report |
| exposure, sustained workload | at most 25,000 cycles | 22,764 cycles (revision B: 22,746) | yes | bench `+test=workload` |
| instances | about 38,000 | 40,215 synthesized | estimate | runs/rtl_names.rst |
| correlator lanes | 8 to 15 | 8 | yes | runs/lanes_8.rst |
| outline | 1.25 : 1, 48% utilization | 2611.0 x 2086.2 um core, 48.03% at the floorplan, 52.03% at the end | yes | make utilization |
| static IR drop | at most 3% per rail, SRAM at 6 mW more | 0.13% on each rail (fed on the met5 pins) | yes | runs/signoff_flat.rst |
| power | - | 129.1 mW on the workload at tt_025C_1v80, 18.3 mW of it in the clock | - | runs/signoff_flat.rst |
| signal layers | met1 to met4 | met1 to met4 | yes | runs/signoff_flat.rst |
| routing | no overflow, no marker, no antenna | 0 overflow, 0 markers; 191 antenna nets | no | runs/north_channel.rst |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | yes | runs/signoff_flat.rst |
| scan | full scan, chains by domain | 8 chains of 667 flops on clk, 1 of 88 on hclk; all 9 shift through in the simulation of the routed netlist | yes | scripts/scan_shift.sh |
| ECO budget | at most 150 added cells | about 125 cells added by the revision-B patch, counted in a resynthesis of the warp engine | estimate | eco/revision_b.patch |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | yes | CI |
| mutants | 26 of 30, 14 of 20 control | 93.3%, 85.0% of control mutants killed | yes | CI |
| logic checks | equivalence, netlist against RTL, structure, crossings, gate simulation | all pass | yes | runs/signoff_flat.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical, clocks and antenna open; rtl, structure, routing, lvs and constrained failed only on rows of signoff/pending that no longer failed, since removed | no | runs/signoff_flat.rst |

## Status

The design is not signed off. The RTL is frozen at commit 1fffae0: later
RTL changes need a reason from a report, a review or a failing test. The
RTL, the reference model and the testbench are complete for revision A and
pass every run of the bench, with coverage and mutants, in CI.

The flow runs from synthesis to the GDS on the flat netlist of the frozen
RTL, and that block has had a whole sign-off run. DRC and LVS are clean,
the router left no marker, hold is met, and the rtl, equivalence, structure
and crossing checks pass. What is open is listed in signoff/pending with
its figure: setup on the reference-to-feather paths and one scan output,
542 slew violations, clock slew at tt on 62 pins, and 191 antenna nets.
These are for the ECO stage, which drives slow clock leaves from new
buffers, repairs slew, setup and hold on the extracted parasitics and runs
antenna rounds. It has not yet run to its end on the flat block; on the
first routed block its repairs touched one net in ten, and its detailed
route took as long as a full one (runs/eco_trial.rst).

The tile block lies 48 um south of the core's centre, because the detailed
route stalled in the 121 um channel under the north row
(runs/route_flat.rst, runs/north_channel.rst). The wider channel costs the
reference-to-feather paths about 0.1 ns, and those paths have little margin
because both reference banks face their read port out of the core.

The revision-B patch exists in eco/, rebased on the frozen RTL. It has no
sign-off configuration or ECO script on the routed database yet.

Known weaknesses: the antenna repair on the global routes misses long wires
into SRAM inputs and piles diodes on long nets, whose slew then fails
(runs/route_resumed.rst, runs/eco_trial.rst); the clock tree leaves 0.74 ns
of flop skew at the slow corner; the ECO stage moves thousands of cells and
reroutes about 6,000 nets. The gate simulations give every flop and latch a
1 ns clock-to-Q delay and no other delay, so they check connectivity and
reset, and leave timing to static analysis.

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
