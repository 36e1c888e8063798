# Power grid

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db [stage_db floorplan]

# Define the core grid
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) -pitch $::env(PDN_MET4_PITCH) \
  -offset [expr { $::env(PDN_MET4_PITCH) / 2 }]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
  -offset [expr { $::env(PDN_MET5_PITCH) / 2 }] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Drop the met5 straps onto the SRAM rings
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Keep the supply pins at the strap ends on the block edge
# pdngen makes every met5 strap a pin along its whole length, but met5 is
# the top metal and the chip can reach the straps only where they meet the
# west and east edges. Each rail gets one square pin there per strap end, so
# the abstract and the IR analysis see the feed that the chip can give.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
foreach net {VPWR VGND} {
  set db_net [$block findNet $net]
  set bterm [lindex [$db_net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set ends 0
  foreach swire [$db_net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] != $met5 } {
        continue
      }
      set width [$wire getDY]
      set starts {}
      if { [$wire xMin] == [$die xMin] } {
        lappend starts [$die xMin]
      }
      if { [$wire xMax] == [$die xMax] } {
        lappend starts [expr { [$die xMax] - $width }]
      }
      foreach x $starts {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x [$wire yMin] [expr { $x + $width }] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$net: $ends pins at met5 strap ends"
  if { $ends == 0 } {
    utl::error FLW 80 "$net has no met5 strap that reaches the west or east edge"
  }
}

# Check both nets
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

load_timing
save_stage pdn
report_stage pdn
