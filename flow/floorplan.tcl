# Floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl

# Read the netlist
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_verilog $::env(BUILD_DIR)/synth/msc.v
link_design msc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
puts [format "Netlist: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Report the utilization of the fixed core
# The core was sized once, at RTL freeze, for 48% of the frozen netlist
# (cells, taps and macros) at 1.25 : 1, and the outline is now a limit.
foreach lib [$db getLibs] {
  if { [$lib findSite unithd] != "NULL" } {
    set site [$lib findSite unithd]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_share [expr { double([$tap_master getWidth]) / $dbu / (2.0 * $::env(TAP_DISTANCE)) }]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_area [expr { $core_width * $core_height }]
set utilization [expr { 100.0 * ($cell_area + $macro_area + $tap_share * ($core_area - $macro_area)) / $core_area }]
puts [format "Core: %.2f x %.2f um, %.1f%% utilization" $core_width $core_height $utilization]

set margin $::env(CORE_MARGIN)
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]] \
  -core_area [list $margin $margin [expr { $core_width + $margin }] [expr { $core_height + $margin }]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# Find the SRAMs by bank name
set sram_master [$db findMaster $::env(SRAM_NAME)]
set sram_width [expr { double([$sram_master getWidth]) / $dbu }]
set sram_height [expr { double([$sram_master getHeight]) / $dbu }]
array set bank {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $sram_master } {
    continue
  }
  if { ![regexp {(tile|reference|grid)_bank\\?\[(\d)\\?\]} [$inst getName] - kind index] } {
    utl::error FLW 1 "SRAM [$inst getName] belongs to no known bank"
  }
  set bank($kind,$index) $inst
}
foreach key {tile,0 tile,1 tile,2 tile,3 reference,0 reference,1 grid,0 grid,1} {
  if { ![info exists bank($key)] } {
    utl::error FLW 2 "No SRAM found for bank $key"
  }
}

# Place one bank on the site grid
# Its top edge goes 0.8 um above a multiple of 6.9 um, where the router
# reached the SRAM pins cleanly on this kit.
# A bank against the north or south edge channel rounds away from that edge,
# so that the snap never narrows the channel.
proc place_sram { inst x y orient { snap nearest } } {
  global core_x0 site_width sram_height dbu
  set grid $::env(SRAM_TOP_GRID)
  set offset $::env(SRAM_TOP_OFFSET)
  set x [expr { $core_x0 + round(($x - $core_x0) / $site_width) * $site_width }]
  set lines [expr { ($y + $sram_height - $offset) / $grid }]
  switch $snap {
    down { set lines [expr { floor($lines) }] }
    up { set lines [expr { ceil($lines) }] }
    default { set lines [expr { round($lines) }] }
  }
  set top [expr { $lines * $grid + $offset }]
  set y [expr { $top - $sram_height }]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  puts [format "Placed %-40s %-4s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

set channel $::env(MACRO_CHANNEL)
set edge $::env(MACRO_EDGE_CHANNEL)

# Place the tile banks as a 2 x 2 block at the centre, port 1 inwards
set tile_width [expr { 2 * $sram_width + $channel }]
set tile_height [expr { 2 * $sram_height + $channel }]
set tile_x0 [expr { ($core_x0 + $core_x1 - $tile_width) / 2 }]
set tile_y0 [expr { ($core_y0 + $core_y1 - $tile_height) / 2 - $::env(MACRO_TILE_SHIFT) }]
set tile_x1 [expr { $tile_x0 + $sram_width + $channel }]
set tile_y1 [expr { $tile_y0 + $sram_height + $channel }]
place_sram $bank(tile,0) $tile_x0 $tile_y0 R0
place_sram $bank(tile,1) $tile_x1 $tile_y0 MY
place_sram $bank(tile,2) $tile_x0 $tile_y1 MX
place_sram $bank(tile,3) $tile_x1 $tile_y1 R180

# Place the reference banks in the west corners, port 1 inwards
# The feather and the correlator read both banks on port 1, so both read
# buses face the middle of the west side. Facing the core edges, they put
# the feather between two corners 2 mm apart.
set west_x [expr { $core_x0 + $edge }]
set north_y [expr { $core_y1 - $edge - $sram_height }]
place_sram $bank(reference,0) $west_x [expr { $core_y0 + $edge }] R0 up
place_sram $bank(reference,1) $west_x $north_y MX down

# Place the grid banks on the north side, port 1 facing the tile block
set grid_x0 [expr { $west_x + $sram_width + $channel }]
set grid_x1 [expr { $grid_x0 + $sram_width + $channel }]
place_sram $bank(grid,0) $grid_x0 $north_y MX down
place_sram $bank(grid,1) $grid_x1 $north_y R180 down

# Check channels between macros and to the core edge
# An edge gap must either be closed or leave a row of at least the tap
# distance outside the halo.
set halo $::env(MACRO_HALO)
set min_edge_gap [expr { $halo + $::env(TAP_DISTANCE) }]
set boxes {}
foreach key [lsort [array names bank]] {
  set box [$bank($key) getBBox]
  set box_um [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  lassign $box_um x0 y0 x1 y1
  foreach gap [list [expr { $x0 - $core_x0 }] [expr { $y0 - $core_y0 }] \
    [expr { $core_x1 - $x1 }] [expr { $core_y1 - $y1 }]] {
    if { $gap < -1e-6 || ($gap > 1e-6 && $gap < $min_edge_gap - 1e-6) } {
      utl::error FLW 3 [format "Bank %s lies %.2f um from the core edge" $key $gap]
    }
  }
  foreach other $boxes {
    lassign $other other_key ox0 oy0 ox1 oy1
    set dx [expr { max($ox0 - $x1, $x0 - $ox1) }]
    set dy [expr { max($oy0 - $y1, $y0 - $oy1) }]
    if { max($dx, $dy) < $::env(MACRO_CHANNEL_MIN) - 1e-6 } {
      utl::error FLW 4 [format "Banks %s and %s are only %.2f um apart" $key $other_key [expr { max($dx, $dy) }]]
    }
  }
  lappend boxes [list $key {*}$box_um]
  set sram_box($key) $box_um
}
puts "Macro channels checked"

# Cut rows around the macros and insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TAP_DISTANCE)

# Keep logic out of the channel mouths that the router needs
proc soft_blockage { x0 y0 x1 y1 } {
  global block dbu
  set blockage [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $blockage setSoft
  puts [format "Soft blockage (%.1f %.1f) to (%.1f %.1f)" $x0 $y0 $x1 $y1]
}

# Cover the gaps of the north row
foreach {left right} {reference,1 grid,0 grid,0 grid,1} {
  lassign $sram_box($left) - gap_y0 gap_x0 gap_y1
  lassign $sram_box($right) gap_x1
  soft_blockage $gap_x0 $gap_y0 $gap_x1 $gap_y1
}

# Cover the outer ends of the tile channel, one channel width deep
lassign $sram_box(tile,0) - south_y0 channel_x0
lassign $sram_box(tile,3) channel_x1 - - north_y1
soft_blockage $channel_x0 $south_y0 $channel_x1 [expr { $south_y0 + $channel }]
soft_blockage $channel_x0 [expr { $north_y1 - $channel }] $channel_x1 $north_y1

# Connect supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# Give each tie load its own cell
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

source $::env(FLOW_DIR)/pins.tcl

load_timing
save_stage floorplan
report_stage floorplan
