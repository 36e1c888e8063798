# Cunninghamia-MSC

Cunninghamia-MSC (block `msc`) is the multi-exposure stitching and
motion-blur compensation block of a flying-camera connector-inspection
vision chip. It takes 64 x 64 source tiles from the frame-store DMA,
removes motion blur along the travel axis with a five-tap filter, registers
each exposure against the previous one with an SAD correlator and a
parabolic fit, corrects lens distortion through an AHB-loaded grid, and
writes feathered 56 x 56 mosaic tiles. It is one flat sky130hd block with
eight 512 x 32 SRAM macros, clocked at 83.3 MHz (12.0 ns) at the slow corner.

![Routed msc block](doc/layout_closing_final.png)

The picture (flow/picture.tcl on the final database of the ninth closing
run, scaled to 800 pixels with ImageMagick's `convert`) shows the four tile
banks with their read ports on the cross-shaped channel, 48 um south of the
core's centre, the reference banks in the west corners with their read
ports turned towards the middle of the west side, and the grid banks on the
north edge. The logic gathers on the west side, round the tile block and in
the east strip.

## Targets and results

The measured figures come from the ninth closing run, one `make signoff`
from a clean clone of commit 547a06b on the 8 threads pinned in the flow
(runs/signoff_closing.rst), with `signoff run signoff/msc.toml --record` at
the kit's corners with extracted parasitics and 5% OCV and the project's
own checks on the same final database, unless a row names another run. The
SRAM has only a typical Liberty view, derated by 10%, so every figure that
includes it is an estimate.

| Target | Specification | Measured | Closed | Run |
|---|---|---|---|---|
| clk at ss_100C_1v60 | 12.0 ns, setup uncertainty 0.36 ns | setup WNS +0.009 ns (reference bank 1 read register to the feather output) | yes | runs/signoff_closing.rst |
| hold at ff_n40C_1v95 | met, uncertainty 50 ps | WNS +0.051 ns | yes | runs/signoff_closing.rst |
| hclk | 20 ns, setup uncertainty 0.6 ns | met | yes | runs/signoff_closing.rst |
| scan shift | 25 MHz | setup +0.360 ns and hold met in the shift mode | yes | runs/signoff_closing.rst |
| port budgets | 4.8, 6.6, 5.4 and 9 ns | met | yes | runs/signoff_closing.rst |
| slew, capacitance | SDC limits (0.5 ns) | no pin over at any corner, worst slew 0.337 ns at ss (an SRAM address pin) | yes | runs/signoff_closing.rst |
| clock tree | trunk from the die centre, SRAM pins balanced | clock slew met at tt (worst 125.0 ps); 893 delay cells on clk; final layout at ss: mean 5.249 ns, flop skew 0.578 ns, SRAM pins within 0.227 ns and port registers within 0.202 ns of the mean | yes (skew aim of 0.4 ns missed) | runs/clock_leaf_slew.rst, make clock-report |
| exposure, sustained workload | at most 25,000 cycles | 22,764 cycles (revision B: 22,746) | yes | bench `+test=workload`, runs/cycle_traces.rst |
| instances | about 38,000 | 40,215 synthesized | estimate | runs/rtl_names.rst |
| correlator lanes | 8 to 15 | 8 | yes | runs/lanes_8.rst |
| outline | 1.25 : 1, 48% utilization, die at most 5,560,000 um2 | die 2631.42 x 2108.96 um (5,549,560 um2), 48.03% at the floorplan, 52.68% at the end | yes | make utilization |
| static IR drop | at most 3% per rail, SRAM at 6 mW more | 0.131% on VPWR, 0.125% on VGND (fed on the met5 pins) | yes | runs/signoff_closing.rst |
| power | - | 134.7 mW on the workload at tt_025C_1v80 | - | runs/signoff_closing.rst |
| signal layers | met1 to met4 | met1 to met4 | yes | runs/signoff_closing.rst |
| routing | no overflow, no marker, no antenna | 0 overflow; the detailed route and every ECO route end with 0 markers; 0 antenna nets | yes | runs/signoff_closing.rst |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | yes | runs/signoff_closing.rst |
| scan | full scan, chains by domain | 8 chains of 666 flops on clk, 1 of 88 on hclk; all 9 shift through in the simulation of the routed netlist | yes | scripts/scan_shift.sh |
| ECO budget | at most 150 added, 300 moved | 134 added, 133 moved on the fourth closing run's final database; equivalence finds no differing register, 5 sampler bits undecided; the touched nets miss setup (-4.9 ns at the last complete stage run, -1.9 ns at the first route of one that did not complete), so it has no sign-off | no | runs/eco_revision_b.rst |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | yes | CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30 (2 more equivalent), 17 of 20 control (1 more equivalent) | yes | CI, runs/mutants.rst |
| logic checks | equivalence, netlist against RTL, structure, crossings, gate simulation | all pass | yes | runs/signoff_closing.rst |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, from one `make signoff` on a clean clone (revision A) | yes | runs/signoff_closing.rst |

## Status

Revision A is signed off: the ninth closing run, one `make signoff` from a
clean clone of commit 547a06b, ended in `SIGNOFF PASS msc: 28 passed`, and
the project's own checks passed on the same database. The RTL is frozen at
commit 1fffae0: later RTL changes need a reason from a report, a review or
a failing test. The RTL, the reference model and the testbench are
complete for both revisions and pass every run of the bench, with coverage
and mutants, in CI.

The seventh closing run (commit 0df1c26) had already met every check, and
its sign-off failed only on two rows of the pending list that had nothing
left under them. The list was emptied for the ninth run.

The last misses of the earlier closing runs were closed in the timing ECO:
split buffers by groups of loads instead of a chain towards their centre,
antenna rounds that stop when the same nets come back, a third edit round,
and one guide over the pins of a net that the incremental global route had
detoured (runs/eco_route.rst). Its buffers for pins that diodes cannot
protect and its shrinking of a slow clock net's dummy loads were tried by
hand and not needed in the ninth run. The route stage bounds every wire at
500 um at global route (runs/route_long_wires.rst).

Revision B (eco/) is built from eco/revision_b.patch on a copy of the RTL
and bench, and its lock, design and bench checks pass in CI (exposure
22,746 cycles). Both revisions' cycle traces against the model (per-tile
stalls, largest exposure and a digest of the output trace) are in
runs/cycle_traces.rst. On the fourth closing run's final database the ECO
stage adds 134 cells (budget 150) and moves 133 (budget 300). Equivalence
now finds no differing register: the 78 of earlier runs came from clock
gate copies of the tree stage that kept the revision-A enable, and from a
repair buffer that fed registers as well as logic. Five sampler output bits
stay undecided at the checker's effort, and ABC proves them equal without a
conflict limit (an own check that does not change the verdict). The touched
nets still miss setup. The last complete stage run ended at -4.9 ns. With
detoured touched nets given the box of their pins (less the macros' gcells
where the box rounds a macro corner) and the copied registers beside their
D driver, the first route reached -1.9 ns, but that run was stopped in its
second route session and the stage as committed has not completed. What is
left is a base blend gate that now also drives a patched D pin 1,144 um
away, and the structural path of revision B: the clock gates of the
coordinate stage follow the conflict of the entering pair in the same
cycle, about 800 um from the issue stage, which needs a change of the
patch. There is no revision-B sign-off, no revision-B views and no release
(runs/eco_revision_b.rst).

