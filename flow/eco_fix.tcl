# Timing ECO

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
source $::env(FLOW_DIR)/eco_route.tcl

# Start from the routed block, or from the last round's
# Each edit round after the first reads the block that the route sessions
# left and the parasitics that the last of them extracted.
set work $::env(BUILD_DIR)/eco_fix
set dir $::env(BUILD_DIR)/reports/eco_fix
file mkdir $dir $work
set edit_round 0
set session 0
if { [file exists $work/state.tcl] } {
  source $work/state.tcl
}
incr edit_round
puts "Edit round $edit_round"
if { $edit_round == 1 } {
  read_db [stage_db route]
} else {
  read_db $work/session.odb
}
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc

set_routing_resources
set block [ord::get_db_block]

# Read the parasitics
# Sign-off's own SPEF can be given by corner (ECO_SPEF_SLOW, ECO_SPEF_FAST),
# and the route stage's is read otherwise. Never extract in this session:
# extraction reorders the wires in memory, and the detailed route below then
# reads paths of old wires as diagonals (DRT-1010) and takes up every net
# again (399,230 violations by 90% of the first round on the closing run's
# block, against the 182 markers it has).
foreach corner $::env(CORNERS) {
  set name ECO_SPEF_[string toupper $corner]
  if { $edit_round > 1 } {
    set spef $work/parasitics/$corner.spef
  } elseif { [info exists ::env($name)] && $::env($name) != "" } {
    set spef $::env($name)
  } else {
    set spef $::env(BUILD_DIR)/route/parasitics/$corner.spef
  }
  puts "Reading $spef for $corner"
  read_spef -corner $corner $spef
}

lassign [violations] setup_before hold_before slew_before cap_before
puts [format "Before the ECO: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]
functional_mode 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock > $dir/setup_slow_before.txt
functional_mode 0
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock > $dir/hold_fast_before.txt

# Find the nets of the router's last markers
# The route stage caps its search rounds, so a few markers can be left. Their
# nets lose their wires below and are routed again from new guides.
set marker_file $::env(BUILD_DIR)/reports/[expr { $edit_round == 1 ? "route" : "eco_fix" }]/drc.rpt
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
# pins were left open. Each joins the ungated clk leaf net of the nearest
# register below, so that it is clocked as the tree's other sinks are.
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

set slow_clocks [slow_clock_pins $::env(ECO_CLOCK_SLEW_SLOW)]
puts "[llength $slow_clocks] clock pins are over $::env(ECO_CLOCK_SLEW_SLOW) ns at the slow corner"

# Find the pins that the last round's antenna repair left over the rule
set antenna_left {}
if { $edit_round > 1 } {
  set antenna_left [antenna_pins $dir/antennas.txt]
}
puts "[expr { [llength $antenna_left] / 2 }] pins are over the antenna rule"

# Keep the block once nothing but slow clock pins is left after a round
# The first round sizes their drivers and regroups their sinks. In the
# eleventh closing run the second and third rounds sized no clock driver and
# added no clock buffer for the 14 pins left, and each round cost a route.
set settled [expr { $setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0 && [llength $rerouted] == 0 && [llength $open_clocks] == 0 && [llength $antenna_left] == 0 }]
if { $settled && ([llength $slow_clocks] == 0 || $edit_round > 1) } {
  puts "Nothing to fix, the routed block is kept as it is"
  save_stage eco_fix
  write_def $work/msc.def
  report_stage eco_fix
  exit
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
proc guide_length { net } {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr { $length + max([$box dx], [$box dy]) }]
  }
  return $length
}
array set signature {}
array set length_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set signature([$net getName]) [net_signature $net]
    set length_before([$net getName]) [guide_length $net]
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

# Open the incremental global route, which takes the edits from here on
global_route -start_incremental

# Size up the drivers of slow nets
# Data nets and clock nets are taken apart, and SRAM pins are left out.
# A buffer makes a new net, and with the SPEF loaded the resizer has no
# parasitics for it. On the second closing run's block repair_design put a
# clkbuf_1 on a long wire, which then drove 0.25 pF with a 4.6 ns edge, and
# a second ECO round made new ones of the kind. A larger driver keeps every
# net as it is routed. A cell goes to the next drive strength of its own
# function, as sky130hd names them (buf_2, buf_4 and so on).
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

