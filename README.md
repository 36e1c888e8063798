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

The picture (flow/picture.tcl on the final database of the tenth closing
run, scaled to 800 pixels and 64 colours with ImageMagick's `convert`) shows the four tile
banks with their read ports on the cross-shaped channel, 48 um south of the
core's centre, the reference banks in the west corners with their read
ports turned towards the middle of the west side, and the grid banks on the
north edge. The logic gathers on the west side, round the tile block and in
the east strip.

## Repairs after Release 1.0

The RTL and the flow now hold repairs of stream recovery after an abort,
of the bridge's responses around both resets and of the power grid's feed
(runs/stream_bridge_repairs.rst). The bench checks the RTL repairs, and CI
passes with all of them, but no layout with them is signed off yet: the eleventh
closing run, one `make signoff-run project-checks` from commit f37a535,
was still in its timing ECO when work stopped (runs/signoff_closing.rst).
So `make` now builds the repaired design, and the delivered databases below
are those of Release 1.0, built from the RTL and flow before the repairs:
revision A from commit 6aa3bbe, revision B from the ninth closing run's
base. Their tile input, reference input and bridge have the faults that
the repairs mend, and their IR figures feed every met5 strap along its
whole length, which the chip cannot do.

## Release 1.0

Release 1.0 delivers both revisions of the block, revision A (the base
design) and revision B (the functional ECO that issues the first pixel of a
conflicting pair alone). Revision A is signed off. Revision B is not, so
the block is not signed off in both revisions.

* Revision A: the tenth closing run, one `make signoff` on a clean clone
  on the 8 threads pinned in the flow (started at commit ebe051c, resumed
  at 6aa3bbe after a crash in its timing ECO, with the stages up to the
  route kept, since their inputs had not changed), ended in
  `SIGNOFF PASS msc: 28 passed`, and the project's own checks passed on the
  same final database. It is the first closing run whose flow walks its
  lists by object name: a second clean clone wrote the same databases,
  byte for byte, up to the final one (runs/signoff_closing.rst), so `make`
  builds this revision A again from the committed files. The
  ninth closing run (commit 547a06b), signed off and released before it,
  came from a process whose clock tree followed that process's memory
  addresses, so no run can build it again. `signoff run signoff/msc.toml
  --release` on the tenth run's build, from commit 2208ce7 with the locked
  limits beside it, passed its release bars (`SIGNOFF PASS msc: 30
  passed`).
* Revision B: `make eco` ran the ECO stage on a copy of the ninth closing
  run's final database (run `eco_revision_b_output`, stage at commit d9634af, 6
  threads), and `signoff run signoff/msc_eco.toml` ended in
  `SIGNOFF OPEN msc_eco: 25 passed`, with setup, slew and capacitance,
  antennas and equivalence open. Each miss stands in signoff/pending with
  its figure and cause, so `signoff run signoff/msc_eco.toml --release`
  cannot pass. The stage repeated a hand-run trial of the same sessions
  byte for byte, in its DEF and netlist. This revision B is built on the
  ninth run's database, not on the tenth's. The tenth run's `make signoff`
  went on to revision B, but it was stopped during the ECO stage, before
  any revision-B database or sign-off, so revision B is still to be built
  and signed off on the tenth run's base (runs/eco_revision_b.rst; its
  first route read -0.799 ns on the touched nets, against -1.006 ns on the
  ninth run's base).

## Targets and results

Revision A's figures come from the tenth closing run (commits ebe051c and
6aa3bbe, runs/signoff_closing.rst) and revision B's from the sign-off of the ECO
run `eco_revision_b_output` (stage at commit d9634af on the ninth run's
base, runs/eco_revision_b.rst), each with `signoff run` at the kit's
corners with extracted parasitics and 5% OCV, unless a row names another
run. The SRAM has only a typical Liberty view, derated by 10%, so every
figure that includes it is an estimate.

