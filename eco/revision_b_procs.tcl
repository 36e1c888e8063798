# Revision-B session procs

# Give database objects once each, in the order of their names
# The text of a handle holds the object's address, which changes from one
# process to the next, so a list sorted by handle is not repeatable.
proc by_name { objects } {
  array set named {}
  foreach object $objects {
    if { $object != "NULL" } {
      set named([$object getName]) $object
    }
  }
  set ordered {}
  foreach name [lsort [array names named]] {
    lappend ordered $named($name)
  }
  return $ordered
}

# Record a net's pins, places and masters
# A resized cell keeps its name and place but not its pin shapes, so the
# master is part of the record and its nets are routed again.
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

proc net_signatures { } {
  array set signature {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      set signature([$net getName]) [net_signature $net]
    }
  }
  return [array get signature]
}

# Find the nets whose pins changed since the signatures
proc changed_nets { signatures } {
  array set signature $signatures
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![info exists signature($name)] || $signature($name) != [net_signature $net] } {
      lappend changed $name
    }
  }
  return $changed
}

# Take the wires off the nets whose pins changed since the signatures
proc unroute_changed { signatures } {
  set block [ord::get_db_block]
  set changed [changed_nets $signatures]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# Save the session's block and state for the next session
proc save_revb_state { } {
  global work revb_state
  set stream [open $work/state.tcl w]
  foreach name [lsort [array names revb_state]] {
    puts $stream [list set revb_state($name) $revb_state($name)]
  }
  close $stream
}

proc save_revb_session { } {
  global work
  write_db $work/session.odb
  save_revb_state
}

proc load_revb_state { } {
  global work revb_state
  array set revb_state {}
  source $work/state.tcl
}

# Open the routed block and its parasitics for a session that edits it
proc open_routed_block { } {
  global work revb_state
  read_db $work/routed.odb
  load_revb_state
  incr revb_state(session)
  remove_fillers
  set ::clock_tree_built 1
  load_timing
  read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $work/parasitics/$corner.spef
  }
}

# Find the next drive strength of a cell's function
# sky130hd names them by a number after the function (nand2_1, nand2_2 and
# so on), and some functions skip strengths.
proc next_drive { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master - stem drive] } {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib_cell [get_lib_cells -quiet */${stem}*] {
    set name [get_name $lib_cell]
    set rest [string range $name [string length $stem] end]
    if { [string is digit -strict $rest] && $rest > $drive && ($best == "" || $rest < $best_drive) } {
      set best $name
      set best_drive $rest
    }
  }
  return $best
}

# Check whether a cell may be sized
# The base block's registers, clock cells, macros, ties and physical cells
# stay as they are, because the clock tree is frozen and its sinks keep
# their masters. The new registers are new sinks and may be sized. Repair
# buffers of clkbuf masters on data nets may be sized too: four clkbuf_2
# repeaters carry the coordinate stage's enable to its gate copies.
proc sizable { inst } {
  global new_registers
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isSequential] } {
    return [info exists new_registers([$inst getName])]
  }
  if { [$master isBlock] || [$inst getPlacementStatus] == "NONE" \
    || [regexp {__(s?dlclkp|conb|fill|decap|tap|diode)} $name] } {
    return 0
  }
  if { [regexp {__(clkbuf|clkinv|clkdlybuf)} $name] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] == "CLOCK") } {
        return 0
      }
    }
  }
  return 1
}