proc size_up_slow_drivers { limit clock } {
  set drivers {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set on_clock [expr { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getNet] getSigType] == "CLOCK" }]
    if { $on_clock != $clock } {
      continue
    }
    if { [get_property $pin slew_max] <= $limit } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  set sized 0
  # By name, since the text of a handle holds the object's address
  array set by_name {}
  foreach cell $drivers {
    set by_name([get_full_name $cell]) $cell
  }
  foreach name [lsort [array names by_name]] {
    set cell $by_name($name)
    set larger [next_drive [get_property $cell ref_name]]
    if { $larger != "" } {
      replace_cell $cell $larger
      incr sized
    }
  }
  return $sized
}

# Size up the drivers of slow clock pins first
# A buffer in front of the sinks adds a stage, which put a port register
# 0.69 ns after the mean clock arrival in the second closing run. A larger
# driver sharpens the edge and moves the sinks a little earlier.
for { set round 1 } { $round <= $::env(ECO_SIZE_ROUNDS) } { incr round } {
  set sized [size_up_slow_drivers $::env(ECO_CLOCK_SLEW_SLOW) 1]
  puts "Clock sizing round $round: $sized drivers of clock pins over $::env(ECO_CLOCK_SLEW_SLOW) ns sized up"
  if { $sized == 0 } {
    break
  }
}
set slow_clocks [slow_clock_pins $::env(ECO_CLOCK_SLEW_SLOW)]
puts "[llength $slow_clocks] clock pins are still over $::env(ECO_CLOCK_SLEW_SLOW) ns at the slow corner"

# Drive the sinks still slow from buffers of their own
set dbu [$block getDbUnitsPerMicron]
set clock_buffers [llength [regroup_slow_leaves $slow_clocks eco_clock_slew]]
puts "Added $clock_buffers clock buffers for slow clock sinks"

# Clock the spare flops from the nearest free leaf
# A leaf counts as free when the buffers above it lead to the clk port
# without a clock gate.
proc ungated_clk_net { net } {
  global ungated
  set name [$net getName]
  if { [info exists ungated($name)] } {
    return $ungated($name)
  }
  set ungated($name) 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] == "clk" } {
      set ungated($name) 1
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend inputs $input
        }
      }
      if { [llength $inputs] == 1 && ![[$inst getMaster] isSequential] } {
        set ungated($name) [ungated_clk_net [[lindex $inputs 0] getNet]]
      }
    }
  }
  return $ungated($name)
}
array set ungated {}
set leaves {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]] } {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" && [$clock_pin getNet] != "NULL" && [ungated_clk_net [$clock_pin getNet]] } {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y [$clock_pin getNet]]
    }
  }
}
if { [llength $open_clocks] && ![llength $leaves] } {
  utl::error FLW 57 "No register on an ungated clk leaf for the spare flops"
}
foreach clock_pin $open_clocks {
  lassign [[$clock_pin getInst] getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf lx ly net
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set best_net $net
    }
  }
  $clock_pin connect $best_net
  puts [format "Spare flop %s clocked from %s, %.1f um away" [[$clock_pin getInst] getName] \
    [$best_net getName] [expr { double($best) / $dbu }]]
}

set slew_target [expr { $::env(ECO_SLEW_LIMIT) * (1.0 - $::env(DPL_SLEW_MARGIN) / 100.0) }]
for { set round 1 } { $round <= $::env(ECO_SIZE_ROUNDS) } { incr round } {
  set sized [size_up_slow_drivers $slew_target 0]
  puts [format "Sizing round %d: %d drivers of nets over %.3f ns sized up" $round $sized $slew_target]
  if { $sized == 0 } {
    break
  }
}

