# Revision-B output session

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(REVB_SCRIPT_DIR)/revision_b_procs.tcl

# Start from the routed block and its parasitics
set out $::env(REVB_DIR)
set work $out/session
set dir $::env(BUILD_DIR)/reports/revision_b
open_routed_block
set block [ord::get_db_block]
puts "Output session $revb_state(session)"

set signatures [net_signatures]
set lengths [guide_lengths]
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
array set leaf_added {}
set leaves [collect_leaves]
set skew_reach [expr { round($::env(REVB_SKEW_REACH) * $dbu) }]
set leaf_reach [expr { round($::env(REVB_LEAF_REACH) * $dbu) }]
set hold_margin $::env(REVB_HOLD_MARGIN)

# Move failing new registers of one load beside that load
# The held pixels' registers stood beside the sampler's registers that feed
# them, with 7.7 ns of input slack, and drove the feather's beat muxes up to
# 780 um away through the slow output of sedfxtp_4. Such a register moves
# beside its load when its input keeps REVB_MOVE_SLACK, and takes the leaf
# near its new place that best balances its slacks, as in the sizing rounds.
# Its own leaf is judged by its edge too, since the move lengthens that
# leaf's wire (on the twelfth closing run's base, held-pixel registers moved
# 780 um on their own leaves had 176 ps of clock slew at the typical corner).
# It is stitched after a sink of that leaf whose own next link is near too,
# and only a leaf with such a link that keeps the chains even is taken.
functional_mode 1
set moved {}
foreach inst $new_flops {
  set name [$inst getName]
  set q_slack [pin_slack [sta_pin $inst Q] max]
  if { $q_slack >= 0 } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD" } {
      lappend loads $iterm
    }
  }
  lassign [register_slacks $inst] setup_in hold_in setup_out hold_out
  if { [llength $loads] != 1 || $setup_in < $::env(REVB_MOVE_SLACK) } {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] load_x load_y
  lassign [$inst getLocation] x y
  if { abs($load_x - $x) + abs($load_y - $y) <= $leaf_reach } {
    continue
  }
  lassign [clock_arrivals $inst] late early
  set current [[$inst findITerm CLK] getNet]
  set root [clock_root $current]
  array unset leaf_reference
  foreach leaf $leaves {
    lassign $leaf lx ly net leaf_root flop
    set distance [expr { abs($lx - $load_x) + abs($ly - $load_y) }]
    if { $leaf_root != $root || $distance > $skew_reach } {
      continue
    }
    set leaf_name [$net getName]
    if { ![info exists leaf_reference($leaf_name)] || $distance < [lindex $leaf_reference($leaf_name) 0] } {
      set leaf_reference($leaf_name) [list $distance $net $flop]
    }
  }
  set best {}
  foreach leaf_name [lsort [array names leaf_reference]] {
    lassign $leaf_reference($leaf_name) distance net flop
    set option [leaf_option $flop $net $late $early [list $setup_in $hold_in $setup_out $hold_out] $distance $current 1]
    if { $option == "" || [balanced_leaf_link $net $inst 1 [list $load_x $load_y]] == "" } {
      continue
    }
    lassign $option candidate shift early_shift load
    if { $best == "" || $candidate > [lindex $best 0] } {
      set best [list $candidate $net $shift $load]
    }
  }
  if { $best == "" } {
    puts [format "Register %s stays: no leaf of its clock near its load keeps its limits and the chains" $name]
    continue
  }
  lassign $best predicted net shift load
  $inst setLocation $load_x $load_y
  $inst setPlacementStatus PLACED
  if { $net != $current } {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
    incr new_sinks([$net getName])
    incr new_sinks([$current getName]) -1
  }
  set leaf_name [$net getName]
  set leaf_added($leaf_name) [expr { ([info exists leaf_added($leaf_name)] ? $leaf_added($leaf_name) : 0.0) + $load }]
  set link [balanced_leaf_link $net $inst 1]
  if { $link != "" } {
    restitch $inst [lindex $link 1]
  }
  lappend moved $inst
  puts [format "Register %s moves %.0f um beside %s on %s (%+.3f ns): input %.3f ns, output %.3f ns, chained after %s" \
    $name [expr { double(abs($load_x - $x) + abs($load_y - $y)) / $dbu }] [[[lindex $loads 0] getInst] getName] \
    $leaf_name $shift $setup_in $setup_out [expr { $link == "" ? "its old neighbours" : [[lindex $link 1] getName] }]]
}
functional_mode 0
check_scan_chains
puts "[llength $moved] new registers move beside their loads"
puts "Scan chains: [join [scan_chain_lengths] { }] flops"

# Buffer the overloaded new registers that start failing paths
# A register counts when the slew at its output is over the sizing target.
# A register copy drives its whole group through its own output stage, and
# sdfrtp_4 is the largest scan flop. At 0.23 to 0.37 pF its clock-to-output
# delay reaches 1.6 to 1.9 ns, with a slew of 1 to 1.5 ns into the select
# pins of the substitution muxes. The worst come first while the cells
# last.
functional_mode 1
set starts {}
foreach inst $new_flops {
  set name [$inst getName]
  if { [lsearch -exact $moved $inst] >= 0 } {
    continue
  }
  set pin [sta_pin $inst Q]
  set slack [pin_slack $pin max]
  set slew [get_property $pin slew_max]
  if { $slack < 0 && [string is double -strict $slew] && $slew > $::env(REVB_SLEW_TARGET) } {
    lappend starts [list $name $slack]
    puts [format "Overloaded register %s: output slew %.3f ns, slack %.3f ns" $name $slew $slack]
  }
}
functional_mode 0
set starts [lsort -real -index 1 $starts]
set present 0
foreach name $revb_state(added) {
  if { [$block findInst $name] != "NULL" } {
    incr present
  }
}
set room [expr { $::env(REVB_CELL_BUDGET) - $present }]
puts "[llength $starts] overloaded new registers start failing paths, $present cells added so far, room for $room"
set buffers {}
foreach item $starts {
  if { [llength $buffers] >= $room } {
    break
  }
  lassign $item name slack
  set inst [$block findInst $name]
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [sta::find_pin [$iterm getName]]
    }
  }
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(REVB_OUTPUT_BUFFER) -load_pins $loads \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_output_ -net_name eco_output_net_]
  set buffer_inst [sta::sta_to_db_inst $buffer]
  lappend buffers $buffer_inst
  lappend revb_state(added) [$buffer_inst getName]
  puts [format "Register %s (%.3f ns): %d loads behind %s" $name $slack [llength $loads] [$buffer_inst getName]]
}
puts "[llength $buffers] output buffers added"

# Legalize the moved registers and the buffers, and take the wires off their nets
set placed [concat $moved $buffers]
if { [llength $placed] } {
  set_placement_padding -instances [lmap inst $placed { get_cells [$inst getName] }] -left 1 -right 1
  legalize_cells $placed
}
set changed [unroute_changed $signatures]
puts "[llength $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $dir/congestion_output.rpt
puts "[guide_detoured_nets $changed $lengths] detoured nets given the box of their pins as guide"

# Hand the block to the route sessions
set revb_state(rerouted) [lsort -unique [concat $revb_state(rerouted) $changed]]
set revb_state(output_pending) 0
set revb_state(output_done) 1
set revb_state(marker_round) 0
file delete -force $dir/drc.rpt
save_revb_session
