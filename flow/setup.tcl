# Session setup

set_thread_count $::env(NUM_CORES)

# Read Liberty by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc stage_db { stage } {
  return $::env(BUILD_DIR)/$stage/msc.odb
}

proc load_timing { } {
  read_sdc $::env(FLOW_SDC)

  # Apply OCV derates
  set ocv $::env(OCV_DERATE)
  set_timing_derate -early [expr { 1.0 - $ocv }]
  set_timing_derate -late [expr { 1.0 + $ocv }]

  # The SRAM has only a typical view, so it gets a wider derate at both corners.
  set sram [get_lib_cells */$::env(SRAM_NAME)]
  set_timing_derate -cell_delay -early [expr { 1.0 - $::env(SRAM_DERATE) }] $sram
  set_timing_derate -cell_delay -late [expr { 1.0 + $::env(SRAM_DERATE) }] $sram

  # Keep probe and low-power cells out of repair
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Set the routing layers and each layer's track reserve
# Every session that routes globally sets both, since neither is kept in the
# database.
proc set_routing_resources { } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc save_stage { stage } {
  file mkdir $::env(BUILD_DIR)/$stage
  write_db [stage_db $stage]
  puts "Saved [stage_db $stage]"
}

# Find instances that share a name with a net
# A Verilog netlist cannot declare a wire and a cell of one name, so such a
# pair stops every netlist reader downstream.
proc check_names { block } {
  array set nets {}
  foreach net [$block getNets] {
    set nets([$net getName]) 1
  }
  set clashes 0
  foreach inst [$block getInsts] {
    if { [info exists nets([$inst getName])] } {
      puts "Instance and net share the name [$inst getName]"
      incr clashes
    }
  }
  if { $clashes } {
    utl::error FLW 72 "$clashes instances share a name with a net"
  }
  puts "No instance shares a name with a net"
}

# List the masters without signal pins
proc physical_masters { } {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signal_pins
        }
      }
      if { $signal_pins == 0 } {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}