# Size the given cells to their loads and to setup
# A given cell that drives one of the given nets with an edge over the
# target at a load goes to its next drive strength, round by round. Then
# every sizable cell on a path through those nets with less setup slack
# than REVB_SETUP_MARGIN may be sized by repair_timing, in the functional
# mode, and every other instance is held with dont_touch while it runs.
# Where a list of allowed cells is given, no other cell is sized. Returns
# the names of the cells whose master changed.
# With placement parasitics, the estimate is made again after each round:
# the resizer stops on a later repair with EST-0104 when cells were
# replaced after the last estimate. Extracted parasitics stay valid, since
# sizing changes no net.
proc size_cells { names net_names slew_target rounds estimate { allowed "" } } {
  set block [ord::get_db_block]
  array set master_before {}
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  array set may_size {}
  foreach name $allowed {
    set may_size($name) 1
  }
  array set free {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [sizable $inst] && ($allowed == "" || [info exists may_size($name)]) } {
      set free($name) 1
    }
  }

  # Size up the drivers of slow nets
  array set given_net {}
  foreach name $net_names {
    set given_net($name) 1
  }
  set sta_cells {}
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst != "NULL" && [info exists free([$inst getName])] } {
      lappend sta_cells $cell
    }
  }
  for { set round 1 } { $round <= $rounds } { incr round } {
    set sized 0
    foreach cell $sta_cells {
      set slow 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if { $net == "" || ![info exists given_net([db_net_name $net])] } {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if { [get_property $load slew_max] > $slew_target } {
            set slow 1
          }
        }
      }
      if { $slow } {
        set larger [next_drive [get_property $cell ref_name]]
        if { $larger != "" } {
          replace_cell $cell $larger
          incr sized
        }
      }
    }
    if { $estimate } {
      estimate_parasitics -placement
    }
    puts [format "Sizing round %d: %d drivers of nets over %.3f ns sized up" $round $sized $slew_target]
    if { $sized == 0 } {
      break
    }
  }

  # Free the cells of the paths that fail through the given nets
  set pins {}
  foreach net [get_nets *] {
    if { [info exists given_net([db_net_name $net])] } {
      lappend pins {*}[get_pins -quiet -of_objects $net]
    }
  }
  functional_mode 1
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(REVB_SETUP_MARGIN)]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      if { [catch { sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]] } inst] || $inst == "NULL" } {
        continue
      }
      if { [sizable $inst] && ($allowed == "" || [info exists may_size([$inst getName])]) } {
        set free([$inst getName]) 1
      }
    }
  }
  puts "[llength $paths] paths through the touched nets under $::env(REVB_SETUP_MARGIN) ns of setup slack, [array size free] cells free to size"

  # Repair setup by sizing alone
  # Cells that the flow holds with dont_touch (the SRAM drivers and the
  # unused spares) stay held.
  set held {}
  foreach inst [$block getInsts] {
    if { ![info exists free([$inst getName])] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  if { [llength $paths] } {
    repair_timing -setup -setup_margin $::env(REVB_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
  }
  functional_mode 0
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists master_before($name)] && [[$inst getMaster] getName] != $master_before($name) } {
      lappend changed $name
    }
  }
  return $changed
}

proc db_net_name { net } {
  set db_net [sta::sta_to_db_net $net]
  if { $db_net == "NULL" } {
    return ""
  }
  return [$db_net getName]
}

