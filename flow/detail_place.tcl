# Detailed placement and repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

read_db [stage_db global_place]
load_timing

# Put the SRAM input drivers beside their pins
source $::env(FLOW_DIR)/sram_drivers.tcl

# Pull each SRAM capture register to its output pin
# The read data pins allow 0.03 pF, and global placement leaves some capture
# registers hundreds of microns away, some behind repair buffers. The buffers
# are taken out, and each register is moved just outside the halo in front
# of its pin, where legalization settles it.
set block [ord::get_db_block]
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
    $flop setLocation {*}[pin_front $box $x $y [$flop getMaster]]
    incr moved
  }
}
puts "Moved $moved SRAM capture registers to their pins and removed $unbuffered buffers"

# Stitch the chains again over the moved flops
stitch_scan_chains

# Hold the wires from the SRAM input drivers until repair is done
# Repair would otherwise buffer them or take the buffers out again. Only
# nets that reach nothing but SRAM pins are held: a moved flop also drives a
# scan input, which the chain may put far away, and repair must be free to
# buffer that. The cells are not held, because repair_design stops with an
# error when it needs a buffer in front of a dont_touch cell.
set held_nets {}
foreach cell $sram_driver_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    set held 1
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![is_sram_input $load] } {
        set held 0
      }
    }
    if { $held } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
puts "Holding [llength $held_nets] SRAM input nets through repair"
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

# Release the SRAM input nets
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the repair
# improve_placement is left out, because its swaps pull the capture
# registers away from the SRAM pins again.
detailed_placement
optimize_mirroring
check_placement -verbose
report_sram_input_wires "after legalization"

# Check chains and grid after repair
global_connect
check_scan_chains
check_power_grid -net VPWR
check_power_grid -net VGND

estimate_parasitics -placement
save_stage detail_place
report_stage detail_place
