# Timing ECO

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/extract.tcl

read_db [stage_db route]
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dir $::env(BUILD_DIR)/reports/eco_fix
file mkdir $dir $::env(BUILD_DIR)/eco_fix

# Read the parasitics
# Sign-off's own SPEF can be given by corner (ECO_SPEF_SLOW, ECO_SPEF_FAST),
# and the flow extracts its own otherwise.
proc read_parasitics { } {
  global dir
  if { [info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) != "" } {
    foreach corner $::env(CORNERS) {
      puts "Reading $::env(ECO_SPEF_[string toupper $corner]) for $corner"
      read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
    }
  } else {
    extract_corners $dir/parasitics
  }
}
read_parasitics

proc violations { } {
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [violations] setup_before hold_before slew_before cap_before
puts [format "Before the ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $dir/setup_slow_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $dir/hold_fast_before.txt

# Find the nets of the router's last markers
# The route stage caps its search rounds, so a few markers can be left. Their
# nets lose their wires below and are routed again from new guides.
set marker_file $::env(BUILD_DIR)/reports/route/drc.rpt
if { ![file exists $marker_file] } {
  utl::error FLW 55 "No marker report at $marker_file"
}
set marker_nets {}
set stream [open $marker_file]
foreach line [split [read $stream] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend marker_nets $name
  }
}
close $stream
set marker_nets [lsort -unique $marker_nets]
set rerouted {}
foreach name $marker_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 56 "Marker net $name is not in the database"
  }
  if { ![$net isSpecial] } {
    lappend rerouted $net
  }
}
puts "The router left markers on [llength $marker_nets] nets, [llength $rerouted] of them signal nets"

# Find spare flops with an open clock pin
# The spare stage connects only pins of signal type, so the flops' clock
# pins were left open. Each is tied to its own spare's low net below, since
# a floating clock input draws current.
set open_clocks {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] isSequential] } {
    set clock_pin [$inst findITerm CLK]
    if { [$clock_pin getNet] == "NULL" } {
      lappend open_clocks $clock_pin
    }
  }
}
puts "[llength $open_clocks] spare flops have an open clock pin"

if { $setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0 && [llength $rerouted] == 0 && [llength $open_clocks] == 0 } {
  puts "Nothing to fix, the routed block is kept as it is"
  save_stage eco_fix
  report_stage eco_fix
  return
}

# Record each net's pins, so that the nets the ECO touches can be found
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
array set signature {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set signature([$net getName]) [net_signature $net]
  }
}

# Record each placed cell's master, to count the resized ones
array set master_of {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    set master_of([$inst getName]) [[$inst getMaster] getName]
  }
}
remove_fillers

# Repair on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin $::env(DPL_SLEW_MARGIN) -cap_margin $::env(DPL_CAP_MARGIN)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(DPL_TNS_END_PERCENT)

# Tie the open spare clock pins low
foreach clock_pin $open_clocks {
  set name [[$clock_pin getInst] getName]
  set low [$block findNet ${name}_lo]
  if { $low == "NULL" } {
    utl::error FLW 57 "Spare $name has no low net"
  }
  $clock_pin connect $low
}

# Legalize the new and resized cells
# With every other cell locked, legalization failed (DPL-0036) on the 141
# buffers of the first routed block, so neighbours may move too, and their
# nets are routed again below.
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists master_of($name)] && [[$inst getMaster] getName] != $master_of($name) } {
    incr resized
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Take the wires off every net whose pins changed or moved, or that has a marker
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists signature($name)] || $signature($name) != [net_signature $net] || $net in $rerouted } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: $resized cells resized, $touched nets to route again"
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# Route the touched nets and repair their antennas
# On the first routed block the router stopped at its start on 82 nets that
# kept a piece of old wire (DRT-1010, a non-orthogonal wire). Their wires
# are taken off and the route is started again.
set drt_options [list -output_drc $dir/drc.rpt -verbose 1]
for { set attempt 1 } { 1 } { incr attempt } {
  set log $dir/detailed_route_$attempt.txt
  set command "detailed_route $drt_options -droute_end_iter $::env(DRT_END_ITERATION)"
  if { ![catch { tee -file $log $command } message] } {
    break
  }
  set stream [open $log]
  set broken {}
  foreach { match name } [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} [read $stream]] {
    lappend broken $name
  }
  close $stream
  set broken [lsort -unique $broken]
  if { $attempt >= 3 || [llength $broken] == 0 } {
    utl::error FLW 58 "Detailed routing of the ECO failed: $message"
  }
  puts "Taking the wires off [llength $broken] nets that stopped the router"
  foreach name $broken {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
for { set round 1 } { $round <= $::env(DRT_ANTENNA_ROUNDS) } { incr round } {
  if { ![check_antennas] } {
    break
  }
  if { ![repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)] } {
    break
  }
  detailed_route {*}$drt_options -droute_end_iter $::env(DRT_END_ITERATION)
}
check_antennas -report_file $dir/antennas.txt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage eco_fix
write_def $::env(BUILD_DIR)/eco_fix/msc.def

# Compare with the routed block
extract_corners $dir/parasitics_after
lassign [violations] setup_after hold_after slew_after cap_after
puts [format "After the ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $setup_after $hold_after $slew_after $cap_after]
report_stage eco_fix