# Find the sizable cells with a pin on the given nets
proc cells_on_nets { net_names } {
  set block [ord::get_db_block]
  set names {}
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [sizable [$iterm getInst]] } {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Legalize the given cells with every other cell locked
# Where they find no room that way, the neighbours are freed as well.
proc legalize_cells { cells } {
  set block [ord::get_db_block]
  array set movable {}
  foreach inst $cells {
    set movable([$inst getName]) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { ![info exists movable([$inst getName])] && [$inst getPlacementStatus] in {PLACED FIRM} } {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set legal [expr { ![catch { detailed_placement } message] }]
  foreach item $locked {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
  if { !$legal } {
    puts "Legalization with the neighbours locked failed ($message), so they are freed"
    detailed_placement
  }
}

# Read the worst slack at the pins of the given nets
# Setup and hold are read in the functional mode at both corners, and hold
# also with scan_en free, which covers the shift paths of the new registers.
# Returns setup, functional hold, shift hold, limit misses and the pins.
proc touched_timing { net_names } {
  array set touched {}
  foreach name $net_names {
    set touched($name) 1
  }
  set pins {}
  foreach net [get_nets *] {
    if { [info exists touched([db_net_name $net])] } {
      lappend pins {*}[get_pins -quiet -of_objects $net]
    }
  }
  set setup_worst 1e30
  set hold_worst 1e30
  set scan_hold_worst 1e30
  functional_mode 1
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack != "" && $slack < $setup_worst } {
      set setup_worst $slack
    }
    set slack [get_property $pin slack_min]
    if { $slack != "" && $slack < $hold_worst } {
      set hold_worst $slack
    }
  }
  functional_mode 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if { $slack != "" && $slack < $scan_hold_worst } {
      set scan_hold_worst $slack
    }
  }
  array set touched_pin {}
  foreach pin $pins {
    set touched_pin([get_full_name $pin]) 1
  }
  sta::with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set misses {}
  foreach line [split $limits \n] {
    regexp {^\s*(\S*)} $line match first
    if { [info exists touched_pin($first)] } {
      lappend misses [string trim $line]
    }
  }
  return [list $setup_worst $hold_worst $scan_hold_worst $misses $pins]
}

# Put delay cells in front of the loads that miss hold
# repair_timing -hold inserts up to a hundred buffers whatever its
# -max_buffer_percent, which took the twelfth closing run's patch to 155
# added cells. Here each net with failing loads takes one cell in front of
# them, worst net first, while the room lasts. The cell grows from buf_1
# through the delay gates until hold is met, unless setup at those loads
# would then fail. Hold is read with scan_en free, which covers the shift
# paths. Returns the new cells' names.
proc repair_hold_within { room } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set masters {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 \
    sky130_fd_sc_hd__dlygate4sd3_1}
  functional_mode 0
  array set loads {}
  array set worst {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0.0 -group_path_count 1000 \
    -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set net [get_full_name [get_nets -of_objects $pin]]
    set slack [get_property $path_end slack]
    lappend loads($net) $pin
    if { ![info exists worst($net)] || $slack < $worst($net) } {
      set worst($net) $slack
    }
  }
  set order [lsort -real -index 1 [lmap net [array names worst] { list $net $worst($net) }]]
  puts "[llength $order] nets with loads under 0 ns of hold slack, room for $room cells"
  set added {}
  foreach item $order {
    lassign $item net slack
    if { [llength $added] >= $room } {
      puts [format "No room left for net %s (hold %.3f ns)" $net $slack]
      continue
    }
    set x 0
    set y 0
    foreach pin $loads($net) {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] - px py
      incr x $px
      incr y $py
    }
    set count [llength $loads($net)]
    set buffer [insert_buffer -buffer_cell [lindex $masters 0] -load_pins $loads($net) \
      -location [list [expr { double($x) / $count / $dbu }] [expr { double($y) / $count / $dbu }]] \
      -buffer_name eco_hold_ -net_name eco_hold_net_]
    set name [get_full_name $buffer]
    lappend added $name
    set kept [lindex $masters 0]
    foreach master [lrange $masters 1 end] {
      functional_mode 0
      set hold_now [tcl::mathfunc::min {*}[lmap pin $loads($net) { get_property $pin slack_min }]]
      if { $hold_now >= 0.01 } {
        break
      }
      replace_cell $buffer $master
      functional_mode 1
      set setup_now [tcl::mathfunc::min {*}[lmap pin $loads($net) { get_property $pin slack_max }]]
      if { $setup_now < 0 } {
        replace_cell $buffer $kept
        break
      }
      set kept $master
    }
    functional_mode 0
    set hold_now [tcl::mathfunc::min {*}[lmap pin $loads($net) { get_property $pin slack_min }]]
    puts [format "Net %s: %d loads, hold %.3f ns, %s in front of them, now %.3f ns" $net $count $slack \
      $kept $hold_now]
  }
  functional_mode 0
  return $added
}

# Report the worst paths through the touched pins
proc report_touched_paths { pins file } {
  functional_mode 1
  report_checks -path_delay max -through $pins -group_path_count 10 -fields {slew cap fanout} -format full_clock > $file
  report_checks -path_delay min -through $pins -group_path_count 10 -fields {slew cap fanout} -format full_clock >> $file
  functional_mode 0
}

