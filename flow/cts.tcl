# Clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/clock_groups.tcl

read_db [stage_db spares]
load_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the centre of the tile block's channel
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {tile_bank\\?\[(\d)\\?\]} [$inst getName] - index] } {
    set tile($index) [$inst getBBox]
  }
}
set centre_x [expr { ([$tile(0) xMax] + [$tile(1) xMin]) / 2 }]
set centre_y [expr { ([$tile(0) yMax] + [$tile(2) yMin]) / 2 }]
puts [format "Trunk end at (%.1f, %.1f)" [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }]]

# Lay the clk trunk from the pin to the centre
# The buffers follow the pin's column down to the centre row and then the
# row across. The first one sits at the pin and the last one at the centre,
# with at most CTS_TRUNK_SPACING of wire between them.
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set down [expr { abs($pin_y - $centre_y) }]
set length [expr { $down + abs($pin_x - $centre_x) }]
set count [expr { int(ceil(double($length) / $dbu / $::env(CTS_TRUNK_SPACING))) + 1 }]
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set loads {}
foreach iterm [$clock_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
set net $clock_net
for { set i 1 } { $i <= $count } { incr i } {
  set step [expr { $length * ($i - 1) / ($count - 1) }]
  if { $step <= $down } {
    set x $pin_x
    set y [expr { $pin_y + ($centre_y > $pin_y ? $step : -$step) }]
  } else {
    set x [expr { $pin_x + ($centre_x > $pin_x ? 1 : -1) * ($step - $down) }]
    set y $centre_y
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$i]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_trunk_$i]
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr { $x - [$trunk_master getWidth] / 2 }] [expr { $y - [$trunk_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
}
set trunk_net $net
puts "Laid the clk trunk with $count buffers over [expr { $length / $dbu }] um"

# Split the trunk end into register regions
# The registers and the SRAM clock pins are cut into regions of at most
# CTS_REGION_SINKS sinks, and each region gets a root buffer at the trunk
# end, so every region is reached over a tree of its own. One tree over all
# free registers spread by 1 ns within itself.
proc split_sinks { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr { $width >= $height ? $x : $y }] $sink]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# Sort the clk sinks into free ones and clock gates
set free_sinks {}
set gates {}
foreach iterm $loads {
  set inst [$iterm getInst]
  $iterm disconnect
  if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}

# Cut every register and SRAM clock pin into regions
# The regions take the gated registers too. Each clock gate is copied into
# every region that holds some of its registers, and the copy hangs on the
# region's tree like a register, so gated and free leaves come out of the
# same tree one gate delay apart. With one gate for all its registers, each
# gate drove a subtree across the block from a gate tree of its own, and
# its leaves came 1 to 2 ns after the free ones.
set all_sinks $free_sinks
array set gate_of {}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend all_sinks $iterm
      set gate_of([$iterm getId]) $gate
    }
  }
}
set regions [split_sinks $all_sinks $::env(CTS_REGION_SINKS)]

# Keep each gate in the region with most of its registers
array set home {}
set index 0
foreach sinks $regions {
  incr index
  array unset members
  foreach sink $sinks {
    if { [info exists gate_of([$sink getId])] } {
      incr members([$gate_of([$sink getId]) getName])
    }
  }
  foreach {name number} [array get members] {
    if { ![info exists home($name)] || $number > [lindex $home($name) 1] } {
      set home($name) [list $index $number]
    }
  }
}

set roots {}
set region 0
set clones 0
set west {}
set east {}
foreach sinks $regions {
  incr region
  set root [odb::dbInst_create $block $trunk_master clk_region_root_$region]
  [$root findITerm A] connect $trunk_net
  set region_net [odb::dbNet_create $block clk_region_$region]
  [$root findITerm X] connect $region_net
  array unset gated
  set sum_x 0
  foreach sink $sinks {
    incr sum_x [lindex [$sink getAvgXY] 1]
    if { [info exists gate_of([$sink getId])] } {
      lappend gated([$gate_of([$sink getId]) getName]) $sink
    } else {
      $sink connect $region_net
    }
  }
  foreach name [lsort [array names gated]] {
    set gate [$block findInst $name]
    if { [lindex $home($name) 0] == $region } {
      [$gate findITerm CLK] connect $region_net
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_region_$region]
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $region_net
    set gated_net [odb::dbNet_create $block ${name}_region_${region}_clk]
    $gated_net setSigType CLOCK
    [$clone findITerm GCLK] connect $gated_net
    foreach sink $gated($name) {
      $sink disconnect
      $sink connect $gated_net
    }
    $clone setLocation {*}[$gate getLocation]
    $clone setPlacementStatus PLACED
    incr clones
  }
  set offset [expr { $sum_x / [llength $sinks] - $centre_x }]
  if { $offset < 0 } {
    lappend west [list [expr { -$offset }] $root]
  } else {
    lappend east [list $offset $root]
  }
  lappend roots $root
}
foreach gate $gates {
  if { [[$gate findITerm CLK] getNet] == "NULL" } {
    utl::error FLW 41 "Clock gate [$gate getName] clocks no register"
  }
}
puts "Cut [llength $all_sinks] register and SRAM clock pins into $region regions, with [llength $gates] clock gates and $clones copies of them"