# Split the long nets that the largest driver still cannot drive
# A route stage's wire buffer (buf_16) drove up to 790 um of wire with a
# 0.6 ns edge at its far end. Buffers between the driver and its loads cut
# the wire into pieces of at most ECO_SPLIT_SPAN. One buffer halfway left
# pieces of 460 um, which were routed to 1,000 to 1,600 um and read 0.5 to
# 0.79 ns at sign-off in the fourth closing run. A new net has no parasitics
# in the SPEF, so the cell is fixed (ECO_SPLIT_BUFFER) and not chosen by
# the resizer. insert_buffer appends the same number to the buffer's and the
# net's name, so the two names need different stems: with one stem, 37
# buffers shared their names with their nets and stopped the final stage
# (FLW-0072). The buffer adds a stage, and splits in a second round put two
# on the correlator fit and cost it 0.05 ns of setup, so a data net is split
# only with ECO_SPLIT_SLACK of setup slack in the functional mode. A clock
# net is taken only where it breaks the limit itself.
set split_master [lindex [get_lib_cells */$::env(ECO_SPLIT_BUFFER)] 0]
if { $split_master == "" } {
  utl::error FLW 64 "No buffer $::env(ECO_SPLIT_BUFFER) in the libraries"
}
set span [expr { $::env(ECO_SPLIT_SPAN) * $dbu }]

proc pin_location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
  return [list $x $y]
}

proc pin_centre { pins } {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [pin_location $pin] px py
    set x [expr { $x + $px }]
    set y [expr { $y + $py }]
  }
  return [list [expr { double($x) / [llength $pins] }] [expr { double($y) / [llength $pins] }]]
}