| Target | Specification | Revision A | Revision B | Met (A / B) |
|---|---|---|---|---|
| clk at ss_100C_1v60 | 12.0 ns, setup uncertainty 0.36 ns | setup WNS +0.004 ns (reference bank 1 read register to the feather output) | setup WNS -0.211 ns, 4 endpoints (carry_valid copy through the conflict check to the credit count's hold register) | yes / no |
| hold at ff_n40C_1v95 | met, uncertainty 50 ps | WNS +0.052 ns | WNS +0.043 ns | yes / yes |
| hclk | 20 ns, setup uncertainty 0.6 ns | met | met | yes / yes |
| scan shift | 25 MHz | setup +0.316 ns, hold met | setup +0.360 ns, hold met | yes / yes |
| port budgets | 4.8, 6.6, 5.4 and 9 ns | met | met | yes / yes |
| slew, capacitance | SDC limits (0.5 ns) | no pin over at any corner, worst 0.334 ns at ss | 230 pins over the slew limit at ss (worst 3.725 ns), 5 over capacitance | yes / no |
| clock tree | trunk from the die centre, 150 ps clock slew at tt | clock slew 123.3 ps; mean 5.259 ns, flop skew 0.642 ns, SRAM pins within 0.198 ns, port registers within 0.214 ns of the mean (`make clock-report`) | tree frozen; clock slew 143.7 ps; port registers within 0.209 ns | yes (skew aim of 0.4 ns missed) / yes |
| exposure, sustained workload | at most 25,000 cycles | 22,764 cycles | 22,746 cycles | yes / yes |
| instances | about 38,000 | 40,215 synthesized | 40,293 synthesized | estimate |
| correlator lanes | 8 to 15 | 8 | 8 | yes / yes |
| outline | 1.25 : 1, 48% utilization, die at most 5,560,000 um2 | die 2631.42 x 2108.96 um, 48.03% at the floorplan, 52.68% at the end (`make utilization`) | same outline | yes / yes |
| static IR drop | at most 3% per rail, SRAM at 6 mW more | 0.131% VPWR, 0.125% VGND | 0.131% VPWR, 0.125% VGND | yes / yes |
| power | - | 134.7 mW on the workload at tt_025C_1v80 | 135.2 mW | - |
| routing | met1 to met4, no overflow, no marker, no antenna | 0 overflow, 0 markers, 0 antenna nets | 0 markers, 53 antenna nets | yes / no |
| DRC, LVS | clean | clean (SRAMs as black boxes) | clean | yes / yes |
| scan | full scan, chains by domain | 8 chains of 666 flops on clk, 1 of 88 on hclk, all shift through (scripts/scan_shift.sh) | 660 to 672 flops on clk, 88 on hclk, all shift through | yes / yes |
| ECO budget | at most 150 added, 300 moved, tree frozen | (base) | 150 added, 151 moved, frozen items pass | - / yes |
| equivalence | layout netlist against the synthesized one | pass | no register differs, 3 sampler bits undecided at the check's limit, proved by ABC (`make eco-equiv`) | - / no (tool) |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | 99.1% lines, 98.8% branches | yes / yes |
| mutants | 85% of all, 70% of control | 30 of 30, 17 of 20 control | 30 of 30, 18 of 20 control | yes / yes |
| four-state, reset | no control output unknown after reset | pass (scripts/four_state.sh) | pass | yes / yes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, from one `make signoff` on a clean clone (resumed once, see above) | SIGNOFF OPEN, 25 passed (every failure on the pending list) | yes / no |

## Status

Closed: revision A, with every target above except the tree's skew aim,
and its hand-off views (`make views`, read back within 3 ps of the
sign-off), report excerpts (runs/handoff/revision_a) and integration guide
(doc/integration.rst). Both revisions' cycle traces against the reference
model, with per-tile stalls, the largest exposure and a digest of each
output trace, are in runs/cycle_traces.rst. The RTL was frozen at commit
1fffae0 and then changed only by the repairs above (commits 24628a8 to
f37a535), which leave both revisions' cycle traces as they were.

Open: the repairs' layout. The eleventh closing run must finish and sign
off revision A, and revision B must then be built on it. With the grid fed
only at the met5 strap ends, the flow's own analysis of the eleventh run's
routed database gave 4.4% on VPWR and 4.0% on VGND at ff_n40C_1v95 with its
default activity (0.286 W, about twice the workload's), but it took the
west pins alone and ignored the east ones, so that is the drop of a feed
from one edge (runs/signoff_closing.rst). The sign-off's figure, at the
workload's power on the final database, is not yet measured.

Open: revision B. Its setup miss is structural. Revision B holds the
coordinate stage and enables the carry registers in the same cycle as the
conflict check of the pair entering the issue stage, so the entering
pixel's coordinates, chosen at the pair registers, must cross 770 um to the
check, and its result must cross back to the credit count, the coordinate
stage's clock gates and the stepper's counters. The registered look-ahead
of the specification would end it, but it needs a second conflict check,
and the ECO uses all of its 150 cells. Four attempts took the
stage's best route from -37.9 ns to -1.352 ns (register copies and sizing,
pin boxes for detoured nets, buffers beside distant base drivers, the entry
muxes behind the pair registers' repair chains). Two more placed the
conflict check's new gates beside the check (-1.255 ns, but over the clock
slew limit). The seventh kept the repair buffers that the patch had
bypassed on the feather's output registers and chose the clock leaves of
the new registers by drive and by routed slack (-0.921 ns, clock slew
met), and the eighth moved the entry muxes that feed only the check beside
it (-0.711 ns). The ninth moved the held-pixel registers beside the
feather's beat muxes, put the last four cells as buffers behind the
overloaded register copies and sized the base cells of the failing paths
once (run `eco_revision_b_output`): setup is -0.211 ns on 4 endpoints at
sign-off. The budget leaves no buffers for the slew misses and no diodes
for the 53 antenna nets. The revision-B database,
GDS, views (`make eco-views`) and excerpts (runs/handoff/revision_b) are
delivered for planning only.

Known weaknesses: the delay cells of revision A's clock tree are 893 on
clk, above the few hundred aimed at, and the flop skew after routing is
0.64 ns against the 0.4 ns aimed at; the revision-B stage was not run
twice from clean clones on the tenth run's base (the base flow repeats to
the final database); OpenROAD's antenna repair names new
diodes by a count and crashes on a taken name, which the timing ECO now
avoids by renumbering the diodes (runs/signoff_closing.rst);
setup holds only +0.004 ns of margin at ss; the Liberty views carry no
derate; the gate simulations give every flop and latch a 1 ns clock-to-Q
delay and no other delay, so they check connectivity and reset, and leave
timing to static analysis; revision B's database was not built by the same
`make signoff` as revision A; the moved held-pixel registers leave their
enable net 900 um wide behind one a21oi_4 (3.725 ns edge at ss).