# Split placed items into groups of at most the given size
# Each group is cut in two across its longer side until it is small enough.
# The cut goes into the widest gap that needs no more groups than an even
# cut would. Halved by count, the loads of carry_valid gave one copy three
# muxes of the issue stage and eleven loads 500 to 700 um away. A gap wider
# than REVB_FAR_LOAD is cut even where it costs a group, and a group of any
# size that spans one is cut there as well, since a single distant load
# puts its whole wire on the group's driver.
# Takes and returns lists of {x y item}.
proc point_groups { points size } {
  set count [llength $points]
  if { $count < 2 } {
    return [list $points]
  }
  set far [expr { $::env(REVB_FAR_LOAD) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $index $points]
  set groups [expr { ($count + $size - 1) / $size }]
  set cut 0
  set widest -1
  for { set i 1 } { $i < $count } { incr i } {
    set gap [expr { [lindex $sorted $i $index] - [lindex $sorted $i-1 $index] }]
    if { ($i + $size - 1) / $size + ($count - $i + $size - 1) / $size > $groups && $gap <= $far } {
      continue
    }
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  if { $cut == 0 } {
    return [list $points]
  }
  return [concat [point_groups [lrange $sorted 0 $cut-1] $size] [point_groups [lrange $sorted $cut end] $size]]
}

proc group_centre { group } {
  set x 0
  set y 0
  foreach point $group {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
}

# Drive each group of a net's loads from a buffer at the group's centre
# insert_buffer appends a number of its own to the names, so the new
# buffers are found by their stem. Returns their names.
proc split_fanout { net size master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  array set before {}
  foreach cell [get_cells -quiet eco_fanout_*] {
    set before([get_full_name $cell]) 1
  }
  set points {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
    lappend points [list $x $y $load]
  }
  foreach group [point_groups $points $size] {
    lassign [group_centre $group] x y
    insert_buffer -buffer_cell $master -load_pins [lmap point $group { lindex $point 2 }] \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_fanout_ -net_name eco_fanout_net_
  }
  set buffers {}
  foreach cell [get_cells -quiet eco_fanout_*] {
    if { ![info exists before([get_full_name $cell])] } {
      lappend buffers [get_full_name $cell]
    }
  }
  return $buffers
}

# Measure a net's guides as the timing ECO does
proc guide_length { net } {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr { $length + max([$box dx], [$box dy]) }]
  }
  return $length
}

proc guide_lengths { } {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      lappend lengths [$net getName] [guide_length $net]
    }
  }
  return $lengths
}

