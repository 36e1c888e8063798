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

The picture (flow/picture.tcl on the final database of the seventeenth
closing run, scaled to 800 pixels and 64 colours with ImageMagick's `convert`) shows the four tile
banks with their read ports on the cross-shaped channel, 48 um south of the
core's centre, the reference banks in the west corners with their read
ports turned towards the middle of the west side, and the grid banks on the
north edge. The logic gathers on the west side, round the tile block and in
the east strip.

## Status

Revision A (the base design) is signed off. It is delivered from the
seventeenth closing run, `make gds` from an empty build folder at commit
e440343 (whose base-stage inputs are those of commit daf3749 and of the
current tree), followed by `make signoff-run project-checks` on the same database.
Those inputs hold every repair of stream recovery, the bridge's responses
around both resets, the timed `hresetn` release and the scan-end names
(runs/recovery_reset_timing.rst, runs/first_reference_offer.rst), and the
timing ECO's clock buffer on long clock wires. The sign-off ended
`SIGNOFF PASS msc: 29 passed`, and the project's checks passed on the
same database (runs/signoff_closing.rst). Its report excerpts are in
runs/handoff/revision_a, and `make views` wrote and read back its hand-off
views.

Revision B (the functional ECO that issues the first pixel of a conflicting
pair alone) is laid out with every repair and is not signed off. It is
delivered from run `eco_revision_b_closing_17`: `make eco` with the ECO
stage of commit 5c557b8 on the seventeenth closing run's signed-off final
database, then `make eco-signoff eco-equiv eco-checks eco-views`. Its
sign-off ended `SIGNOFF OPEN msc_eco: 27 passed; open: equiv, antenna,
electrical`, with setup +0.005 ns at ss, hold +0.040 ns at ff, 126 cells
added and 160 moved. Open are 406 pins over the slew limit and 8 over
capacitance at ss, 65 antenna nets and 10 equivalence points that the tool
leaves undecided and ABC proves equal. These stand in signoff/pending.
Release 1.0's setup miss (-0.211 ns) is gone, but the other four figures
are worse than Release 1.0's (230, 5, 53 and 3). The project's checks
passed on the same database, among them chain balance (668 to 670 flops
on clk), and its excerpts are in runs/handoff/revision_b
(runs/eco_revision_b.rst).

Release 1.0's revision B (run `eco_revision_b_output`, stage at commit
d9634af on the ninth closing run's base) is superseded. It is built from
the RTL before every repair, so it lacks the repairs of commits 24628a8,
affa0ae, f37a535, 910c2e2, f0e045a, 0dc5692, d568a26, 81a9e9b, cb659ab,
58c1e0a and 8ce4be0, and its IR drop fed at the strap ends, a timed
`hresetn` release and the scan-end rule were never checked on it. The
block is therefore signed off in revision A and not in revision B.

## Targets and results

Revision A's figures come from the seventeenth closing run (`make gds`
from an empty build folder at commit e440343 and `make signoff-run
project-checks`, runs/signoff_closing.rst) and revision B's from run
`eco_revision_b_closing_17` on that run's final database
(runs/eco_revision_b.rst), each with `signoff run` at the kit's corners
with extracted parasitics and 5% OCV, unless a row names another run. The
SRAM has only a typical Liberty view, derated by 10%, so every figure that
includes it is an estimate.

| Target | Specification | Revision A | Revision B | Met (A / B) |
|---|---|---|---|---|
| clk at ss_100C_1v60 | 12.0 ns, setup uncertainty 0.36 ns | setup WNS +0.032 ns (sampler row register to an interpolated pixel register) | setup WNS +0.005 ns (sampler pixel register to a feather output register) | yes / yes |
| hold at ff_n40C_1v95 | met, uncertainty 50 ps | WNS +0.050 ns | WNS +0.040 ns | yes / yes |
| hclk | 20 ns, setup uncertainty 0.6 ns | met | met | yes / yes |
| scan shift | 25 MHz | setup +0.555 ns, hold met | setup +0.549 ns, hold met | yes / yes |
| port budgets | 4.8, 6.6, 5.4 and 9 ns | met | met | yes / yes |
| slew, capacitance | SDC limits (0.5 ns) | 0 pins over at every corner (worst 0.400 ns at ss), capacitance met | 406 pins over the slew limit at ss (worst 3.622 ns), 8 over capacitance | yes / no |
| clock tree | trunk from the die centre, 150 ps clock slew at tt | clock slew 121.3 ps; mean 5.163 ns, flop skew 0.633 ns, SRAM pins within 0.170 ns, port registers within 0.134 ns of the mean (`make clock-report`, sign-off) | tree frozen; clock slew 124.0 ps; port registers within 0.143 ns | yes (skew aim of 0.4 ns missed) / yes |
| exposure, sustained workload | at most 25,000 cycles | 22,764 cycles | 22,746 cycles | yes / yes |
| instances | about 38,000 | 40,334 synthesized | 40,387 synthesized | estimate |
| correlator lanes | 8 to 15 | 8 | 8 | yes / yes |
| outline | 1.25 : 1, 48% utilization, die at most 5,560,000 um2 | die 2631.42 x 2108.96 um, 48.04% at the floorplan, 52.75% at the end (`make utilization`) | same outline | yes / yes |
| static IR drop | at most 3% per rail, SRAM at 6 mW more | 0.566% VPWR, 0.627% VGND, fed at the 38 met5 strap ends of each rail on the west and east edges | 0.575% VPWR, 0.638% VGND, fed at the strap ends | yes / yes |
| `hresetn` release | AHB-Lite budget of 9 ns, hold at the fast corner | recovery +9.133 ns at ss, removal +0.174 ns at ff, at `bus_reset.first_stage` (runs/handoff/revision_a) | recovery +9.133 ns at ss, removal +0.174 ns at ff (runs/handoff/revision_b) | yes / yes |
| power | - | 134.3 mW on the workload at tt_025C_1v80 | 134.9 mW | - |
| routing | met1 to met4, no overflow, no marker, no antenna | 0 overflow, 0 markers, 0 antenna nets | 0 markers, 65 antenna nets | yes / no |
| DRC, LVS | clean | clean (SRAMs as black boxes) | clean | yes / yes |
| scan | full scan, chains by domain | 8 chains of 667 or 668 flops on clk, 1 of 87 on hclk, all shift through (scripts/scan_shift.sh); no chain ends on a synchronizer's first stage (scripts/check_floorplan.tcl) | 668 to 670 flops on clk, 87 on hclk, all shift through; no chain ends on a synchronizer's first stage | yes / yes |
| ECO budget | at most 150 added, 300 moved, tree frozen | (base) | 126 added, 160 moved, frozen items pass | - / yes |
| equivalence | layout netlist against the synthesized one | pass | no register differs, 10 sampler bits undecided at the check's limit, proved by ABC (`make eco-equiv`) | - / no (tool) |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | 99.1% lines, 98.8% branches | yes / yes |
| mutants | 85% of all, 70% of control | 30 of 30, 18 of 20 control | 30 of 30, 18 of 20 control | yes / yes |
| four-state, reset | no control output unknown after reset | pass (scripts/four_state.sh) | pass | yes / yes |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF OPEN, 27 passed (every failure on the pending list) | yes / no |