Known weaknesses: the delay cells of the clock tree are 893 on clk, above
the few hundred aimed at, and the flop skew after routing is 0.58 ns
against the 0.4 ns aimed at; the global and detailed routes do not repeat
exactly from one run to the next on the same thread count (the fifth,
seventh and ninth closing runs read -0.083, -0.307 and -0.298 ns after the
detailed route, and -0.033, -0.033 and -0.000 ns at global route, from the
same tree), so a closing run is not a reproduction of another; setup holds
only +0.009 ns of margin at ss; a 931 um clock net of region 19
(clkbuf_16) read 0.495 ns on the flow's extraction after the seventh run's
route, close to the 0.5 ns limit; the
Liberty views carry no derate; the gate simulations give every flop and
latch a 1 ns clock-to-Q delay and no other delay, so they check
connectivity and reset, and leave timing to static analysis.

## Running it

You need the machine's `signoff` command (the project's sign-off: only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros
(`$PDK_ROOT`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msc.toml --only lock,design,bench,coverage,mutants`,
`signoff run signoff/msc_eco.toml --only lock,design,bench` on the patched
copy of revision B (`make eco-ci`), the flow through global placement
(failing on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check with its negative case, and the scan
shift and four-state reset checks with theirs. `.ci/run` validates both
sign-off configurations first and prints the count of checks that ran and
passed.

`make` rebuilds every stage from the committed files up to the GDS;
`make place` stops at detailed placement. Stages rerun when the content of
their inputs changes. `build/` is the build folder; make it a link to a
folder under `/var/cache` if you want results to outlive the checkout.
Every run uses the 8 threads pinned in flow/config.mk.

`make signoff` builds the GDS, runs the whole
`signoff run signoff/msc.toml --record` (figures into runs/signoff.csv),
and then the project's own checks on the final database: the clock-tree
figures (`make clock-report`), utilization at the floorplan and at the end
(`make utilization`), the scan shift through every chain and the four-state
reset simulation. A whole run took 2 h 10 min on 8 threads in the ninth
closing run, about half of it in routing, the timing ECO's route sessions
and the sign-off decks. The project's checks run only after a sign-off that
passes; after a failed one, run `make project-checks`.

`make eco-rtl`, `make eco-synth`, `make eco` and `make eco-gds` build
revision B (eco/): the patched RTL and bench, their synthesis, the ECO
stage on the base block's final database and its GDS. `make eco-signoff`
runs `signoff/msc_eco.toml` on it. The ECO stage is not part of `make signoff`
yet, because its touched nets still miss setup and it writes no database.
`make traces` runs the bench's workload, conflict and back-pressure tests
of both revisions and prints the excerpts of runs/cycle_traces.rst.

`make views` writes the hand-off views of a final database (after
`make gds`; it builds nothing itself) into `VIEWS_DIR` (default
`build/msc/views`), from `VIEWS_FROM` (default `build/msc/final`): GDS,
abstract LEF, one Liberty file for each corner (each from a session of its
own), the netlist with and without supplies (`msc.v`, `msc_power.v`), SPEF
for each corner and the SDC of each mode written out flat. `make
views-check` reads each one back in a fresh session.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, memories, conflict rules, clocks, resets, floorplan |
| doc/interface.rst | ports, framing, AHB-Lite map, registers, shared resources |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | pins, power, clocks, resets, budgets, views and open items for chip integration |
| flow/README.rst | the physical flow and its reports |
| runs/ | run table (runs.csv) and a record of each run that decided something |
