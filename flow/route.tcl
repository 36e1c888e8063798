# Routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/extract.tcl

read_db [stage_db cts]
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dir $::env(BUILD_DIR)/reports/route
file mkdir $dir $::env(BUILD_DIR)/route

# Give the SRAM signal inputs a gate area
# The SRAM LEF states no antenna values, so without them check_antennas and
# the repair see no gate behind a net that ends on the macro. The figure is
# the one in the LEF copy that sign-off reads. The database takes clk0 and
# clk1 as clock pins, and they keep no gate area.
set inputs 0
foreach mterm [[$db findMaster $::env(SRAM_NAME)] getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT" && ![$mterm hasDefaultAntennaModel] } {
    [$mterm createDefaultAntennaModel] addGateAreaEntry $::env(SRAM_ANTENNA_GATE_AREA)
    incr inputs
  }
}
puts "Gave $inputs SRAM input pins a gate area of $::env(SRAM_ANTENNA_GATE_AREA) um2"

# Set the routing layers and the track reserve of each layer
set_routing_resources
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [get_cells spare_*] -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)

# Route globally
# Overflow stops the stage here, with the congestion report and the database
# kept for a look.
set command "global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $dir/congestion.rpt -verbose"
if { [catch { tee -file $dir/global_route_log.txt $command } message] } {
  write_db $::env(BUILD_DIR)/route/msc_congested.odb
  utl::error FLW 50 "Global routing left overflow: $message"
}

# Repair slew, capacitance and long wires on the global routes
# The margin covers what extraction adds to the global-route estimate. On
# long met1 and met2 wires it does not: the fourth closing run's wire
# buffers drove 500 to 790 um alone, which the detailed route made 1.5 to
# 1.7 times as long, and at 1.7 ohm/um extracted their far ends read 0.55
# to 0.63 ns against 0.33 to 0.35 ns estimated. The length bound keeps
# such wires short enough for the extracted slew.
estimate_parasitics -global_routing
repair_design -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH) -slew_margin $::env(REPAIR_SLEW_MARGIN) \
  -cap_margin $::env(DPL_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $dir/congestion_repair_design.rpt

# Repair setup and hold on the global routes
# The setup margin covers the full route and the antenna diodes that follow
# the repair, which took 0.06 ns from the worst path of the inward floorplan.
estimate_parasitics -global_routing
repair_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(DPL_TNS_END_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $dir/congestion_repair_timing.rpt

# Route again from scratch
# An incremental pass can leave overflow where a repair buffer lands beside
# a macro edge (one gcell without capacity on the flat netlist), so the
# repairs above allow it, and this full route must end without any.
set command "global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -congestion_report_file $dir/congestion_final.rpt -verbose"
if { [catch { tee -file $dir/global_route_final_log.txt $command } message] } {
  write_db $::env(BUILD_DIR)/route/msc_congested.odb
  utl::error FLW 52 "Global routing after the repairs left overflow: $message"
}

# Repair antennas on the final global routes
# This comes last, because a full route drops the jumpers of an earlier
# repair.
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
estimate_parasitics -global_routing

# Stop unless timing is nearly met
# The gate reads the functional mode, as sign-off does. The flow leaves
# scan_en free to get hold repair on the shift paths, but its paths from the
# port at the functional period are not timed at sign-off, and they were the
# worst ones of the flat netlist.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set summary [open $dir/global_route.txt w]
puts $summary [format "setup_wns_slow_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ns %.3f" $hold_wns]
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "cap_violations [sta::max_capacitance_violation_count]"
close $summary
puts [exec cat $dir/global_route.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock > $dir/global_route_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock > $dir/global_route_hold_fast.txt
unset_case_analysis [get_ports {scan_en scan_mode}]
write_db $::env(BUILD_DIR)/route/msc_global.odb
if { $setup_wns < $::env(ROUTE_SETUP_LIMIT) || $hold_wns < $::env(ROUTE_HOLD_LIMIT) } {
  utl::error FLW 51 [format "Timing at global route (setup %.3f ns, hold %.3f ns) is too far off to route" \
    $setup_wns $hold_wns]
}

# Add decap where the grid drops most
# Decap goes in before detailed routing, because cells added to a routed
# block can break spacing to its wires.
set corner $::env(IR_CORNER)
set_pdnsim_net_voltage -net VPWR -voltage 1.8 -corner $corner
analyze_power_grid -net VPWR -corner $corner
# insert_decap ignores placement padding, so legalization moves the few
# decaps that it put beside a tie cell or a spare.
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells $::env(DECAP_CELLS) -net VPWR
global_connect
detailed_placement
check_placement -verbose

# Route in detail
# Cap the search rounds
# The first full route stalled at 30 shorts in the correlator's fit logic
# from round 20 on, at about 1.5 minutes a round. What is left goes to the
# ECO stage, which routes those nets again from scratch.
set drt_options [list -output_drc $dir/drc.rpt -drc_report_iter_step 10 -verbose 1]
file delete -force $dir/drc.rpt
detailed_route {*}$drt_options -droute_end_iter $::env(DRT_END_ITERATION)

# Repair antennas left by the detailed routes
# Each round moves the cells beside its diodes, and the router then took
# about two hours again, so the rounds are set apart from the global ones.
for { set round 1 } { $round <= $::env(DRT_ANTENNA_ROUNDS) } { incr round } {
  if { ![check_antennas] } {
    break
  }
  puts "Antenna repair after detailed routing, round $round"
  if { ![repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)] } {
    break
  }
  detailed_route {*}$drt_options -droute_end_iter $::env(DRT_END_ITERATION)
}
check_antennas -report_file $dir/antennas.txt

# Leave an empty marker report when the router left none, since the ECO
# stage reads it
if { ![file exists $dir/drc.rpt] } {
  close [open $dir/drc.rpt w]
}

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND

# Save before extraction, which drops the router's patches
save_stage route
write_def $::env(BUILD_DIR)/route/msc.def

extract_corners $::env(BUILD_DIR)/route/parasitics
report_stage route
