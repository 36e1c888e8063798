# Hand-off views

source $::env(FLOW_DIR)/setup.tcl

set view $::env(VIEW)
set dir $::env(BUILD_DIR)/views
file mkdir $dir
read_db [stage_db final]
set ::clock_tree_built 1

switch $view {
  abstract {
    # Write the abstract and the netlist
    write_abstract_lef -bloat_occupied_layers $dir/msc.lef
    write_verilog -remove_cells [physical_masters] $dir/msc.v
  }
  sdc {
    # Write the constraints of one mode
    # The timer writes the mode back out with every command resolved, so the
    # hand-off copy needs no other file of this project.
    set mode $::env(SDC_MODE)
    read_sdc constraints/msc_$mode.sdc
    write_sdc -no_timestamp $dir/msc_$mode.sdc
  }
  liberty {
    # Write the timing model of one corner
    # The session holds one corner only, because with several loaded the
    # fast model takes the slow clock-to-output. The clock ports get a sharp
    # edge in place of the SDC's driving cell, whose delay would otherwise be
    # counted into every arc of the model.
    if { [llength $::env(CORNERS)] != 1 } {
      utl::error FLW 90 "A Liberty view needs one corner, not $::env(CORNERS)"
    }
    set corner $::env(CORNERS)
    read_sdc constraints/msc_func.sdc
    set_input_transition 0.0 [get_ports {clk hclk}]
    read_spef $::env(BUILD_DIR)/final/parasitics/$corner.spef
    write_timing_model -library_name msc_$corner $dir/msc_$corner.lib
  }
  default {
    utl::error FLW 91 "Unknown view $view"
  }
}
puts "Wrote the $view view into $dir"
