# Clock branch balancing

# Every branch starts at the trunk end, but the tree builder balances none of
# them against the others, so the far ones come out up to 1.5 ns later. Each
# branch is therefore delayed to the latest one at the slow corner. A branch
# is a region root, with the clock gates and SRAM clock pins of its region
# as leaves, or a clock gate or SRAM clock pin outside the regions. A delay
# cell goes in front of the branch's input pin, so that it shifts that
# branch alone.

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

# Find the region root above a clock pin
proc region_root { pin } {
  set driver [clock_driver $pin]
  while { $driver != "" && ![get_property $driver is_port] } {
    set cell [get_cells -of_objects $driver]
    if { [regexp {^clk_region_root_\d+$} [get_full_name $cell]] } {
      return $cell
    }
    set driver [clock_driver [clock_input $cell]]
  }
  return ""
}

# Sort the sinks of one clock into branches
# Each branch holds its sink latencies and sink pins, the pins in front of
# which its delay goes, and its leaves. A leaf is a buffer that drives only
# registers, with its own latencies and input pin.
proc clock_branches { clock } {
  set branches {}
  set latencies [::clock_arrival::latencies]
  dict for {pin corners} [dict get $latencies $clock] {
    set time [dict get $corners slow]
    set cell [get_cells -of_objects $pin]
    set leaf_key ""
    set sram [expr { [get_property $cell ref_name] == $::env(SRAM_NAME) }]
    if { $sram && [region_root $pin] != "" } {
      # An SRAM clock pin in a region is a leaf of that region, because a
      # delay in front of the region moves the pin as well.
      set root [region_root $pin]
      set key [list gate [get_full_name $root]]
      dict set branches $key insertion [list [clock_input $root]]
      set leaf_key [get_full_name $pin]
      dict set branches $key leaves $leaf_key insertion [list $pin]
    } elseif { $sram } {
      set key [list pin [get_full_name $pin]]
      dict set branches $key insertion [list $pin]
    } else {
      set leaf [clock_driver $pin]
      if { $leaf == "" || [get_property $leaf is_port] } {
        continue
      }
      set leaf_cell [get_cells -of_objects $leaf]
      if { [regexp {^clk_trunk_buffer_\d+$} [get_full_name $leaf_cell]] } {
        continue
      }
      set key [list leaf [get_full_name $leaf_cell]]
      set insertion ""
      set driver $leaf
      while { $driver != "" && ![get_property $driver is_port] } {
        set driver_cell [get_cells -of_objects $driver]
        if { [string match *sdlclkp* [get_property $driver_cell ref_name]]
             || [regexp {^clk_region_root_\d+$} [get_full_name $driver_cell]] } {
          set key [list gate [get_full_name $driver_cell]]
          set insertion [list [clock_input $driver_cell]]
          # A clock gate on a region's tree is a leaf of that region, because a
          # delay in front of the region moves the gate as well.
          set root [region_root [clock_input $driver_cell]]
          if { [string match *sdlclkp* [get_property $driver_cell ref_name]] && $root != "" } {
            set key [list gate [get_full_name $root]]
            set insertion [list [clock_input $root]]
            set leaf_key [get_full_name $driver_cell]
            dict set branches $key leaves $leaf_key insertion [list [clock_input $driver_cell]]
            break
          }
          # Registers on a net that also drives buffers, or on the branch's
          # own net, form a leaf of their own, delayed in front of them.
          if { $driver_cell != $leaf_cell && [drives_registers_only $leaf] } {
            set leaf_key [get_full_name $leaf_cell]
            dict set branches $key leaves $leaf_key insertion [list [clock_input $leaf_cell]]
          } else {
            set leaf_key "[get_full_name $leaf_cell] registers"
            set pins [expr { [dict exists $branches $key leaves $leaf_key insertion] ? [dict get $branches $key leaves $leaf_key insertion] : {} }]
            dict set branches $key leaves $leaf_key insertion [lappend pins $pin]
          }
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
    if { $leaf_key != "" } {
      set times [expr { [dict exists $branches $key leaves $leaf_key times] ? [dict get $branches $key leaves $leaf_key times] : {} }]
      dict set branches $key leaves $leaf_key times [lappend times $time]
    }
  }
  return $branches
}

proc mean_ns { times } {
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] * 1e9 }]
}

# Pick the delay cell for a deficit
proc delay_cell { deficit } {
  set cell [lindex $::env(CTS_DELAY_CELLS) end-1]
  foreach {name delay} $::env(CTS_DELAY_CELLS) {
    if { $delay <= $deficit } {
      return $name
    }
  }
  return $cell
}

