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
flat block in runs/signoff_flat.rst) shows the last block that went through
a whole sign-off run: the four tile banks with their read ports on the
cross-shaped channel, 48 um south of the core's centre, the reference banks
in the west corners and the grid banks on the north edge. The current flow
keeps these places but turns both reference banks so that their read ports
face the middle of the west side; doc/layout_closing_route.png shows the
routed database of the closing run (runs/signoff_closing.rst), before its
ECO stage.

## Targets and results

The measured figures come from the last whole run of
`signoff run signoff/msc.toml --record` (runs/signoff_flat.rst, flat block
of the frozen RTL, commit fe887b5), at the kit's corners with extracted
parasitics and 5% OCV, unless a row names another run. The closing run of
the current flow (runs/signoff_closing.rst, commit 77af0cf) had reached its
detailed route when this table was written, and its rows say so. The SRAM
has only a typical Liberty view, derated by 10%, so every figure that
includes it is an estimate.

| Target | Specification | Measured | Closed | Run |
|---|---|---|---|---|
| clk at ss_100C_1v60 | 12.0 ns, setup uncertainty 0.36 ns | setup WNS -0.149 ns on 3 endpoints (reference bank to feather); scan_out[7] -0.240 ns. Closing run: -0.028 ns at global route (reference bank to feather), scan_out paths met | no | runs/signoff_flat.rst, runs/signoff_closing.rst |
| hold at ff_n40C_1v95 | met, uncertainty 50 ps | WNS +0.005 ns, both modes. Closing run: +0.010 ns at global route | yes | runs/signoff_flat.rst |
| hclk | 20 ns, setup uncertainty 0.6 ns | met | yes | runs/signoff_flat.rst |
| scan shift | 25 MHz | setup and hold met in the shift mode | yes | runs/signoff_flat.rst |
| port budgets | 4.8, 6.6, 5.4 and 9 ns | met except scan_out[7] in the functional mode; the chain ends now lie 130 to 300 um from their pins | no | runs/signoff_flat.rst, runs/scan_ends.rst |
| slew, capacitance | SDC limits (0.5 ns) | 542 pins over at ss (worst 1.27 ns), 14 at tt, 5 at ff; capacitance met. Closing run: 167 slew misses on the global routes | no | runs/signoff_flat.rst |
| clock tree | trunk from the die centre, SRAM pins balanced | flop skew 0.735 ns at ss, clock slew up to 262 ps at tt (62 pins over 150 ps). Closing run, placement estimate: 599 delay cells (914 before), mean arrival 6.51 ns, flop skew 0.842 ns, SRAM pins up to +0.749 ns (over the 0.5 ns bound) | no | make clock-report, runs/signoff_closing.rst |
| exposure, sustained workload | at most 25,000 cycles | 22,764 cycles (revision B: 22,746) | yes | bench `+test=workload` |
| instances | about 38,000 | 40,215 synthesized | estimate | runs/rtl_names.rst |
| correlator lanes | 8 to 15 | 8 | yes | runs/lanes_8.rst |
| outline | 1.25 : 1, 48% utilization, die at most 5,560,000 um2 | die 2631.42 x 2108.96 um (5,549,560 um2), core 2610.96 x 2086.24 um fixed in the flow, 48.03% at the floorplan, 52.03% at the end | yes | make utilization |
| static IR drop | at most 3% per rail, SRAM at 6 mW more | 0.13% on each rail (fed on the met5 pins) | yes | runs/signoff_flat.rst |
| power | - | 129.1 mW on the workload at tt_025C_1v80, 18.3 mW of it in the clock | - | runs/signoff_flat.rst |
| signal layers | met1 to met4 | met1 to met4 | yes | runs/signoff_flat.rst |
| routing | no overflow, no marker, no antenna | 0 overflow, 0 markers; 191 antenna nets. Closing run: 0 overflow, 182 markers after the 30 rounds of the detailed route, 120 antenna nets; its ECO stage route stopped on DRT-1010 | no | runs/north_channel.rst, runs/signoff_closing.rst |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | yes | runs/signoff_flat.rst |
| scan | full scan, chains by domain | 8 chains of 667 flops on clk, 1 of 88 on hclk; all 9 shift through in the simulation of the routed netlist | yes | scripts/scan_shift.sh |
| ECO budget | at most 150 added, 300 moved | 145 added, 0 moved on the edited database; its route of the touched nets ends with 374 markers | no | runs/eco_revision_b.rst |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | yes | CI |
| mutants | 26 of 30, 14 of 20 control | 30 of 30 (2 more equivalent), 17 of 20 control (1 more equivalent) | yes | CI, runs/mutants.rst |
| logic checks | equivalence, netlist against RTL, structure, crossings, gate simulation | all pass | yes | runs/signoff_flat.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL in the last whole run: slack, electrical, clocks and antenna open. Closing run: stopped in its ECO stage, no sign-off | no | runs/signoff_flat.rst |