# Cut loads in two across the longer side of their box
proc load_halves { loads } {
  set points [lmap pin $loads { concat [list $pin] [pin_location $pin] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $points]
  set half [expr { [llength $sorted] / 2 }]
  set first [lmap point [lrange $sorted 0 [expr { $half - 1 }]] { lindex $point 0 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 0 }]
  return [list [expr { $width + $height }] $first $second]
}

# Cut loads in halves until each group spans at most the given length
proc load_groups { loads span } {
  if { [llength $loads] < 2 } {
    return [list $loads]
  }
  lassign [load_halves $loads] extent first second
  if { $extent <= $span } {
    return [list $loads]
  }
  return [concat [load_groups $first $span] [load_groups $second $span]]
}

# Find the input of the buffer that now drives a load
proc buffer_input { load } {
  set driver_pin [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
  return [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]
}

functional_mode 1
array set split_net {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    continue
  }
  set on_clock [expr { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getNet] getSigType] == "CLOCK" }]
  set limit [expr { $on_clock ? $::env(ECO_SLEW_LIMIT) : $slew_target }]
  if { [get_property $pin slew_max] > $limit } {
    set split_net([[$iterm getNet] getName]) [list [get_nets -of_objects $pin] $on_clock]
  }
}
set split 0
set index 0
foreach name [lsort [array names split_net]] {
  lassign $split_net($name) net on_clock
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $drivers] != 1 || [llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]] } {
    continue
  }
  set driver [sta::sta_to_db_pin [lindex $drivers 0]]
  if { [next_drive [[[$driver getInst] getMaster] getName]] != "" } {
    continue
  }
  if { !$on_clock && [get_property [lindex $drivers 0] slack_max] < $::env(ECO_SPLIT_SLACK) } {
    continue
  }

  # Leave short data nets to their driver
  # On a short net the edge is the driver's own, and a buffer only adds its
  # input to the load. In the eleventh closing run two a2111oi_4 cells each
  # drove one clkbuf_1 10 um away with a 0.40 ns edge. Each got a buf_8,
  # which legalization put up to 58 um away, so the edge rose to 0.62 and
  # 0.83 ns and the path through one of them lost 1.0 ns of setup.
  set box [[$driver getNet] getTermBBox]
  set extent [expr { double([$box dx] + [$box dy]) / $dbu }]
  if { !$on_clock && $extent < $::env(ECO_SPLIT_MIN_SPAN) } {
    set worst [tcl::mathfunc::max {*}[lmap pin [concat $drivers $loads] { get_property $pin slew_max }]]
    puts [format "Net %s: %.3f ns at its driver %s, %.3f ns at worst, pins within %.0f um, not split" $name \
      [get_property [lindex $drivers 0] slew_max] [[[$driver getInst] getMaster] getName] $worst $extent]

    # Buffer the loads beside the driver where the net breaks the limit
    # In the twelfth closing run an a31oi_4 drove the buf_8 of an earlier
    # split 53 um away at 0.502 ns. A small buffer beside the driver leaves
    # it little more than its own output to drive.
    if { $worst > $::env(ECO_SLEW_LIMIT) } {
      lassign [$driver getAvgXY] - x y
      insert_buffer -buffer_cell $::env(ECO_NEAR_BUFFER) -load_pins $loads -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
        -buffer_name eco_near_$index -net_name eco_near_net_$index
      incr index
      incr split
      puts "Net $name: loads buffered beside the driver by $::env(ECO_NEAR_BUFFER)"
    }
    continue
  }
  set first_index $index

  # Shrink the dummy loads of a clock net
  # A buffer on a clock net shifts the sinks behind it: on the fifth closing
  # run's route, one in front of the far half of a 931 um net put a tile
  # bank's read clock 0.27 ns later and left hold at -0.125 ns, which the
  # edit round could not see, since the new net had no parasitics. The
  # tree's dummy loads (clkload*) only balance capacitance, so they go to
  # the smallest inverter instead, which also takes their load off the net.
  if { $on_clock } {
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      if { [string match clkload* [get_name $cell]] && [get_property $cell ref_name] != $::env(ECO_DUMMY_LOAD) } {
        replace_cell $cell $::env(ECO_DUMMY_LOAD)
        incr index
      }
    }
    if { $index > $first_index } {
      incr split
      continue
    }

    # Repeat a clock wire that has no dummy load to shrink
    # In the fourteenth and fifteenth closing runs the region net clk_region_3
    # ran about 990 um from its clkbuf_16 root to the region's first buffer,
    # under the tree's wire-length bound, and read 0.51 ns there at ss after
    # routing. A clock buffer halfway cuts the wire in two.
    lassign [$driver getAvgXY] - x y
    lassign [pin_centre $loads] cx cy
    insert_buffer -buffer_cell $::env(ECO_CLOCK_REPEATER) -load_pins $loads \
      -location [list [expr { ($x + $cx) / 2.0 / $dbu }] [expr { ($y + $cy) / 2.0 / $dbu }]] \
      -buffer_name eco_clock_repeat_$index -net_name eco_clock_repeat_net_$index
    incr index
    incr split
    puts "Net $name: clock wire repeated halfway by $::env(ECO_CLOCK_REPEATER)"
    continue
  }
  puts [format "Net %s: %.3f ns at its driver %s, pins within %.0f um, split" $name \
    [get_property [lindex $drivers 0] slew_max] [[[$driver getInst] getMaster] getName] $extent]
  set buffer_cell $::env(ECO_SPLIT_BUFFER)

  # Buffer each group of loads at its centre
  # A chain towards the centre of all loads left a buf_8 driving a
  # scan-enable branch of 10 loads over 618 um (0.54 ns). The buffers'
  # inputs are grouped again, level by level, until one group is left.
  while { 1 } {
    set groups [load_groups $loads $span]
    if { [llength $groups] == 1 } {
      break
    }
    set inputs {}
    set buffered 0
    foreach group $groups {
      if { [llength $group] == 1 } {
        lappend inputs {*}$group
        continue
      }
      lassign [pin_centre $group] x y
      insert_buffer -buffer_cell $buffer_cell -load_pins $group -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
        -buffer_name eco_split_$index -net_name eco_split_net_$index
      incr index
      incr buffered
      lappend inputs {*}[buffer_input [lindex $group 0]]
    }
    if { $buffered == 0 } {
      break
    }
    set loads $inputs
  }

  # Chain buffers from the loads back towards the driver
  lassign [$driver getAvgXY] - x0 y0
  lassign [pin_centre $loads] x1 y1
  set distance [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }]
  set segments [expr { int(ceil($distance / $::env(ECO_SPLIT_SPAN))) }]
  if { $index == $first_index } {
    set segments [expr { max(2, $segments) }]
  }
  for { set segment [expr { $segments - 1 }] } { $segment >= 1 } { incr segment -1 } {
    set fraction [expr { double($segment) / $segments }]
    set x [expr { ($x0 + $fraction * ($x1 - $x0)) / $dbu }]
    set y [expr { ($y0 + $fraction * ($y1 - $y0)) / $dbu }]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    incr index
    set loads [buffer_input [lindex $loads 0]]
  }
  incr split
}
functional_mode 0
puts "Split $split slow nets whose driver is the largest of its kind, with $index buffers or shrunk dummy loads"