# Group pins that lie within a square of the given side (um), a few at most
# A delay cell drives a group with a slow edge, and groups of up to 16
# registers broke the slew limit on 84 clock pins.
proc nearby_groups { pins side } {
  set limit [expr { $side * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    lappend keyed [list $x $y $pin]
  }
  set groups {}
  foreach item [lsort -integer -index 0 $keyed] {
    lassign $item x y pin
    set placed 0
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      lassign [lindex $groups $i] x0 y0 members
      if { $x - $x0 <= $limit && abs($y - $y0) <= $limit && [llength $members] < $::env(CTS_BALANCE_GROUP_PINS) } {
        lset groups $i [list $x0 $y0 [lappend members $pin]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $x $y [list $pin]]
    }
  }
  return [lmap group $groups { lindex $group 2 }]
}

# Balance the branches of one clock
# A branch is aligned on its latest leaf, so that its early leaves can then
# be raised to the same target one by one. A branch still early by more than
# the tolerance gets a cell in front of it, and a branch within it gets one
# in front of each leaf that is still early. Swapping a cell that overshot
# for a smaller one (replace_cell or swapMaster) stopped a later parasitics
# estimate with EST-0104, so an overshoot is left as it is.
proc balance_clock { clock } {
  set tolerance $::env(CTS_BALANCE_TOLERANCE)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set target ""
  for { set round 1 } { $round <= $::env(CTS_BALANCE_ROUNDS) } { incr round } {
    # Find the latest leaf of each branch
    # The target is the latest branch of the first round. It stays fixed, so
    # that a branch which overshoots does not drag the others after it.
    set branches [clock_branches $clock]
    set tops {}
    dict for {key branch} $branches {
      if { [dict exists $branch leaves] } {
        set top [tcl::mathfunc::max {*}[lmap {leaf fields} [dict get $branch leaves] { mean_ns [dict get $fields times] }]]
      } else {
        set top [mean_ns [dict get $branch times]]
      }
      dict set tops $key $top
    }
    set earliest [tcl::mathfunc::min {*}[dict values $tops]]
    set latest [tcl::mathfunc::max {*}[dict values $tops]]
    if { $target == "" } {
      set target $latest
    }

    # Delay every branch or leaf that is early by more than the tolerance
    # Each new cell goes beside the pin that it drives. The pin, not the
    # instance, gives the place, because an SRAM's origin lies up to 700 um
    # from its clock pins.
    set count 0
    set leaf_count 0
    dict for {key branch} $branches {
      set deficit [expr { $target - [dict get $tops $key] }]
      set groups {}
      if { $deficit > $tolerance } {
        # A split gives each register of the leaf its own buffer, because the
        # registers that hang on a higher net of the tree can lie far apart.
        set insertion [dict get $branch insertion]
        if { $insertion == "split" } {
          set cell $::env(CTS_BALANCE_SPLIT_CELL)
          foreach pin [dict get $branch pins] {
            lappend groups [list $cell [list $pin]]
          }
        } else {
          lappend groups [list [delay_cell $deficit] $insertion]
        }
      } elseif { [dict exists $branch leaves] } {
        # Find the leaf buffers that get a cell in this round
        # An SRAM pin on such a buffer's net moves with it, so it waits for
        # the next round. Delayed in the same round as its buffer, the pin of
        # reference_bank[1] port 1 came 0.70 ns after the mean.
        set delayed {}
        dict for {leaf fields} [dict get $branch leaves] {
          set pins [dict get $fields insertion]
          if { [llength $pins] == 1 && [get_property [lindex $pins 0] lib_pin_name] in {A CLK}
               && $target - [mean_ns [dict get $fields times]] > $tolerance } {
            lappend delayed [get_full_name [get_cells -of_objects [lindex $pins 0]]]
          }
        }
        dict for {leaf fields} [dict get $branch leaves] {
          set leaf_deficit [expr { $target - [mean_ns [dict get $fields times]] }]
          if { $leaf_deficit <= $tolerance } {
            continue
          }
          set pins [dict get $fields insertion]
          if { [llength $pins] == 1 && [get_property [get_cells -of_objects [lindex $pins 0]] ref_name] == $::env(SRAM_NAME) } {
            set driver [clock_driver [lindex $pins 0]]
            if { $driver != "" && [get_full_name [get_cells -of_objects $driver]] in $delayed } {
              continue
            }
          }
          # Registers without a leaf buffer can lie far apart, so each group
          # of them within a cluster's diameter gets a cell of its own.
          if { [string match "* registers" $leaf] } {
            foreach pins [nearby_groups [dict get $fields insertion] $::env(CTS_CLUSTER_DIAMETER)] {
              lappend groups [list [delay_cell $leaf_deficit] $pins]
            }
          } else {
            lappend groups [list [delay_cell $leaf_deficit] [dict get $fields insertion]]
          }
          incr leaf_count
        }
      }
      foreach group $groups {
        lassign $group cell pins
        lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] - x y
        incr inserted
        insert_buffer -buffer_cell $cell -load_pins $pins \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name ${clock}_balance_$inserted -net_name ${clock}_balance_$inserted
        incr count
      }
    }
    puts [format "Balancing %s round %d: %d branches from %.3f to %.3f ns, target %.3f ns, %d cells added, %d of them at leaves" \
      $clock $round [dict size $branches] $earliest $latest $target $count $leaf_count]
    if { $count == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  return $inserted
}
