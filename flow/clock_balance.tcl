# Clock branch balancing

# The tree builder leaves every gated branch later than the free registers by
# the gate and its own subtree, and clocks the SRAMs early. Each branch is
# therefore delayed to the latest one at the slow corner. A branch is a leaf
# buffer of free registers, a clock gate or an SRAM clock pin. A delay cell
# goes in front of the branch's input pin, so that it shifts that branch
# alone. Registers on a net that also feeds buffers first get a buffer each.

proc clock_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net == "" } {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc clock_input { cell } {
  foreach name {CLK A} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if { $pin != "" } {
      return $pin
    }
  }
  return ""
}

# Check that a leaf buffer drives registers and nothing else
# A clock gate counts as a branch of its own, although its latch makes it
# sequential. The tree builder's dummy loads drive nothing and do not count.
proc drives_registers_only { driver } {
  foreach iterm [[[sta::sta_to_db_pin $driver] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && ![string match *sdlclkp* [$master getName]] || [$master isBlock] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        return 0
      }
    }
  }
  return 1
}

# Sort the sinks of one clock into branches
# Each branch holds its sink latencies and sink pins, and the pins in front
# of which its delay goes.
proc clock_branches { clock } {
  set branches {}
  set latencies [::clock_arrival::latencies]
  dict for {pin corners} [dict get $latencies $clock] {
    set time [dict get $corners slow]
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] == $::env(SRAM_NAME) } {
      set key [list pin [get_full_name $pin]]
      dict set branches $key insertion [list $pin]
    } else {
      set leaf [clock_driver $pin]
      if { $leaf == "" || [get_property $leaf is_port] } {
        continue
      }
      set leaf_cell [get_cells -of_objects $leaf]
      if { [regexp {^clk_(trunk_buffer_\d+|flops_root|gates_root)$} [get_full_name $leaf_cell]] } {
        continue
      }
      set key [list leaf [get_full_name $leaf_cell]]
      set insertion ""
      set driver $leaf
      while { $driver != "" && ![get_property $driver is_port] } {
        set driver_cell [get_cells -of_objects $driver]
        if { [string match *sdlclkp* [get_property $driver_cell ref_name]] } {
          set key [list gate [get_full_name $driver_cell]]
          set insertion [list [clock_input $driver_cell]]
          break
        }
        set driver [clock_driver [clock_input $driver_cell]]
      }
      if { $insertion == "" } {
        # A leaf that also drives buffers gets its registers split off first.
        if { [drives_registers_only $leaf] } {
          set insertion [list [clock_input $leaf_cell]]
        } else {
          set insertion split
        }
      }
      dict set branches $key insertion $insertion
    }
    foreach {field value} [list times $time pins $pin] {
      set values [expr { [dict exists $branches $key $field] ? [dict get $branches $key $field] : {} }]
      dict set branches $key $field [lappend values $value]
    }
  }
  return $branches
}

proc balance_clock { clock } {
  set tolerance $::env(CTS_BALANCE_TOLERANCE)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set target ""
  for { set round 1 } { $round <= $::env(CTS_BALANCE_ROUNDS) } { incr round } {
    # Find the mean of each branch
    # The target is the latest branch of the first round. It stays fixed, so
    # that a branch which overshoots does not drag the others after it.
    set branches [clock_branches $clock]
    set means {}
    dict for {key branch} $branches {
      set times [dict get $branch times]
      dict set means $key [expr { [tcl::mathop::+ {*}$times] / [llength $times] * 1e9 }]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    if { $target == "" } {
      set target $latest
    }

    # Delay every branch that is early by more than the tolerance
    # Each new cell goes beside the pin that it drives. The pin, not the
    # instance, gives the place, because an SRAM's origin lies up to 700 um
    # from its clock pins.
    set count 0
    dict for {key branch} $branches {
      set deficit [expr { $target - [dict get $means $key] }]
      if { $deficit <= $tolerance } {
        continue
      }
      # A split gives each register of the leaf its own buffer, because the
      # registers that hang on a higher net of the tree can lie far apart.
      set insertion [dict get $branch insertion]
      if { $insertion == "split" } {
        set cell $::env(CTS_BALANCE_SPLIT_CELL)
        set groups [lmap pin [dict get $branch pins] { list $pin }]
      } else {
        set cell [lindex $::env(CTS_DELAY_CELLS) end-1]
        foreach {name delay} $::env(CTS_DELAY_CELLS) {
          if { $delay <= $deficit } {
            set cell $name
            break
          }
        }
        set groups [list $insertion]
      }
      foreach pins $groups {
        lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] - x y
        incr inserted
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name ${clock}_balance_$inserted -net_name ${clock}_balance_$inserted
        incr count
      }
    }
    puts [format "Balancing %s round %d: %d branches from %.3f to %.3f ns, target %.3f ns, %d cells added" \
      $clock $round [dict size $branches] $earliest $latest $target $count]
    if { $count == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  return $inserted
}
