include = "signoff/msc.limits.toml"
design = "eco/design.json"
# The block has about 61,000 cells and eight SRAMs, so every tool gets three
# times its usual time.
patience = 3

# The patched sources and the revision-B netlist come from make eco-synth, and
# the database and GDS from make eco and make eco-gds on the base block's
# build folder, which base names (signoff run ... -D base=build/NAME).
[vars]
base = "build/msc"

[files]
synth = "build/eco/synth/msc.v"
odb = "$base/revision_b/msc.odb"
gds = "$base/revision_b/msc.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
# The kit's LEF states no antenna values. The flow's copy gives every input
# pin a gate area, which the routed database carries, so the antenna check
# sees a gate behind each net that ends on the macro.
lef = "$base/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/msc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msc_shift.sdc"]

# hresetn is the AHB-Lite HRESETn, released just after an hclk edge, so its
# release takes the AHB-Lite input budget of the specification.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.macro_pin]]
name = ["*macro/addr0*", "*macro/addr1*", "*macro/wmask0*"]
reason = "the SRAM view limits its address and mask inputs to a 0.04 ns transition, which no sky130hd cell meets at the slow corner, so they are held to the 0.5 ns design limit of the SDC"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches the nine chains after global placement, so scan_out and the scan inputs of the flops are wired at layout"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite register slave handles each beat of a burst as a single transfer, gives every access the same protection and serves NONSEQ and SEQ alike, so the burst and protection inputs and the low bit of the transfer type are never read"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and releases through the two-stage reset synchronizer of the clk domain"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "hresetn asserts asynchronously and, as AHB-Lite requires, is released just after a rising edge of hclk, so its reset synchronizer has one stage, which the reset scheme's two-stage rule cannot describe; the release is bounded by the SDC's 12 ns maximum delay"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives the reset of every register directly and holds it steady while the chains shift"

# Bridge
[[crossing]]
scheme = "synchroniser"
from = ["control.bridge_ahb.request"]
reason = "the four-phase request of the hclk side reaches the clk side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["control.bridge_core.acknowledge", "control.bridge_core.core_ready", "control.registers.interrupt"]
reason = "the acknowledge, the clk reset state and the interrupt reach the hclk side through one two-stage synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["control.bridge_ahb.request_register", "control.bridge_ahb.request_word", "control.bridge_ahb.request_write", "control.bridge_ahb.request_write_data"]
reason = "the address, direction and write data stay constant while the request is raised, and the clk side uses them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["control.bridge_core.response_error", "control.bridge_core.response_read_data"]
reason = "the response is written only as the acknowledge rises and no reset clears it, so it stays constant until the next request, and the hclk side samples it only after the synchronized acknowledge"

# ECO against the base block
# The patch may change logic and placement near the warp engine, so only the
# clock tree, the ports, their pins and the outline are held. New flops join
# existing leaves, so they are new sinks of the tree.
[frozen]
start = "$base/final/msc.odb"
keep = ["clock_tree", "ports", "pins", "outline"]
except = ["warp.issue.carry_*", "warp.issue.issue_full*", "warp.issue.issue_single*", "warp.issue.read_pair*",
  "warp.coordinate.*row_end*", "warp.sampler.*_pair*", "warp.feather.data_odd*", "warp.feather.sample_odd*",
  "warp.feather.held_pixel*", "warp.issue.issue_second*", "warp.issue.read_first*", "warp.issue.read_split*",
  "warp.issue.stall_bank*", "warp.issue.stall_coordinate*", "warp.issue.stall_interpolation*",
  "warp.issue.stall_stepper*", "warp.sampler.data_first*", "warp.sampler.data_split*", "spare_*"]
reason = "revision B adds the leftover-pixel, pair-flag and packer registers on existing leaves of their clocks, and removes the stall copies, the second-cycle registers and the split flags, so these sinks of the tree are added or removed by the patch. One issue-clock leaf loses all its sinks and has no new register of its clock, so an unused spare flop is clocked from it and the leaf stays in the tree."

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
