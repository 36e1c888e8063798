# Revision-B leaf choice on routed timing

# Clock the critical new registers from the leaf that balances their slacks
# Every failing path of the earlier runs began at a new register whose own
# input had slack to spare (carry_valid 1.4 ns, sample_odd 5.2 ns at the
# slow corner). Such a register takes the leaf of its clock within
# REVB_SKEW_REACH whose arrival best balances the setup slacks of its input
# and output, while its hold slacks at the fast corner keep
# REVB_HOLD_MARGIN. It is then stitched again after a sink of its new leaf,
# so that both its scan neighbours share its clock edge, in the chain that
# keeps the chains even. The placement estimate put the output paths of
# carry_valid 1.3 ns above their routed slack, so the choice is made here on
# the routed parasitics.
source $::env(FLOW_DIR)/scan_stitch.tcl

# Leaf edges predicted so far
array set leaf_added {}

# Collect the base sinks of every leaf, and the new registers on each leaf
set leaves [collect_leaves]

set dbu [$block getDbUnitsPerMicron]
set skew_reach [expr { round($::env(REVB_SKEW_REACH) * $dbu) }]
set leaf_reach [expr { round($::env(REVB_LEAF_REACH) * $dbu) }]
set hold_margin $::env(REVB_HOLD_MARGIN)
functional_mode 1

# Take the new registers off leaves with a clock pin over the limit
# Such a register takes another leaf whatever its slacks, where one keeps
# the predicted edge and the hold margin. Without one near it, it moves
# towards the nearest such leaf, because a register far from its leaf's
# sinks slows every clock pin of that leaf.
array set slow_leaf {}
foreach item [slow_leaf_pins $revb_state(rerouted)] {
  lassign $item pin slew net
  set slow_leaf($net) 1
  puts [format "Clock pin %s: %.3f ns on %s" $pin $slew $net]
}
set critical {}
foreach inst $new_flops {
  set current [[$inst findITerm CLK] getNet]
  if { [sequential_sinks $current] < 2 } {
    continue
  }
  lassign [register_slacks $inst] setup_in hold_in setup_out hold_out
  set worst [expr { min($setup_in, $setup_out) }]
  if { $worst < $::env(REVB_SETUP_MARGIN) || [info exists slow_leaf([$current getName])] } {
    lappend critical [list $worst $inst]
  }
}
set releafed {}
set moved_registers {}
foreach item [lsort -real -index 0 $critical] {
  set inst [lindex $item 1]
  lassign [register_slacks $inst] setup_in hold_in setup_out hold_out
  lassign [clock_arrivals $inst] late early
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    continue
  }
  set current [[$inst findITerm CLK] getNet]
  set root [clock_root $current]
  lassign [$inst getLocation] x y
  array unset leaf_reference
  foreach leaf $leaves {
    lassign $leaf lx ly net leaf_root flop
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $leaf_root != $root || $net == $current || $distance > $skew_reach } {
      continue
    }
    set name [$net getName]
    if { ![info exists leaf_reference($name)] || $distance < [lindex $leaf_reference($name) 0] } {
      set leaf_reference($name) [list $distance $net $flop]
    }
  }
  set best [list [expr { min($setup_in, $setup_out) }] "" 0 0]
  if { [info exists slow_leaf([$current getName])] } {
    set best [list -1e30 "" 0 0]
  }
  foreach name [lsort [array names leaf_reference]] {
    lassign $leaf_reference($name) distance net flop
    set option [leaf_option $flop $net $late $early [list $setup_in $hold_in $setup_out $hold_out] $distance]
    if { $option == "" } {
      continue
    }
    lassign $option candidate shift early_shift load
    if { $candidate > [lindex $best 0] + 0.05 && [balanced_leaf_link $net $inst] != "" } {
      set best [list $candidate $net $shift $early_shift $load]
    }
  }
  if { [lindex $best 1] == "" && [info exists slow_leaf([$current getName])] } {
    set far [leaf_within_limit $inst $current $late $early [list $setup_in $hold_in $setup_out $hold_out]]
    if { $far == "" } {
      set far [leaf_within_limit $inst $current $late $early [list $setup_in $hold_in $setup_out $hold_out] 0]
    }
    if { $far != "" } {
      lassign $far distance net flop option
      lassign $option candidate shift early_shift load
      set best [list $candidate $net $shift $early_shift $load]
      if { $distance > $leaf_reach } {
        move_towards $inst $flop $distance
        $inst setPlacementStatus PLACED
        lappend moved_registers $inst
      }
    }
  }
  lassign $best predicted net shift early_shift load
  if { $net == "" } {
    puts [format "Register %s keeps %s: input %.3f ns, output %.3f ns" [$inst getName] [$current getName] \
      $setup_in $setup_out]
    continue
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $net
  incr new_sinks([$net getName])
  incr new_sinks([$current getName]) -1
  set name [$net getName]
  set leaf_added($name) [expr { ([info exists leaf_added($name)] ? $leaf_added($name) : 0.0) + $load }]
  set link [balanced_leaf_link $net $inst]
  if { $link == "" } {
    set link [leaf_link $net $inst]
    puts "Register [$inst getName] leaves a slow leaf for one without a link that keeps the chains even"
  }
  lassign $link distance flop next
  restitch $inst $flop
  lappend releafed $inst
  puts [format "Register %s moves from %s to %s (%+.3f ns slow, %+.3f ns fast): input %.3f ns, output %.3f ns, now %.3f ns, chained after %s" \
    [$inst getName] [$current getName] [$net getName] $shift $early_shift $setup_in $setup_out $predicted [$flop getName]]
}
functional_mode 0
check_scan_chains
puts "[llength $releafed] new registers take another leaf"
puts "Scan chains: [join [scan_chain_lengths] { }] flops"
