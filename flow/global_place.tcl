# Global placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

read_db [stage_db scan]
load_timing

# Place the cells, then the pins against them
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/pins.tcl

# Place again with the pins fixed
set options {}
if { $::env(GPL_TIMING_DRIVEN) } {
  lappend options -timing_driven
}
if { $::env(GPL_ROUTABILITY_DRIVEN) } {
  lappend options -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Stitch the scan chains by location
stitch_scan_chains
check_scan_chains

estimate_parasitics -placement
save_stage global_place
report_stage global_place
