# SRAM input drivers

proc is_sram_input { iterm } {
  return [expr { [[[$iterm getInst] getMaster] getName] == $::env(SRAM_NAME)
                 && [regexp {^(addr0|addr1|wmask0|csb0|csb1|web0|din0)(\[|$)} [[$iterm getMTerm] getName]] }]
}

proc sram_input_pins { } {
  set pins {}
  foreach sram [[ord::get_db_block] getInsts] {
    if { [[$sram getMaster] getName] != $::env(SRAM_NAME) } {
      continue
    }
    foreach pin [$sram getITerms] {
      if { [is_sram_input $pin] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Measure from the driver pin, or from the port, to the SRAM pin
proc driver_distance { pin } {
  set net [$pin getNet]
  lassign [$pin getAvgXY] - pin_x pin_y
  set driver [net_driver $net]
  if { $driver != "" } {
    lassign [$driver getAvgXY] - x y
  } elseif { [llength [$net getBTerms]] == 0 } {
    utl::error FLW 24 "SRAM input [$pin getName] has no driver"
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
}

proc report_sram_input_wires { label } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set longest 0
  set worst ""
  set over 0
  foreach pin [sram_input_pins] {
    if { [$pin getNet] == "NULL" } {
      continue
    }
    set distance [driver_distance $pin]
    if { $distance > 100 * $dbu } {
      incr over
    }
    if { $distance > $longest } {
      set longest $distance
      set worst $pin
    }
  }
  puts [format "SRAM input wires %s: longest %.1f um to %s, %d over 100 um" \
    $label [expr { double($longest) / $dbu }] [$worst getName] $over]
}

# Find the macro edge nearest a point: 0 south, 1 north, 2 west, 3 east
proc macro_edge { box x y } {
  set gaps [list [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }] \
    [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }]]
  return [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
}

# Give the origin of a cell just outside the halo in front of a macro pin
proc pin_front { box x y master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set offset [expr { round(($::env(MACRO_HALO) + 2.0) * $dbu) }]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [macro_edge $box $x $y] {
    0 { return [list [expr { $x - $width / 2 }] [expr { [$box yMin] - $offset - $height }]] }
    1 { return [list [expr { $x - $width / 2 }] [expr { [$box yMax] + $offset }]] }
    2 { return [list [expr { [$box xMin] - $offset - $width }] [expr { $y - $height / 2 }]] }
    3 { return [list [expr { [$box xMax] + $offset }] [expr { $y - $height / 2 }]] }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
report_sram_input_wires "after global placement"

# Bring each driver to its SRAM pins
# A driver within 20 um of the halo stays. A flop, buffer or tie cell whose
# loads are all on one edge of one macro is moved in front of the middle of
# those pins. The scan inputs on its output do not count, because the chains
# are stitched again afterwards. Every other pin gets a buffer of its own in
# front of it, and the long wire moves to that buffer's input, which the
# antenna repair can protect with a diode. The SRAM pins have none.
set reach [expr { ($::env(MACRO_HALO) + 20.0) * $dbu }]
set sram_driver_cells {}
set moved_flops 0
set moved_cells 0
set inserted 0
set left 0
array set done {}
foreach pin [sram_input_pins] {
  set net [$pin getNet]
  if { $net == "NULL" || [info exists done([$pin getName])] } {
    continue
  }
  if { [driver_distance $pin] <= $reach } {
    incr left
    continue
  }
  set sram [$pin getInst]
  set box [$sram getBBox]
  lassign [$pin getAvgXY] - pin_x pin_y
  set edge [macro_edge $box $pin_x $pin_y]

  # Collect the loads that tie the driver down
  set driver [net_driver $net]
  set movable [expr { $driver != "" && [llength [$net getBTerms]] == 0 }]
  if { $movable } {
    set cell [$driver getInst]
    set master [$cell getMaster]
    set movable [expr { [$master isSequential] || [is_buffer $cell]
                        || [$master getName] == "sky130_fd_sc_hd__conb_1" }]
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if { !$movable || ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [is_scan_flop $load] && [[$iterm getMTerm] getName] == "SCD" } {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if { $load != $sram || ![is_sram_input $iterm] || [macro_edge $box $x $y] != $edge } {
      set movable 0
    }
    lappend pins $iterm
  }

  if { $movable } {
    # Move the driver in front of its pins
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      set done([$iterm getName]) 1
    }
    lassign [pin_front $box [expr { $sum_x / [llength $pins] }] [expr { $sum_y / [llength $pins] }] $master] x y
    $cell setLocation $x $y
    lappend sram_driver_cells $cell
    if { [$master isSequential] } {
      incr moved_flops
    } else {
      incr moved_cells
    }
  } else {
    # Insert a buffer in front of the pin
    lassign [pin_front $box $pin_x $pin_y $input_buffer] x y
    set buffer [insert_buffer -buffer_cell [$input_buffer getName] -load_pins [sta::find_pin [$pin getName]] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name sram_input_buffer -net_name sram_input]
    lappend sram_driver_cells [sta::sta_to_db_inst $buffer]
    set done([$pin getName]) 1
    incr inserted
  }
}
puts "SRAM input drivers: $moved_flops flops and $moved_cells buffers or ties moved, $inserted buffers inserted, $left left near their pins"
report_sram_input_wires "with the drivers moved"
