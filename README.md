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

RESULTS_TABLE

## Status

STATUS_TEXT

## Running it

You need the machine's `signoff` command (the project's sign-off: only its
`SIGNOFF PASS` counts as signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros
(`$PDK_ROOT`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/msc.toml --only lock,design,bench,mutants`, the
flow through global placement (failing on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan check
with its negative case, and the scan shift and four-state reset checks.

`make` rebuilds every stage from the committed files; `make place` stops at
detailed placement. Stages rerun when the content of their inputs changes.
`build/` is the build folder; make it a link to a folder under `/var/cache`
if you want results to outlive the checkout.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, arithmetic, memories, conflict rules, clocks, resets, floorplan |
| doc/interface.rst | ports, framing, AHB-Lite map, registers, shared resources |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| flow/README.rst | the physical flow and its reports |
| runs/ | run table (runs.csv) and a record of each run that decided something |