## Status

The design is not signed off. The RTL is frozen at commit 1fffae0: later
RTL changes need a reason from a report, a review or a failing test. The
RTL, the reference model and the testbench are complete for both
revisions and pass every run of the bench, with coverage and mutants, in
CI.

The closing run is one `make signoff` from a clean checkout of commit
77af0cf, on the 8 threads pinned in the flow (runs/signoff_closing.rst).
It passed the route gate (setup -0.028 ns, hold +0.010 ns, no overflow)
and ended its detailed route with 182 markers in the centre of the tile
block and 306 clock pins over 0.20 ns at ss. Its ECO stage added 321 cells
with no other cell moved, but the route of the 1,124 touched nets stopped
on old wires left off the grid by resized pins (DRT-1010) after five
attempts, so the run ended there, without a final database or sign-off. What is open is listed in signoff/pending with the last
whole run's figures and the closing run's state. The main changes, each
judged at global route or on the clock tree first:

- Both reference banks turn their read port towards the middle of the west
  side, where the feather and correlator read them. Putting them in a south
  row under the tile block instead closed the band through which the west
  and east sides connect, and global routing overflowed (1,515)
  (runs/floorplan_rows.rst).
- The clk tree reaches the free registers and SRAM pins through 32 regional
  trees from the trunk end, and balancing aligns each branch on its latest
  leaf and then raises its early leaves: 599 delay cells against 914. Gates
  at the trunk end would have taken the insertion delay from 6.4 to 4.9 ns,
  but crowded the central channel (runs/clock_regions.rst). The aims of at
  most 5 ns of insertion and 0.4 ns of flop skew are not met (6.5 ns and
  0.84 ns on the closing run's placement estimate), and the region roots
  at the trunk end are where the detailed route leaves its markers.
- Scan chains start and end on the flops nearest their pins, and every SRAM
  input driver sits beside its pin (runs/scan_ends.rst).
- The route gate is back at -0.05 ns, with a 0.1 ns setup margin in the
  repair at global route, and the ECO stage locks every unchanged cell.

Revision B (eco/) is built from eco/revision_b.patch on a copy of the RTL
and bench, and its lock, design and bench checks pass in CI (exposure
22,746 cycles). The ECO stage edits the base block's final database with
145 added cells (budget 150), 0 moved, and the frozen table passes on the
edited database, but its route of the touched nets still ends with 374
markers, so there is no routed revision-B database, no revision-B sign-off
and no release (runs/eco_revision_b.rst).

Known weaknesses: the insertion delay at the slow corner is about 6.4 ns,
over the 5 ns aimed at; equivalence of the edited revision-B database left
6 registers undecided; the Liberty views carry no derate; the gate
simulations give every flop and latch a 1 ns clock-to-Q delay and no other
delay, so they check connectivity and reset, and leave timing to static
analysis.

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
reset simulation. A whole run takes about two and a half hours on 8
threads, most of it in detailed routing and the sign-off decks.

`make eco-rtl`, `make eco-synth`, `make eco` and `make eco-gds` build
revision B (eco/): the patched RTL and bench, their synthesis, the ECO
stage on the base block's final database and its GDS. `make eco-signoff`
runs `signoff/msc_eco.toml` on it. The ECO stage does not yet route clean
and is not part of `make signoff`.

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