# Give each detoured net one guide over its pins on every layer
# This is the timing ECO's rule, with its ECO_DETOUR_ settings. The
# incremental global route goes round the gcells that the kept nets' guides
# fill, and gave a 423 um net of the issue stage 2,229 um of wire.
# The issue stage stands in the channel between two tile banks and the
# coordinate stage below one of them, so most nets between the two have
# pins round a bank's corner, and the timing ECO would keep their guides (74
# nets on the fourth closing run's base). Such a net gets the box less the
# gcells inside each macro, which leaves the router the way round the
# corner. The pieces that hold the pins must join up, since a macro that
# spans the box from side to side leaves two pieces apart, and a net on a
# macro pin needs the gcells at the macro's edge, so such nets keep their
# guides. A net in a channel beside a bank then gets the channel, where it
# was kept before only because the bank reached across its box.
proc guide_detoured_nets { names lengths } {
  array set length_before $lengths
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set gcells [$block getGCellGrid]
  set grid_x [$gcells getGridX]
  set grid_y [$gcells getGridY]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top } {
      lappend layers $layer
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set inner [list [grid_line $grid_x [$box xMin] 1] [grid_line $grid_y [$box yMin] 1] \
        [grid_line $grid_x [$box xMax] 0] [grid_line $grid_y [$box yMax] 0]]
      set outer [list [grid_line $grid_x [$box xMin] 0] [grid_line $grid_y [$box yMin] 0] \
        [grid_line $grid_x [$box xMax] 1] [grid_line $grid_y [$box yMax] 1]]
      lappend macros [list $inner $outer]
    }
  }
  set margin [expr { round($::env(ECO_DETOUR_MARGIN) * $dbu) }]
  set allowance [expr { $::env(ECO_DETOUR_ALLOWANCE) * $dbu }]
  set detoured 0
  set cornered 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set box [$net getTermBBox]
    set reference [expr { [$box dx] + [$box dy] }]
    if { [info exists length_before($name)] && $length_before($name) > 0 } {
      set reference $length_before($name)
    }
    set length [guide_length $net]
    if { $length <= $::env(ECO_DETOUR_RATIO) * $reference + $allowance } {
      continue
    }

    # Cut the macros out of the box of the pins
    set x0 [grid_line $grid_x [expr { [$box xMin] - $margin }] 0]
    set y0 [grid_line $grid_y [expr { [$box yMin] - $margin }] 0]
    set x1 [grid_line $grid_x [expr { [$box xMax] + $margin }] 1]
    set y1 [grid_line $grid_y [expr { [$box yMax] + $margin }] 1]
    set pieces [list [list $x0 $y0 $x1 $y1]]
    set kept 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set kept 1
      }
    }
    foreach macro $macros {
      lassign $macro inner outer
      lassign $outer mx0 my0 mx1 my1
      if { $mx0 >= $x1 || $mx1 <= $x0 || $my0 >= $y1 || $my1 <= $y0 } {
        continue
      }
      set pieces [concat {*}[lmap piece $pieces { cut_box $piece $inner }]]
    }
    if { !$kept } {
      set pieces [joined_pieces $pieces [pin_points $net]]
      set kept [expr { [llength $pieces] == 0 }]
    }
    if { $kept } {
      puts [format "Net %s: guides of %.0f um against %.0f um, kept, since a macro parts its pins" $name \
        [expr { $length / $dbu }] [expr { $reference / $dbu }]]
      continue
    }
    if { [llength $pieces] > 1 } {
      incr cornered
    }

    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach layer $layers {
      foreach piece $pieces {
        odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$piece] 0
      }
    }
    puts [format "Net %s: guides of %.0f um against %.0f um, given the box of its pins in %d pieces" $name \
      [expr { $length / $dbu }] [expr { $reference / $dbu }] [llength $pieces]]
    incr detoured
  }
  puts "$cornered of them round a macro"
  return $detoured
}

# Centres of a net's pins
proc pin_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $points
}

