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

# Feed each rail over its met5 pins, which cover every strap
foreach net {VPWR VGND} voltage {1.8 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $voltage -corner $corner
  tee -file $dir/ir_${net}_straps.txt "analyze_power_grid -net $net -corner $corner"
}

# Feed each rail at the two ends of its met5 straps only
# The pins are rebuilt in this session alone, as the worst case of a feed
# from the block edge.
set met5 [[ord::get_db_tech] findLayer met5]
set half_width [expr { [[$block getCoreArea] dx] / 2 }]
foreach net {VPWR VGND} {
  set db_net [$block findNet $net]
  set bterm [lindex [$db_net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set ends 0
  foreach swire [$db_net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $met5 || [$wire getDX] < $half_width } {
        continue
      }
      set width [$wire getDY]
      foreach x [list [$wire xMin] [expr { [$wire xMax] - $width }]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x [$wire yMin] [expr { $x + $width }] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$net fed at $ends strap ends"
  tee -file $dir/ir_${net}_ends.txt "analyze_power_grid -net $net -corner $corner"
}

# Estimate congestion by global routing
set_routing_layers -clock met3-$::env(MAX_ROUTING_LAYER)
tee -file $dir/global_route.txt \
  "global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt"
