# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Take the pin windows from the placed banks
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(SRAM_NAME)
       && [regexp {(tile|reference|grid)_bank\\?\[(\d)\\?\]} [$inst getName] - kind index] } {
    set box [$inst getBBox]
    set sram_box($kind,$index) [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
  }
}
set halo $::env(MACRO_HALO)
set west_y0 [expr { [lindex $sram_box(reference,0) 3] + $halo }]
set west_y1 [expr { [lindex $sram_box(reference,1) 1] - $halo }]
set north_x0 [expr { [lindex $sram_box(grid,1) 2] + $halo }]
set east_y0 [lindex $sram_box(tile,1) 1]
set east_y1 [lindex $sram_box(tile,3) 3]
set south_x0 [lindex $sram_box(tile,0) 0]
set south_x1 [lindex $sram_box(tile,1) 2]

# Constrain pins by edge
set_io_pin_constraint -pin_names [port_names {s_tile_* s_ref_*}] -region left:$west_y0-$west_y1
set_io_pin_constraint -pin_names [port_names {m_out_*}] -region right:$east_y0-$east_y1
set_io_pin_constraint -pin_names [port_names {ahb_* enc_* rst_n hclk hresetn}] -region top:$north_x0-*

# Put clk above the gap between the grid banks, which lines up with the
# tile channel, so that the trunk runs straight down to the centre
set clock_x0 [expr { [lindex $sram_box(grid,0) 2] + $halo }]
set clock_x1 [expr { [lindex $sram_box(grid,1) 0] - $halo }]
set_io_pin_constraint -pin_names clk -region top:$clock_x0-$clock_x1
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:$south_x0-$south_x1

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