# Keep the boxes joined to those that hold the pins
# Two boxes join where they overlap or share a side of some length. The
# result is empty when a pin lies in no box or the pins' boxes stay apart.
proc joined_pieces { pieces points } {
  set count [llength $pieces]
  for { set index 0 } { $index < $count } { incr index } {
    set group($index) $index
  }
  for { set first 0 } { $first < $count } { incr first } {
    lassign [lindex $pieces $first] ax0 ay0 ax1 ay1
    for { set second [expr { $first + 1 }] } { $second < $count } { incr second } {
      lassign [lindex $pieces $second] bx0 by0 bx1 by1
      set overlap_x [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
      set overlap_y [expr { min($ay1, $by1) - max($ay0, $by0) }]
      if { ($overlap_x > 0 && $overlap_y >= 0) || ($overlap_x >= 0 && $overlap_y > 0) } {
        set from $group($second)
        set to $group($first)
        foreach index [array names group] {
          if { $group($index) == $from } {
            set group($index) $to
          }
        }
      }
    }
  }
  set groups {}
  foreach point $points {
    lassign $point px py
    set found -1
    for { set index 0 } { $index < $count } { incr index } {
      lassign [lindex $pieces $index] x0 y0 x1 y1
      if { $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 } {
        set found $group($index)
        break
      }
    }
    if { $found < 0 } {
      return {}
    }
    if { [lsearch -exact $groups $found] < 0 } {
      lappend groups $found
    }
  }
  if { [llength $groups] != 1 } {
    return {}
  }
  set joined {}
  for { set index 0 } { $index < $count } { incr index } {
    if { $group($index) == [lindex $groups 0] } {
      lappend joined [lindex $pieces $index]
    }
  }
  return $joined
}

# Snap a coordinate to the gcell line below it, or above it
proc grid_line { lines value up } {
  set best [expr { $up ? [lindex $lines end] : [lindex $lines 0] }]
  foreach line $lines {
    if { !$up && $line <= $value } {
      set best $line
    }
    if { $up && $line >= $value } {
      return $line
    }
  }
  return $best
}

# Take a box out of another, which leaves up to four boxes
proc cut_box { box hole } {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if { $hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0 } {
    return [list $box]
  }
  set pieces {}
  if { $hx0 > $x0 } {
    lappend pieces [list $x0 $y0 $hx0 $y1]
  }
  if { $hx1 < $x1 } {
    lappend pieces [list $hx1 $y0 $x1 $y1]
  }
  set cx0 [expr { max($x0, $hx0) }]
  set cx1 [expr { min($x1, $hx1) }]
  if { $hy0 > $y0 } {
    lappend pieces [list $cx0 $y0 $cx1 $hy0]
  }
  if { $hy1 < $y1 } {
    lappend pieces [list $cx0 $hy1 $cx1 $y1]
  }
  return $pieces
}

# Find the root of a clock net: its input port or clock gate
proc clock_root { net } {
  global clock_root_of
  set name [$net getName]
  if { [info exists clock_root_of($name)] } {
    return $clock_root_of($name)
  }
  set clock_root_of($name) ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set clock_root_of($name) port:[$bterm getName]
      return $clock_root_of($name)
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {dlclkp} $master] } {
        set clock_root_of($name) gate:[$inst getName]
      } elseif { [is_buffer $inst] || [regexp {__(clk)?inv} $master] } {
        set clock_root_of($name) [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  return $clock_root_of($name)
}

# Count the new sinks that a leaf can still take, by the drive of its buffer
# A delay cell of the balance chains takes none, since four copies of
# carry_valid on one gave their clock pins a 167 ps edge at the typical
# corner.
proc leaf_capacity { net } {
  global new_sinks
  set master ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set master [[[$iterm getInst] getMaster] getName]
    }
  }
  if { [regexp {clkdlybuf|dlygate|dlymetal} $master] || ![regexp {_([0-9]+)$} $master - drive] } {
    return 0
  }
  set name [$net getName]
  set taken [expr { [info exists new_sinks($name)] ? $new_sinks($name) : 0 }]
  return [expr { max(0, $drive / 2 - $taken) }]
}

# Read the slacks and clock arrivals of new registers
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

# Find the links after the base sinks of a leaf whose next link is a direct
# scan input, nearest first
# With a weight, the distance to the sink's next link counts as well, since
# the register will drive that link. The distances count from the register,
# or from the place given, where it is about to move.
proc leaf_links { net inst { next_weight 0 } { place "" } } {
  global is_new
  if { $place == "" } {
    set place [$inst getLocation]
  }
  lassign $place x y
  set links {}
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
    if { $next_weight > 0 } {
      lassign [[[lindex $next 0] getInst] getLocation] nx ny
      set distance [expr { $distance + $next_weight * (abs($nx - $x) + abs($ny - $y)) }]
    }
    lappend links [list $distance $flop [lindex $next 0]]
  }
  return [lsort -real -index 0 $links]
}

proc leaf_link { net inst { next_weight 0 } } {
  return [lindex [leaf_links $net $inst $next_weight] 0]
}

# Count the flops of each scan chain, and note the chain of each flop
proc scan_chain_lengths { } {
  global chain_of
  array unset chain_of
  set block [ord::get_db_block]
  set lengths {}
  set total_chains [expr { $::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_HCLK) }]
  for { set index 0 } { $index < $total_chains } { incr index } {
    set length 0
    set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while { [llength $loads] == 1 && ![string match "*dbBTerm" [lindex $loads 0]] } {
      set flop [lindex $loads 0]
      set chain_of([$flop getName]) $index
      incr length
      set loads [scan_loads [[$flop findITerm Q] getNet]]
    }
    lappend lengths $length
  }
  return $lengths
}

