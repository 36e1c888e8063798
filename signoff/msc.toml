include = "signoff/msc.limits.toml"
design = "design.json"
# The block has about 61,000 cells and eight SRAMs, so every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/msc/synth/msc.v"
odb = "build/msc/final/msc.odb"
gds = "build/msc/final/msc.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
# The kit's LEF states no antenna values. The flow's copy gives every input
# pin a gate area, which the routed database carries, so the antenna check
# sees a gate behind each net that ends on the macro.
lef = "build/msc/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
