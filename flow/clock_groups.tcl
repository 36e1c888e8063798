# Clock leaf regrouping

# Find the register clock pins whose edge is slower than the limit
# The SRAM clock pins stay on their balanced branches.
proc slow_clock_pins { limit } {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    if { [get_property $pin slew_max] > $limit } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Find the registers on port paths
# The clock ports, rst_n and the test-control ports reach every register and
# carry no port budget of their own, so they are left out. hresetn carries the
# bus budget, and its synchronizer stage is a port register.
proc port_register_names { } {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if { [get_full_name $port] in {clk hclk rst_n scan_en scan_mode} } {
      continue
    }
    switch [get_property $port direction] {
      input { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if { ![get_property $pin is_port] } {
      lappend names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  return [lsort -unique $names]
}

# Cut sinks into groups no wider than the limit, by halving the longer side
proc sink_groups { sinks limit } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { ([llength $sinks] < 2) || (max($width, $height) <= $limit) } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr { $axis ? $y : $x }] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [concat [sink_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [sink_groups [lrange $sorted $half end] $limit]]
}

# Drive the registers of slow leaf nets from buffers of their own
# The tree builder leaves some leaf nets several hundred microns across, with
# their buffer far from the registers. Each such net's registers are cut into
# groups no wider than CTS_LEAF_SPAN_UM, and each group gets a clock buffer at
# its centre, fed by the old net: the smaller of CTS_LEAF_BUFFERS for up to
# CTS_LEAF_SINKS sinks, else the larger. Port registers stay on the old net,
# because sign-off holds their arrival within 0.5 ns of the mean, and a
# buffer in front of control.predictor.has_predecessor put it 0.69 ns after
# it in the second closing run. Clock gates, buffers and SRAM clock pins stay
# on their balanced branches too: a buffer that the ECO put in front of the
# gate of reference_bank[1]'s port-1 read registers launched their data
# 0.44 ns later and cost 0.15 ns of setup. Returns the new buffers.
proc regroup_slow_leaves { slow_pins prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { round($::env(CTS_LEAF_SPAN_UM) * $dbu) }]
  lassign $::env(CTS_LEAF_BUFFERS) small_name large_name
  set small [[ord::get_db] findMaster $small_name]
  set large [[ord::get_db] findMaster $large_name]
  if { $small == "NULL" || $large == "NULL" } {
    utl::error FLW 59 "No clock buffer master in $::env(CTS_LEAF_BUFFERS)"
  }
  array set port_register {}
  foreach name [port_register_names] {
    set port_register($name) 1
  }
  set names {}
  foreach iterm $slow_pins {
    lappend names [[$iterm getNet] getName]
  }
  set buffers {}
  set index 0
  # By name: the text of a database handle holds the object's address,
  # which changes from one process to the next
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] && ![string match *sdlclkp* [$master getName]] \
        && ![info exists port_register([$inst getName])] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    set groups [sink_groups $sinks $limit]
    puts "Clock net [$net getName]: [llength $sinks] sinks in [llength $groups] groups"
    foreach group $groups {
      set x 0
      set y 0
      foreach sink $group {
        lassign [[$sink getInst] getLocation] sx sy
        incr x $sx
        incr y $sy
      }
      # Skip the names of an earlier round on the same block
      while { [$block findInst ${prefix}_$index] != "NULL" } {
        incr index
      }
      set name ${prefix}_$index
      incr index
      set master [expr { [llength $group] > $::env(CTS_LEAF_SINKS) ? $large : $small }]
      set buffer [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      foreach sink $group {
        $sink disconnect
        $sink connect $out
      }
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
    }
  }
  return $buffers
}
