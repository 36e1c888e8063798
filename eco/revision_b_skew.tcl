# Revision-B leaf choice on routed timing

# Clock the critical new registers from the leaf that balances their slacks
# Every failing path of the earlier runs began at a new register whose own
# input had slack to spare (carry_valid 1.4 ns, sample_odd 5.2 ns at the
# slow corner). Such a register takes the leaf of its clock within
# REVB_SKEW_REACH whose arrival best balances the setup slacks of its input
# and output, while its hold slacks at the fast corner keep
# REVB_HOLD_MARGIN. It is then stitched again after a sink of its new leaf,
# so that both its scan neighbours share its clock edge. The placement
# estimate put the output paths of carry_valid 1.3 ns above their routed
# slack, so the choice is made here on the routed parasitics.
source $::env(FLOW_DIR)/scan_stitch.tcl

proc sta_pin { inst pin } {
  return [sta::find_pin "[$inst getName]/$pin"]
}

proc pin_slack { pin side } {
  if { $pin == "" || $pin == "NULL" } {
    return 1e30
  }
  set slack [get_property $pin slack_$side]
  return [expr { [string is double -strict $slack] ? $slack : 1e30 }]
}

proc register_slacks { inst } {
  set setup_in 1e30
  set hold_in 1e30
  foreach name {D DE} {
    if { [$inst findITerm $name] != "NULL" } {
      set pin [sta_pin $inst $name]
      set setup_in [expr { min($setup_in, [pin_slack $pin max]) }]
      set hold_in [expr { min($hold_in, [pin_slack $pin min]) }]
    }
  }
  set setup_out 1e30
  set hold_out 1e30
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "SCD" } {
      continue
    }
    set pin [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    set setup_out [expr { min($setup_out, [pin_slack $pin max]) }]
    set hold_out [expr { min($hold_out, [pin_slack $pin min]) }]
  }
  return [list $setup_in $hold_in $setup_out $hold_out]
}

proc clock_arrivals { inst } {
  set pin [sta_pin $inst CLK]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc sequential_sinks { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      incr sinks
    }
  }
  return $sinks
}

# Find the link after a base sink of a leaf whose next link is a direct scan
# input
proc leaf_link { net inst } {
  global is_new
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    set flop [$iterm getInst]
    if { ![$iterm isInputSignal] || ![is_scan_flop $flop] || [info exists is_new([$flop getName])] \
      || [string match spare_* [$flop getName]] } {
      continue
    }
    set next {}
    foreach load [[[$flop findITerm Q] getNet] getITerms] {
      if { [[$load getMTerm] getName] == "SCD" && [is_scan_flop [$load getInst]] } {
        lappend next $load
      }
    }
    if { [llength $next] != 1 } {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $flop [lindex $next 0]]
    }
  }
  return $best
}

# Take a register out of its chain and stitch it in after another flop
# The flop's next link is found only once the register is out, since the
# register may be that link.
# A new register's next link can hang behind the buffers of its output.
proc scan_input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SCD" } {
      lappend pins $iterm
    } elseif { [is_buffer $inst] && [[$inst findITerm X] getNet] != "NULL" } {
      lappend pins {*}[scan_input_pins [[$inst findITerm X] getNet]]
    }
  }
  return $pins
}

proc restitch { inst flop } {
  set input [[$inst findITerm SCD] getNet]
  foreach load [scan_input_pins [[$inst findITerm Q] getNet]] {
    $load disconnect
    $load connect $input
  }
  [$inst findITerm SCD] disconnect
  set next {}
  foreach load [[[$flop findITerm Q] getNet] getITerms] {
    if { [[$load getMTerm] getName] == "SCD" && [is_scan_flop [$load getInst]] } {
      lappend next $load
    }
  }
  if { [llength $next] != 1 } {
    utl::error FLW 104 "[$flop getName] has [llength $next] direct scan loads"
  }
  [lindex $next 0] disconnect
  [lindex $next 0] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
}