# Buffer the input pins that diodes could not protect
# The buffer stands beside the pin, and the long wire then ends on its
# input, whose gate area (1.49 um2 for buf_16) is about nine times that of a
# flop's D pin, so the wire's ratio falls by as much. Clock pins keep their
# diodes, and a pin is buffered only with ECO_SPLIT_SLACK of setup slack.
# The net's diodes are removed, because ten of them left on a buf_2's net
# put it over the slew limit, and the antenna rounds after the route put
# back those that another pin needs.
functional_mode 1
set antenna_buffers 0
set antenna_diodes 0
foreach { net iterm } $antenna_left {
  if { [$net getSigType] == "CLOCK" || [[$iterm getMTerm] getSigType] == "CLOCK" || ![$iterm isInputSignal] } {
    continue
  }
  set pin ""
  foreach candidate [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if { [sta::sta_to_db_pin $candidate] == $iterm } {
      set pin $candidate
    }
  }
  if { $pin == "" } {
    utl::error FLW 69 "No timing pin for antenna pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if { [get_property $pin slack_max] < $::env(ECO_SPLIT_SLACK) } {
    puts "Antenna pin [get_full_name $pin] has too little setup slack for a buffer"
    continue
  }
  foreach diode [$net getITerms] {
    set inst [$diode getInst]
    if { [[$inst getMaster] getName] == $::env(DIODE_CELL) } {
      odb::dbInst_destroy $inst
      incr antenna_diodes
    }
  }
  lassign [$iterm getAvgXY] - x y
  insert_buffer -buffer_cell $::env(ECO_ANTENNA_BUFFER) -load_pins $pin -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
    -buffer_name eco_antenna_$antenna_buffers -net_name eco_antenna_net_$antenna_buffers
  incr antenna_buffers
}
functional_mode 0
puts "Buffered $antenna_buffers pins over the antenna rule, and removed $antenna_diodes diodes of their nets"

# Take the diodes off the nets over their capacitance limit
# The route stage's antenna repair works on the global routes, whose
# detours can be far longer than the detailed wire. In the fourteenth
# closing run it put 32 diodes on a 15 um net from an SRAM output to its
# read register, 52.85 fF against the pin's 27.56 fF at sign-off. The net
# loses its wires with its diodes, and the antenna rounds after the route
# put back the diodes that its detailed wire needs.
set capacitance_diodes 0
sta::with_output_to_variable limits { report_check_types -max_capacitance -violators }
foreach line [split $limits \n] {
  if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  foreach diode [$net getITerms] {
    set inst [$diode getInst]
    if { [[$inst getMaster] getName] == $::env(DIODE_CELL) } {
      odb::dbInst_destroy $inst
      incr capacitance_diodes
    }
  }
}
puts "Removed $capacitance_diodes diodes of nets over their capacitance limit"

# Repair setup by sizing and hold by delay buffers
# Setup moves that make nets (buffering, cloning, buffer removal) are left
# out for the same reason. A hold buffer goes beside its load, so its new
# net is short.
functional_mode 1
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(DPL_TNS_END_PERCENT) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
functional_mode 0
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize the new and resized cells
# Every other cell is locked first, so that only the cells of the ECO move.
# Where they find no room that way (DPL-0036 on the 141 buffers of the first
# routed block), the neighbours are freed and legalized as well.
set resized 0
set added 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists master_of($name)] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      incr added
    }
    continue
  }
  if { [[$inst getMaster] getName] != $master_of($name) } {
    incr resized
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
array set location_of {}
foreach inst $locked {
  set location_of([$inst getName]) [$inst getLocation]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set legal [expr { ![catch { detailed_placement } message] }]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if { !$legal } {
  puts "Legalization with the neighbours locked failed ($message), so they are freed"
  detailed_placement
}
set moved 0
foreach inst $locked {
  if { [$inst getLocation] != $location_of([$inst getName]) } {
    incr moved
  }
}
puts "ECO: $added cells added, $resized resized, $moved neighbours moved"

# Take the wires off every net whose pins changed or moved, or that has a marker
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists signature($name)] || $signature($name) != [net_signature $net] || $net in $rerouted } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}
puts "ECO: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $dir/congestion.rpt