# Find the link of a leaf for a register that is stitched again
# Of the links within REVB_CHAIN_REACH of the nearest, the register takes
# the one whose chain is shortest once it has joined. A link in its own
# chain leaves that chain as long as it is, and a link whose chain would
# then be longer than the register's own chain is now is refused, so the
# spread of the chains never grows. Returns nothing where the leaf has no
# such link.
proc balanced_leaf_link { net inst { next_weight 0 } { place "" } } {
  global chain_of
  set links [leaf_links $net $inst $next_weight $place]
  if { [llength $links] == 0 } {
    return ""
  }
  set lengths [scan_chain_lengths]
  set own ""
  set limit_length 1000000
  if { [info exists chain_of([$inst getName])] } {
    set own $chain_of([$inst getName])
    set limit_length [lindex $lengths $own]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr { [lindex $links 0 0] + $::env(REVB_CHAIN_REACH) * $dbu }]
  set best ""
  foreach link $links {
    if { [lindex $link 0] > $limit } {
      break
    }
    set name [[lindex $link 1] getName]
    if { ![info exists chain_of($name)] } {
      continue
    }
    set length [lindex $lengths $chain_of($name)]
    if { $chain_of($name) != $own } {
      incr length
    }
    if { $length <= $limit_length && ($best == "" || $length < [lindex $best 0]) } {
      set best [list $length {*}$link]
    }
  }
  return [lrange $best 1 end]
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

# Predict the edge at the clock pins of a leaf with more sinks
# The slope is about that of the kit's clock buffers at the slow corner
# (22/N ns per pF for drive N), and a register adds its clock pin and 0.2 fF
# for each um from the leaf's nearest sink. The prediction starts from the
# leaf's slowest clock pin, because its far sinks can stand near the limit
# while the buffer's own output is fast. Each leaf is read once, before the
# session's own changes, which leaf_added then counts.
# Clock pins are held to ECO_CLOCK_SLEW_SLOW at the slow corner, as in the
# timing ECO, which stands for the tree's limit of 150 ps at the typical one.
set leaf_slew_limit $::env(ECO_CLOCK_SLEW_SLOW)
array set leaf_edge {}

proc leaf_slew { net extra } {
  global leaf_added leaf_edge
  set name [$net getName]
  if { ![info exists leaf_edge($name)] } {
    set leaf_edge($name) [leaf_pin_edge $net]
  }
  lassign $leaf_edge($name) slew drive
  if { $drive == 0 } {
    return 1e30
  }
  set added [expr { [info exists leaf_added($name)] ? $leaf_added($name) : 0.0 }]
  return [expr { $slew + 22.0 / $drive * ($added + $extra) }]
}

# Read the slowest edge at a leaf's buffer output and clock pins, and the
# buffer's drive
proc leaf_pin_edge { net } {
  set driver ""
  set slowest 0.0
  foreach iterm [$net getITerms] {
    set pin [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[$iterm getMTerm] getSigType] != "CLOCK" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      return {0 0}
    }
    set slowest [expr { max($slowest, $slew) }]
  }
  if { $driver == "" || ![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] - drive] } {
    return {0 0}
  }
  return [list $slowest $drive]
}

# List the clock pins over the limit at the slow corner on the given nets
# that clock a new register
# The base block has a few clock pins over this limit that meet the tree's
# own at the typical corner, so only the leaves that the patch loads count.
proc slow_leaf_pins { net_names } {
  global leaf_slew_limit revb_state
  set block [ord::get_db_block]
  array set new_register {}
  foreach name $revb_state(registers) {
    set new_register($name) 1
  }
  set slow {}
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
      if { [info exists new_register([[$iterm getInst] getName])] } {
        set loaded 1
      }
    }
    if { !$loaded } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] != "CLOCK" \
        || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set slew [get_property [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slew_max]
      if { [string is double -strict $slew] && $slew > $leaf_slew_limit } {
        lappend slow [list [$iterm getName] $slew $name]
      }
    }
  }
  return $slow
}

