# Power grid

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db [stage_db floorplan]

# Define the core grid
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
  -offset [expr { $::env(PDN_MET4_PITCH) / 2 }]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
  -offset [expr { $::env(PDN_MET5_PITCH) / 2 }]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Drop the met5 straps onto the SRAM rings
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check both nets
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

load_timing
save_stage pdn
report_stage pdn