# Give each detoured net one guide over its pins on every layer
# The incremental route finds the gcells round a touched net filled by the
# guides of the nets that keep their wires, and goes round them. In the
# fifth closing run it took a net between two cells 40 um apart 1,600 um
# round the correlator (0.30 pF, setup -2.1 ns), and clock nets up to three
# times their earlier length. A net is taken as detoured when its new guides
# are longer than ECO_DETOUR_RATIO times its old ones (or its pins' half
# perimeter, for a new net) plus ECO_DETOUR_ALLOWANCE. The detailed router
# then finds its own way inside the box of the pins, widened by
# ECO_DETOUR_MARGIN.
set tech [[ord::get_db] getTech]
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
proc snap_down { value lines } {
  set best [lindex $lines 0]
  foreach line $lines {
    if { $line <= $value } {
      set best $line
    }
  }
  return $best
}
proc snap_up { value lines } {
  foreach line $lines {
    if { $line >= $value } {
      return $line
    }
  }
  return [lindex $lines end]
}
set guide_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
    lappend guide_layers $layer
  }
}
set margin [expr { round($::env(ECO_DETOUR_MARGIN) * $dbu) }]
set allowance [expr { $::env(ECO_DETOUR_ALLOWANCE) * $dbu }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_boxes [$inst getBBox]
  }
}

# Keep the guides of a net whose pins lie on both sides of a macro
# Such a net has to go round the macro, and with the box as its guide the
# router ran a split net straight across reference bank 0 (16 shorts, left
# after every marker round).
proc over_macro { x0 y0 x1 y1 } {
  global macro_boxes
  foreach macro $macro_boxes {
    if { $x0 < [$macro xMax] && $x1 > [$macro xMin] && $y0 < [$macro yMax] && $y1 > [$macro yMin] } {
      return 1
    }
  }
  return 0
}
set detoured 0
foreach name $touched {
  set net [$block findNet $name]
  set box [$net getTermBBox]
  if { [info exists length_before($name)] && $length_before($name) > 0 } {
    set reference $length_before($name)
  } else {
    set reference [expr { [$box dx] + [$box dy] }]
  }
  set length [guide_length $net]
  if { $length <= $::env(ECO_DETOUR_RATIO) * $reference + $allowance } {
    continue
  }
  set x0 [snap_down [expr { [$box xMin] - $margin }] $grid_x]
  set y0 [snap_down [expr { [$box yMin] - $margin }] $grid_y]
  set x1 [snap_up [expr { [$box xMax] + $margin }] $grid_x]
  set y1 [snap_up [expr { [$box yMax] + $margin }] $grid_y]
  if { [over_macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    puts [format "Net %s: guides of %.0f um against %.0f um, kept, since its pins lie round a macro" $name \
      [expr { $length / $dbu }] [expr { $reference / $dbu }]]
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  puts [format "Net %s: guides of %.0f um against %.0f um, given the box of its pins" $name \
    [expr { $length / $dbu }] [expr { $reference / $dbu }]]
  incr detoured
}
puts "ECO: $detoured detoured nets given the box of their pins as guide"

# Hand the block to the route sessions
# Each detailed route runs in a session of its own (flow/eco_session.tcl).
# The router keeps state from one route to the next within a session: after
# a route that stopped on a pin without an access point (DRT-1231), the next
# one in the same session started from the stopped route's 1,347 markers and
# added its own, and marker rounds after a finished route repeated its count
# exactly. The same rounds run in a new session on the saved block ended
# with no marker.
write_db $work/session.odb
set state [open $work/state.tcl w]
puts $state "set session $session"
puts $state "set edit_round $edit_round"
puts $state "set edit_pending 0"
puts $state "set marker_round 0"
puts $state "set antenna_round 0"
puts $state "set antenna_nets {}"
close $state