# Estimate the load (pF) that a register adds to a leaf at this distance
# (database units) from the leaf's nearest sink
proc leaf_load { distance } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { 0.002 + 0.0002 * $distance / double($dbu) }]
}

# Collect the base sinks of every leaf, and the new registers on each leaf
# Returns {x y net root flop} for every base scan flop.
proc collect_leaves { } {
  global revb_state clock_root_of new_sinks is_new new_flops
  set block [ord::get_db_block]
  array unset clock_root_of
  array unset new_sinks
  array unset is_new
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
  return $leaves
}

# Give the distance from a leaf's nearest sink at which a register ends up
# A register farther than REVB_LEAF_REACH from its leaf's nearest sink moves
# to half that distance, so a leaf is judged by the load that it then takes.
proc placed_distance { distance } {
  global leaf_reach
  return [expr { $distance > $leaf_reach ? $leaf_reach / 2 : $distance }]
}

proc move_towards { inst flop distance } {
  global leaf_reach
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  lassign [$flop getLocation] fx fy
  set share [expr { 0.5 * $leaf_reach / $distance }]
  $inst setLocation [expr { round($fx + ($x - $fx) * $share) }] [expr { round($fy + ($y - $fy) * $share) }]
  puts [format "Register %s moves %.1f um towards the sinks of %s" [$inst getName] \
    [expr { (1.0 - $share) * $distance / $dbu }] [[[flop_clock_pin $flop] getNet] getName]]
}

# Find the nearest leaf of a register's clock that keeps the edge limit and
# the hold margin once the register stands beside it, and by default the
# chain balance as well
# Returns the distance, the leaf, its sink nearest to the register and the
# leaf's judgement, or nothing.
proc leaf_within_limit { inst current late early slacks { balanced 1 } } {
  global leaves
  set root [clock_root $current]
  lassign [$inst getLocation] x y
  array set nearest {}
  foreach leaf $leaves {
    lassign $leaf lx ly net leaf_root flop
    if { $leaf_root != $root || $net == $current } {
      continue
    }
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    set name [$net getName]
    if { ![info exists nearest($name)] || $distance < [lindex $nearest($name) 0] } {
      set nearest($name) [list $distance $net $flop]
    }
  }
  set best ""
  foreach name [lsort [array names nearest]] {
    lassign $nearest($name) distance net flop
    if { $best != "" && $distance >= [lindex $best 0] } {
      continue
    }
    set option [leaf_option $flop $net $late $early $slacks [placed_distance $distance] $current]
    if { $option == "" } {
      continue
    }
    set link [expr { $balanced ? [balanced_leaf_link $net $inst] : [leaf_link $net $inst] }]
    if { $link == "" } {
      continue
    }
    set best [list $distance $net $flop $option]
  }
  return $best
}

# Judge a leaf for a new register by the leaf's sink nearest to it
# Returns the balanced setup slack, the shifts of the late and early
# arrivals and the load that the register adds, or nothing where the leaf
# is full, its edge would pass the limit or a hold slack would drop under the
# margin. The register's current leaf is not held to its capacity, and its
# edge is judged only for a register that moves.
proc leaf_option { flop net late early slacks distance { current "" } { moving 0 } } {
  global leaf_slew_limit hold_margin
  lassign $slacks setup_in hold_in setup_out hold_out
  lassign [clock_arrivals $flop] leaf_late leaf_early
  if { ![string is double -strict $leaf_late] || ![string is double -strict $leaf_early] } {
    return ""
  }
  set shift [expr { $leaf_late - $late }]
  set early_shift [expr { $leaf_early - $early }]
  set load [leaf_load $distance]
  if { $net != $current && [leaf_capacity $net] == 0 } {
    return ""
  }
  if { ($net != $current || $moving) && [leaf_slew $net $load] > $leaf_slew_limit } {
    return ""
  }
  if { ($early_shift > 0 && $hold_in - $early_shift < $hold_margin) \
    || ($early_shift < 0 && $hold_out + $early_shift < $hold_margin) } {
    return ""
  }
  return [list [expr { min($setup_in + $shift, $setup_out - $shift) }] $shift $early_shift $load]
}