## Running it

You need the machine's `signoff` command (the project's sign-off: only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, yosys-abc (which comes with Yosys) and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msc.toml --only lock,design,bench,coverage,mutants`,
`signoff run signoff/msc_eco.toml --only lock,design,bench` on the patched
copy of revision B (`make eco-ci`), the flow through global placement
(failing on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, the floorplan and scan check with its negative case, the scan
shift and four-state reset checks with theirs, and the failing case of the
check on undecided equivalence points. `.ci/run` validates both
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
reset simulation. It then builds revision B and runs
`signoff run signoff/msc_eco.toml --record` on it (`make eco-signoff`),
ABC on the equivalence points that this sign-off leaves undecided
(`make eco-equiv`), and the scan shift, four-state and floorplan checks on
the ECO database (`make eco-checks`). The base part took 2 h 10 min on 8
threads in the ninth closing run and about 2 h 15 min in the tenth (not
counting its stopped first timing ECO), about half of it in routing, the
timing ECO's route sessions and the sign-off decks, and the ECO stage 2 h 19 min
more on 6 threads in run `eco_revision_b_output`. Each step runs only after the one before it passes, so
after a failed sign-off run the next targets by hand.

`make eco-rtl`, `make eco-synth`, `make eco` and `make eco-gds` build
revision B (eco/): the patched RTL and bench, their synthesis, the ECO
stage on the base block's final database and its GDS. The stage writes its
database even where its touched nets still miss timing, with a warning,
and leaves the verdict to the sign-off. `make traces` runs the bench's
workload, conflict and back-pressure tests of both revisions and prints
the excerpts of runs/cycle_traces.rst.

`make views` writes the hand-off views of a final database (after
`make gds`; it builds nothing itself) into `VIEWS_DIR` (default
`build/msc/views`), from `VIEWS_FROM` (default `build/msc/final`): GDS,
abstract LEF, one Liberty file for each corner (each from a session of its
own), the netlist with and without supplies (`msc.v`, `msc_power.v`), SPEF
for each corner and the SDC of each mode written out flat. `make
views-check` reads each one back in a fresh session. `make eco-views`
writes and checks those of revision B into `build/msc/views_revision_b`.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, memories, conflict rules, clocks, resets, floorplan |
| doc/interface.rst | ports, framing, AHB-Lite map, registers, shared resources |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | pins, power, clocks, resets, budgets, views and open items for chip integration |
| flow/README.rst | the physical flow and its reports |
| runs/ | run table (runs.csv) and a record of each run that decided something |
