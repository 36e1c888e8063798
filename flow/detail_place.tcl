# Detailed placement and repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

read_db [stage_db global_place]
load_timing

# Pull each SRAM capture register to its output pin
# The read data pins allow 0.03 pF, and global placement leaves some capture
# registers hundreds of microns away, some behind repair buffers. The buffers
# are taken out, and each register is moved just outside the halo in front
# of its pin, where legalization settles it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr { round(($::env(MACRO_HALO) + 2.0) * $dbu) }]
set moved 0
set unbuffered 0
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] != $::env(SRAM_NAME) } {
    continue
  }
  set box [$sram getBBox]
  foreach pin [$sram getITerms] {
    if { ![$pin isOutputSignal] || [$pin getNet] == "NULL" } {
      continue
    }
    set pin_net [$pin getNet]

    # Follow single buffers to the register
    set net $pin_net
    set buffers {}
    while { 1 } {
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 } {
        break
      }
      set load [lindex $loads 0]
      set flop [$load getInst]
      if { [[$flop getMaster] isSequential] || ![regexp {__(buf|clkbuf)_} [[$flop getMaster] getName]] } {
        break
      }
      lappend buffers $flop
      set net [[$flop findITerm X] getNet]
    }
    if { ![[$flop getMaster] isSequential] } {
      continue
    }
    if { [llength $buffers] > 0 } {
      $load disconnect
      $load connect $pin_net
      foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if { $output != $pin_net && [llength [$output getITerms]] == 0 } {
          odb::dbNet_destroy $output
        }
        incr unbuffered
      }
    }

    # Put the register in front of the pin
    lassign [$pin getAvgXY] - x y
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set gaps [list [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }] \
      [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set y [expr { [$box yMin] - $offset - $height }] ; set x [expr { $x - $width / 2 }] }
      1 { set y [expr { [$box yMax] + $offset }] ; set x [expr { $x - $width / 2 }] }
      2 { set x [expr { [$box xMin] - $offset - $width }] ; set y [expr { $y - $height / 2 }] }
      3 { set x [expr { [$box xMax] + $offset }] ; set y [expr { $y - $height / 2 }] }
    }
    $flop setLocation $x $y
    incr moved
  }
}
puts "Moved $moved SRAM capture registers to their pins and removed $unbuffered buffers"
estimate_parasitics -placement

# Keep delay cells for hold repair after the clock tree
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]

# Buffer the ports
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Repair slew, capacitance and fanout
repair_design -slew_margin $::env(DPL_SLEW_MARGIN) -cap_margin $::env(DPL_CAP_MARGIN)

# Legalize
# A tie cell that abuts some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(DPL_TNS_END_PERCENT)

# Legalize the repair
# improve_placement is left out, because its swaps pull the capture
# registers away from the SRAM pins again.
detailed_placement
optimize_mirroring
check_placement -verbose

# Check chains and grid after repair
global_connect
check_scan_chains
check_power_grid -net VPWR
check_power_grid -net VGND

estimate_parasitics -placement
save_stage detail_place
report_stage detail_place