# Spread the region roots along the channel between the tile banks
# With every root at the trunk end, the roots and the delay cells in front
# of them filled a 40 x 50 um square beside it, and the detailed route of the
# closing run left all its 182 markers there. Each root now goes to the side
# of its region, nearer regions nearer the centre, in two lanes about the
# channel's middle.
set spacing [expr { round($::env(CTS_ROOT_SPACING) * $dbu) }]
set lane [expr { round($::env(CTS_ROOT_LANE) * $dbu) }]
foreach side {-1 1} list [list $west $east] {
  set step 0
  foreach pair [lsort -integer -index 0 $list] {
    set root [lindex $pair 1]
    incr step
    set x [expr { $centre_x + $side * $step * $spacing }]
    set y [expr { $centre_y + ($step % 2 ? $lane : -$lane) }]
    $root setLocation [expr { $x - [$trunk_master getWidth] / 2 }] [expr { $y - [$trunk_master getHeight] / 2 }]
    $root setPlacementStatus PLACED
  }
}
puts "Spread [llength $west] region roots to the west and [llength $east] to the east of the trunk end"
global_connect

# Move each clock gate to the centre of its registers and size it up
# Placement leaves some gates far from the registers that they clock, and an
# sdlclkp_2 driving that wire gave 1.8 ns of delay and a 2.2 ns edge.
set gate_master [$db findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match *sdlclkp* [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  $inst swapMaster $gate_master
  if { $sinks } {
    $inst setLocation [expr { $sum_x / $sinks }] [expr { $sum_y / $sinks }]
  }
  incr gates
}
puts "Moved and resized $gates clock gates"

# Legalize the trunk and gates, and fix the trunk in place
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [get_cells spare_*] -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)
set_placement_padding -instances [get_cells {clk_region_root_* clk_trunk_buffer_*}] \
  -left $::env(CTS_ROOT_PADDING) -right $::env(CTS_ROOT_PADDING)
detailed_placement
for { set i 1 } { $i <= $count } { incr i } {
  [$block findInst clk_trunk_buffer_$i] setPlacementStatus FIRM
}
foreach buffer $roots {
  $buffer setPlacementStatus FIRM
}

# Build the trees
# The trees get no non-default rule, because a rule on a clock net stopped
# repair_timing (ODB-0445) and later global routing (GRT-0183). The builder's
# own latency balancing is left off, because it raised gated branches and
# SRAM pins by chains of up to nine buffers.
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -apply_ndr none -no_insertion_delay \
  -repair_clock_nets

# Buffer the long clock wires
# The limit equals the trunk spacing, so the trunk keeps its buffers.
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)


# Time the built tree
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc
estimate_parasitics -placement
set dir $::env(BUILD_DIR)/reports/cts
file mkdir $dir
report_clock_skew -setup -scenes slow > $dir/clock_skew_unbalanced.txt

# Regroup the sinks of slow leaf nets
# Sign-off holds every register clock pin to 150 ps at the typical corner,
# and buffers added after routing shift their registers against the rest.
# Here the balancing below still sees them.
set slow_pins [slow_clock_pins $::env(CTS_LEAF_SLEW)]
set leaf_buffers [regroup_slow_leaves $slow_pins clk_leaf]
puts "[llength $slow_pins] clock pins over $::env(CTS_LEAF_SLEW) ns, [llength $leaf_buffers] leaf buffers added"
detailed_placement
estimate_parasitics -placement
puts "[llength [slow_clock_pins $::env(CTS_LEAF_SLEW)]] clock pins over $::env(CTS_LEAF_SLEW) ns after regrouping"

# Balance the branches
foreach clock {clk hclk} {
  puts "Added [balance_clock $clock] delay cells to $clock"
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Read the SDC again, so that the port budgets count from the mean arrival
# of the balanced tree
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc
estimate_parasitics -placement
puts [format "Before repair: setup WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair the enable nets that the gate moves stretched
# The slew margin leaves room for the antenna diodes that global routing
# adds. A wire-length bound (-max_wire_length 400) stopped repair_design
# with a segmentation fault on this block, as did a margin of 35%.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(DPL_CAP_MARGIN)
detailed_placement
estimate_parasitics -placement

# Repair setup and hold with propagated clocks
# The setup margin covers what global routing takes from the placement
# estimate.
repair_timing -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(DPL_TNS_END_PERCENT)

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every clock gate keeps its test enable on scan_mode
set gates 0
foreach inst [$block getInsts] {
  if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
    incr gates
    set enable [source_port [$inst findITerm SCE]]
    if { $enable != "scan_mode" } {
      utl::error FLW 40 "Clock gate [$inst getName] has its test enable on '$enable'"
    }
  }
}
puts "Clock gates checked: $gates with the test enable on scan_mode"

global_connect
check_scan_chains
check_power_grid -net VPWR
check_power_grid -net VGND

estimate_parasitics -placement
report_clock_skew -setup -scenes slow > $dir/clock_skew.txt
report_clock_skew -hold -scenes fast >> $dir/clock_skew.txt
save_stage cts
report_stage cts