# Predict the edge of a leaf's buffer with more sinks
# The capacity by drive alone let a clkbuf_16 leaf take three registers
# 200 um from its sinks, enough for a 0.19 ns edge at the typical corner. The
# slope is about that of the kit's clock buffers at the slow corner (22/N ns
# per pF for drive N), and a register adds its clock pin and 0.2 fF for each
# um from the leaf's nearest sink. The limit of 0.2 ns at the slow corner
# stands for 120 ps at the typical one, where the tree's limit is 150 ps.
set leaf_slew_limit 0.2
array set leaf_added {}
proc leaf_slew { net extra } {
  global leaf_added
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" || ![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] - drive] } {
    return 1e30
  }
  set slew [get_property [sta_pin [$driver getInst] [[$driver getMTerm] getName]] slew_max]
  if { ![string is double -strict $slew] } {
    return 1e30
  }
  set name [$net getName]
  set added [expr { [info exists leaf_added($name)] ? $leaf_added($name) : 0.0 }]
  return [expr { $slew + 22.0 / $drive * ($added + $extra) }]
}

# Collect the base sinks of every leaf, and the new registers on each leaf
array set clock_root_of {}
array set new_sinks {}
array set is_new {}
set new_flops {}
foreach name $revb_state(registers) {
  set inst [$block findInst $name]
  if { $inst != "NULL" } {
    set is_new($name) 1
    lappend new_flops $inst
    incr new_sinks([[[$inst findITerm CLK] getNet] getName])
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && ![info exists is_new([$inst getName])] && ![string match spare_* [$inst getName]] } {
    set pin [flop_clock_pin $inst]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y [$pin getNet] [clock_root [$pin getNet]] $inst]
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set skew_reach [expr { round($::env(REVB_SKEW_REACH) * $dbu) }]
set hold_margin $::env(REVB_HOLD_MARGIN)
functional_mode 1
set critical {}
foreach inst $new_flops {
  set current [[$inst findITerm CLK] getNet]
  if { [sequential_sinks $current] < 2 } {
    continue
  }
  lassign [register_slacks $inst] setup_in hold_in setup_out hold_out
  set worst [expr { min($setup_in, $setup_out) }]
  if { $worst < $::env(REVB_SETUP_MARGIN) } {
    lappend critical [list $worst $inst]
  }
}
set releafed {}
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
  foreach name [lsort [array names leaf_reference]] {
    lassign $leaf_reference($name) distance net flop
    lassign [clock_arrivals $flop] leaf_late leaf_early
    if { ![string is double -strict $leaf_late] || ![string is double -strict $leaf_early] } {
      continue
    }
    set shift [expr { $leaf_late - $late }]
    set early_shift [expr { $leaf_early - $early }]
    set load [expr { 0.002 + 0.0002 * $distance / double($dbu) }]
    if { [leaf_capacity $net] == 0 || [leaf_slew $net $load] > $leaf_slew_limit } {
      continue
    }
    if { ($early_shift > 0 && $hold_in - $early_shift < $hold_margin) \
      || ($early_shift < 0 && $hold_out + $early_shift < $hold_margin) } {
      continue
    }
    set candidate [expr { min($setup_in + $shift, $setup_out - $shift) }]
    if { $candidate > [lindex $best 0] + 0.05 && [leaf_link $net $inst] != "" } {
      set best [list $candidate $net $shift $early_shift $load]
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
  lassign [leaf_link $net $inst] distance flop next
  restitch $inst $flop
  lappend releafed $inst
  puts [format "Register %s moves from %s to %s (%+.3f ns slow, %+.3f ns fast): input %.3f ns, output %.3f ns, now %.3f ns, chained after %s" \
    [$inst getName] [$current getName] [$net getName] $shift $early_shift $setup_in $setup_out $predicted [$flop getName]]
}
functional_mode 0
check_scan_chains
puts "[llength $releafed] new registers take another leaf"
