# Placement checks

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db [stage_db detail_place]
load_timing
estimate_parasitics -placement
set dir $::env(BUILD_DIR)/reports/detail_place

# Report the worst paths between registers of each clock
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_group {clk hclk} -group_path_count 5 -format full_clock > $dir/setup_slow_registers.txt

# List the remaining electrical violations
report_check_types -max_slew -max_capacitance -violators > $dir/electrical.txt

# Estimate static IR drop with the specified SRAM power added
set block [ord::get_db_block]
set corner $::env(IR_CORNER)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_NAME) } {
    continue
  }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene $corner]] 3]
  set sram_power [expr { $liberty + $::env(IR_SRAM_EXTRA_MW) * 1e-3 }]
  set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner $corner
}
puts [format "SRAM power for IR analysis: %.2f mW each" [expr { $sram_power * 1e3 }]]
report_power -scene $corner > $dir/power.txt

# Feed each rail over its pins at the met5 strap ends
foreach net {VPWR VGND} voltage {1.8 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner $corner
  tee -file $dir/ir_${net}.txt "analyze_power_grid -net $net -corner $corner"
}

# Estimate congestion by global routing
set_routing_layers -clock met3-$::env(MAX_ROUTING_LAYER)
tee -file $dir/global_route.txt \
  "global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt"
