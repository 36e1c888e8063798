# Timing ECO route session

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
source $::env(FLOW_DIR)/eco_route.tcl

set work $::env(BUILD_DIR)/eco_fix
set dir $::env(BUILD_DIR)/reports/eco_fix
read_db $work/session.odb
source $work/state.tcl
incr session
set last [expr { $::env(ECO_LAST_SESSION) == 1 }]
set block [ord::get_db_block]
set_routing_resources

proc save_state { edit_pending } {
  global work session edit_round marker_round antenna_round antenna_nets
  set state [open $work/state.tcl w]
  puts $state "set session $session"
  puts $state "set edit_round $edit_round"
  puts $state "set edit_pending $edit_pending"
  puts $state "set marker_round $marker_round"
  puts $state "set antenna_round $antenna_round"
  puts $state [list set antenna_nets $antenna_nets]
  close $state
}

proc save_session { } {
  global work
  write_db $work/session.odb
  save_state 0
}

# Check that every net without wires has guides
# The router takes the guides from the database, where the edit session's
# incremental global route left them.
set open_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr open_nets
  if { [llength [$net getGuides]] == 0 } {
    utl::error FLW 63 "Net [$net getName] has neither wires nor guides"
  }
}
puts "Session $session: $open_nets nets to route, marker round $marker_round, antenna round $antenna_round"

# Route the nets without wires
set log $dir/detailed_route_session_$session.txt
set command "detailed_route -output_drc $dir/drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITERATION)"
if { [catch { tee -file $log $command } message] } {
  set broken [stopping_nets $log]
  if { [llength $broken] == 0 || $last } {
    utl::error FLW 58 "Detailed routing of the ECO failed: $message"
  }
  puts "Taking the wires off [llength $broken] nets that stopped the router: [join [lmap net $broken { $net getName }] { }]"
  foreach net $broken {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  save_session
  exit
}

# Take the wires off the nets of the router's markers
set nets [marker_nets $dir/drc.rpt]
puts "Session $session: the route leaves markers on [llength $nets] nets"
if { [llength $nets] > 0 && $marker_round < $::env(ECO_MARKER_ROUNDS) && !$last } {
  incr marker_round
  puts "Taking the wires off [llength $nets] nets of the router's markers, round $marker_round"
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  save_session
  exit
}

# Repair the antennas that the route stage's global repair missed
# A round starts only where check_antennas finds a net over the rule. Run
# with the repair's margin in every round, the rounds kept finding 4 or 5
# nets, and the route after the last one left 4 nets at sign-off (ratio up
# to 1,139), against 1 with this gate. Diodes stop helping a pin once the
# room beside it is taken: in the fifth closing run ten diodes stood 20 um
# from a D pin whose met1 ratio stayed at 1,139. The rounds therefore stop
# when a round finds the same nets as the one before, and the next edit
# round buffers those pins.
if { [llength $nets] == 0 && $antenna_round < $::env(ECO_ANTENNA_ROUNDS) && !$last } {
  set report $dir/antennas_session_$session.txt
  file delete -force $report
  set count [check_antennas -report_file $report]
  set violating [lsort -unique [lmap { net iterm } [antenna_pins $report] { $net getName }]]
  if { [llength $violating] != $count } {
    utl::error FLW 68 "check_antennas found $count nets, and its report names [llength $violating]"
  }
  puts "Session $session: [llength $violating] nets over the antenna rule, [llength $antenna_nets] before"
  if { [llength $violating] > 0 && $violating != $antenna_nets } {
    set antenna_nets $violating
    incr antenna_round
    puts "Antenna repair, round $antenna_round"
    close_diode_numbers
    if { [repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)] } {
      save_session
      exit
    }
  }
}
file delete -force $dir/antennas.txt
set antenna_count [check_antennas -report_file $dir/antennas.txt]
set antenna_left [llength [lsort -unique [lmap { net iterm } [antenna_pins $dir/antennas.txt] { $net getName }]]]
if { $antenna_left != $antenna_count } {
  utl::error FLW 68 "check_antennas found $antenna_count nets, and its report names $antenna_left"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Keep the block as routed, before extraction reorders its wires
write_db $work/session.odb
write_def $work/session.def

# Compare with the routed block
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc
extract_corners $work/parasitics
lassign [violations] setup_after hold_after slew_after cap_after
set slow_after [llength [slow_clock_pins $::env(ECO_CLOCK_SLEW_SLOW)]]
puts [format "After edit round %d: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $edit_round $setup_after $hold_after $slew_after $cap_after]
puts "After edit round $edit_round: $slow_after clock pins over $::env(ECO_CLOCK_SLEW_SLOW) ns at the slow corner"
puts "After edit round $edit_round: $antenna_left nets over the antenna rule"

# Start another edit round on what is left
# The next round reads the block saved above and the parasitics just
# extracted, so it sees the nets that this round made.
set left [expr { $setup_after < 0 || $hold_after < 0 || $slew_after > 0 || $cap_after > 0 || $slow_after > 0 || $antenna_left > 0 }]
if { $left && $edit_round < $::env(ECO_EDIT_ROUNDS) && !$last } {
  puts "Violations are left, so edit round [expr { $edit_round + 1 }] follows"
  save_state 1
  exit
}

file copy -force $work/session.odb [stage_db eco_fix]
file rename -force $work/session.def $work/msc.def
puts "Saved [stage_db eco_fix]"
report_stage eco_fix
