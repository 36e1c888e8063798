# Spare cells

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

read_db [stage_db detail_place]
load_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the areas that no spare may take
# Macros count with their halo and a margin, and the soft blockages keep the
# channel mouths free for the router.
set keepouts {}
set margin [expr { round(($::env(MACRO_HALO) + 5.0) * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Map cell area on a grid of bins
set bin [expr { round($::env(SPARE_BIN) * $dbu) }]
array set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr { ($x - [$core xMin]) / $bin }],[expr { ($y - [$core yMin]) / $bin }]
  if { ![info exists used($key)] } {
    set used($key) 0
  }
  set used($key) [expr { $used($key) + double([$master getWidth]) * [$master getHeight] }]
}

# Find the least dense free window near a region's cells
# The window is the size of one spare array. The median location of the
# region's cells is the anchor, and a window's distance from it adds a little
# to its density so that near windows win ties.
proc spare_site { patterns width height } {
  global block core bin used keepouts dbu
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 30 "No cell matches $patterns"
  }
  set anchor_x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set anchor_y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  set radius [expr { round($::env(SPARE_RADIUS) * $dbu) }]
  set columns [expr { int(ceil(double($width) / $bin)) }]
  set rows [expr { int(ceil(double($height) / $bin)) }]

  set best ""
  for { set x0 [expr { $anchor_x - $radius }] } { $x0 <= $anchor_x + $radius } { incr x0 $bin } {
    for { set y0 [expr { $anchor_y - $radius }] } { $y0 <= $anchor_y + $radius } { incr y0 $bin } {
      set distance [expr { hypot($x0 - $anchor_x, $y0 - $anchor_y) }]
      set x1 [expr { $x0 + $columns * $bin }]
      set y1 [expr { $y0 + $rows * $bin }]
      if { $distance > $radius || $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
        continue
      }
      set free 1
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      set area 0.0
      set first_column [expr { ($x0 - [$core xMin]) / $bin }]
      set first_row [expr { ($y0 - [$core yMin]) / $bin }]
      for { set column $first_column } { $column < $first_column + $columns } { incr column } {
        for { set row $first_row } { $row < $first_row + $rows } { incr row } {
          if { [info exists used($column,$row)] } {
            set area [expr { $area + $used($column,$row) }]
          }
        }
      }
      set density [expr { $area / (double($columns) * $bin * $rows * $bin) }]
      set score [expr { $density + 0.1 * $distance / $radius }]
      if { $best == "" || $score < [lindex $best 0] } {
        set best [list $score $density [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] [llength $xs]]
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 31 "No free window within $::env(SPARE_RADIUS) um of $patterns"
  }
  return $best
}

# Create one spare and its tie cell
# Every input goes to the tie cell's LO output except a flop's reset, which
# goes to HI. A flop's clock joins clk, so that the tree reaches it.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set clock_net [[$block findBTerm clk] getNet]
proc add_spare { name master_name x y } {
  global db block tie_master clock_net
  set master [$db findMaster sky130_fd_sc_hd__$master_name]
  if { $master == "NULL" } {
    utl::error FLW 32 "No master sky130_fd_sc_hd__$master_name"
  }
  set spare [odb::dbInst_create $block $master $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set low [odb::dbNet_create $block ${name}_lo]
  set high [odb::dbNet_create $block ${name}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  foreach iterm [$spare getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT" } {
      continue
    }
    switch [$mterm getName] {
      CLK { $iterm connect $clock_net }
      RESET_B { $iterm connect $high }
      default { $iterm connect $low }
    }
  }
  $spare setLocation $x $y
  $spare setPlacementStatus PLACED
  $tie setLocation [expr { $x + [$master getWidth] }] $y
  $tie setPlacementStatus PLACED
  return $spare
}

# Place each region's set in a loose array
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_x [expr { round($::env(SPARE_PITCH) * $dbu) }]
set pitch_y [expr { 2 * $row_height }]
set array_width [expr { 5 * $pitch_x }]
set array_height [expr { 4 * $pitch_y }]
set spares {}
file mkdir $::env(BUILD_DIR)/reports/spares
set report [open $::env(BUILD_DIR)/reports/spares/spares.txt w]
foreach {region patterns} $::env(SPARE_REGIONS) {
  lassign [spare_site [split $patterns ,] $array_width $array_height] score density centre_x centre_y members
  puts [format "Spares for %-10s at (%.1f, %.1f), window density %.2f, %d cells in the region" \
    $region [expr { $centre_x / $dbu }] [expr { $centre_y / $dbu }] $density $members]
  set index 0
  foreach {master_name count} $::env(SPARE_CELLS) {
    for { set i 0 } { $i < $count } { incr i } {
      set column [expr { $index % 5 }]
      set row [expr { $index / 5 }]
      set x [expr { round($centre_x + ($column - 2.5) * $pitch_x) }]
      set y [expr { round($centre_y + ($row - 2) * $pitch_y) }]
      set spare [add_spare spare_${region}_$index $master_name $x $y]
      lappend spares $spare
      incr index
    }
  }
}
global_connect
puts "Added [llength $spares] spare cells"

# Keep repair off the combinational spares
# The flops stay free for the tree builder, which stops at a flop that it may
# not touch. This comes after global_connect, which skips dont_touch cells.
foreach spare $spares {
  if { ![[$spare getMaster] isSequential] } {
    set tie [$block findInst [$spare getName]_tie]
    foreach object [list $spare $tie [[$tie findITerm LO] getNet] [[$tie findITerm HI] getNet]] {
      $object setDoNotTouch 1
    }
  }
}

# Legalize with room around the spares
# The padding leaves free sites beside each spare for the cells of an ECO.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -instances [get_cells spare_*] \
  -left $::env(SPARE_PADDING) -right $::env(SPARE_PADDING)
detailed_placement
check_placement -verbose

# List the spares where legalization left them
foreach spare $spares {
  lassign [$spare getLocation] x y
  puts $report [format "%-24s %-28s %9.2f %9.2f %s" [$spare getName] [[$spare getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { [$spare isDoNotTouch] ? "dont_touch" : "free" }]]
}
close $report

check_scan_chains
check_power_grid -net VPWR
check_power_grid -net VGND

estimate_parasitics -placement
save_stage spares
report_stage spares