## Open items

Closed: both revisions' cycle traces against the reference model, with
per-tile stalls, the largest exposure and a digest of each output trace, in
runs/cycle_traces.rst. The RTL was frozen at commit 1fffae0 and then
changed only by the repairs (commits 24628a8 to f37a535, d568a26 to
cb659ab, and 58c1e0a and 8ce4be0), which leave both revisions' cycle
traces as they were (`make traces` on commit 5b72bca).

Open: revision B's slew, capacitance, antenna and equivalence figures,
which stand in signoff/pending above the figures of Release 1.0. The patch
gives base registers and its own gates loads across the block, and its
worst slew nets are the D net of the three sample_odd registers (3.6 ns at
ss, one register standing beside a load 1,700 um from the others) and the
net that feeds `issue_full` and the carry_valid loop's gates (3.1 ns). The
stage sizes the drivers of slow touched nets up to their largest drive,
spends its cells on timing and runs no antenna repair, so 24 of the
ECO's 150 cells are left and no slow net gets a buffer. The setup of the
conflict check's loop holds only by the final sizing round's margin
(+0.005 ns at sign-off), because revision B holds the coordinate stage in
the same cycle as the conflict check of the pair entering the issue stage,
and the registered look-ahead of the specification needs more cells than
the budget leaves.

Known weaknesses: the delay cells of revision A's clock tree are 765 on
clk, above the few hundred aimed at, and the flop skew after routing is
0.633 ns against the 0.4 ns aimed at; the flow's own IR analysis feeds the
west strap ends alone and reads several times the sign-off's drop; the
seventeenth run repeated the fourteenth and fifteenth runs' figures up to
the detailed route, but its databases were not compared byte for byte
with those of run `rebuild_daf3749` (the tenth run's flow repeated byte for
byte to its final database); the route stage's
antenna repair on the global routes piles diodes onto some nets (32 on one
SRAM output net of 15 um, which the timing ECO takes off); the clock
buffer that the timing ECO puts halfway on a long clock wire shifts
the registers behind it, which only the later edit rounds see;
the bench's sixteen runs take about 45 to 55 s, over the 40 s that the
sign-off's bench check asks for; OpenROAD's antenna repair names new
diodes by a count and crashes on a taken name, which the timing ECO now
avoids by renumbering the diodes (runs/signoff_closing.rst);
the Liberty views carry no
derate; the gate simulations give every flop and latch a 1 ns clock-to-Q
delay and no other delay, so they check connectivity and reset, and leave
timing to static analysis; each
stream input holds at most three first beats owed to aborted exposures, so
a fourth abort in a row before the first of them arrives pairs later
exposures wrongly until `rst_n` (the interface says so, and the framing
run tests three and four aborts in a row); a count of offered first references taken one or two
cycles late would pass the bench, because the ports do not decide leads
of two and three cycles over tile 0.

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
database, the floorplan and scan check with its negative cases, the scan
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
(`make utilization`), the scan shift through every chain, the four-state
reset simulation, and the floorplan and scan check (among its items the
scan-end rule). It then builds revision B and runs
`signoff run signoff/msc_eco.toml --record` on it (`make eco-signoff`),
ABC on the equivalence points that this sign-off leaves undecided
(`make eco-equiv`), and the scan shift, four-state and floorplan checks on
the ECO database (`make eco-checks`). In the seventeenth closing run on 8
threads, synthesis to the detailed route took 47 minutes, the timing ECO
about 1 h in three edit rounds, and the sign-off run 17 minutes. The ECO
stage took 1 h 39 min more in run `eco_revision_b_closing_17`, and its
sign-off 20 minutes. Each step runs only after the one before it passes, so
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
