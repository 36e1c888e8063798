# Revision-B sizing session

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(REVB_SCRIPT_DIR)/revision_b_procs.tcl

# Start from the routed block and its parasitics
set out $::env(REVB_DIR)
set work $out/session
set dir $::env(BUILD_DIR)/reports/revision_b
open_routed_block
incr revb_state(size_round)
set block [ord::get_db_block]
puts "Sizing round $revb_state(size_round) in session $revb_state(session)"

# Record the nets before the change
set signatures [net_signatures]
set lengths [guide_lengths]
global_route -start_incremental

# Size the cells of the touched nets and of the paths that fail through them
# The routed nets keep their wires and parasitics, because sizing makes no
# net. Only the stage's own new and reused cells are sized here: a sized
# cell of the base block mostly moves when it is legalized, and with them
# two rounds took cells_moved to 367, over the ECO's 300.
array set new_registers {}
foreach name $revb_state(registers) {
  set new_registers($name) 1
}
set own $revb_state(added)
foreach item $revb_state(used_spares) {
  lappend own [lindex $item 0]
}

# Free the base cells of the failing paths after the output session
# The paths that still fail then run through the conflict check and the
# feather's arithmetic, whose base cells keep their revision-A sizes. Only
# the cells on paths with negative slack are freed, about 20 of them on the
# trial, so that few cells move.
set final [expr { [info exists revb_state(final_size)] && $revb_state(final_size) == 1 }]
if { $final } {
  functional_mode 1
  set failing_cells {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      if { [catch { sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]] } inst] || $inst == "NULL" } {
        continue
      }
      if { [sizable $inst] } {
        lappend failing_cells [$inst getName]
      }
    }
  }
  functional_mode 0
  set failing_cells [lsort -unique $failing_cells]
  puts "Final sizing round: [llength $failing_cells] cells on failing paths may be sized"
  lappend own {*}$failing_cells
  set revb_state(final_size) 2
}
set sized [size_cells [cells_on_nets $revb_state(rerouted)] $revb_state(rerouted) $::env(REVB_SLEW_TARGET) \
  $::env(REVB_SIZE_STEPS) 0 $own]
puts "Sizing round $revb_state(size_round): [llength $sized] cells sized"
lassign [touched_timing $revb_state(rerouted)] setup hold scan_hold misses pins
puts [format "After sizing, on the routed parasitics: setup %.3f ns, hold %.3f ns (%.3f ns with scan_en free)" \
  $setup $hold $scan_hold]
source $::env(REVB_SCRIPT_DIR)/revision_b_skew.tcl
if { [llength $releafed] } {
  lassign [touched_timing $revb_state(rerouted)] setup hold scan_hold misses pins
  puts [format "After the leaf changes: setup %.3f ns, hold %.3f ns (%.3f ns with scan_en free)" \
    $setup $hold $scan_hold]
}

# Repair hold with delay cells, within the budget
# Each cell counts as an added cell, so this runs only where a pin misses
# hold.
set present 0
foreach name $revb_state(added) {
  if { [$block findInst $name] != "NULL" } {
    incr present
  }
}
set hold_buffers {}
if { $hold < 0 || $scan_hold < 0 } {
  set hold_buffers [repair_hold_within [expr { $::env(REVB_CELL_BUDGET) - $present }]]
}
lappend revb_state(added) {*}$hold_buffers
puts "[llength $hold_buffers] hold buffers added"

# Legalize the sized cells and take the wires off their nets
legalize_cells [concat [lmap name [concat $sized $hold_buffers] { $block findInst $name }] $moved_registers]
set changed [unroute_changed $signatures]
puts "[llength $changed] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $dir/congestion_size_$revb_state(size_round).rpt
puts "[guide_detoured_nets $changed $lengths] detoured nets given the box of their pins as guide"

# Hand the block to the route sessions
set revb_state(rerouted) [lsort -unique [concat $revb_state(rerouted) $changed]]
set revb_state(size_pending) 0
set revb_state(marker_round) 0
file delete -force $dir/drc.rpt
save_revb_session
