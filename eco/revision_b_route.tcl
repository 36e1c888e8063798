# Revision-B route session

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(REVB_SCRIPT_DIR)/revision_b_procs.tcl

set out $::env(REVB_DIR)
set work $out/session
set dir $::env(BUILD_DIR)/reports/revision_b
read_db $work/session.odb
load_revb_state
incr revb_state(session)
set session $revb_state(session)
set last [expr { $::env(REVB_LAST_SESSION) == 1 }]
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Check that every net without wires has guides
set open_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr open_nets
  if { [llength [$net getGuides]] == 0 } {
    utl::error FLW 101 "Net [$net getName] has neither wires nor guides"
  }
}
puts "Session $session: $open_nets nets to route, marker round $revb_state(marker_round), sizing round $revb_state(size_round)"

# Route the nets without wires
set log $dir/detailed_route_session_$session.txt
set command "detailed_route -output_drc $dir/drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITERATION)"
if { [catch { tee -file $log $command } message] } {
  set broken [stopping_nets $log]
  if { [llength $broken] == 0 || $last } {
    utl::error FLW 58 "Detailed routing of the ECO failed: $message"
  }
  puts "Taking the wires off [llength $broken] nets that stopped the router: [join [lmap net $broken { $net getName }] { }]"
  foreach net $broken {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend revb_state(rerouted) [$net getName]
  }
  set revb_state(rerouted) [lsort -unique $revb_state(rerouted)]
  save_revb_session
  exit
}

# Take the wires off the nets of the router's markers
set nets [marker_nets $dir/drc.rpt]
puts "Session $session: the route leaves markers on [llength $nets] nets"
if { [llength $nets] > 0 && $revb_state(marker_round) < $::env(REVB_MARKER_ROUNDS) && !$last } {
  incr revb_state(marker_round)
  puts "Taking the wires off [llength $nets] nets of the router's markers, round $revb_state(marker_round)"
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend revb_state(rerouted) [$net getName]
  }
  set revb_state(rerouted) [lsort -unique $revb_state(rerouted)]
  save_revb_session
  exit
}
set markers 0
if { [file exists $dir/drc.rpt] } {
  set markers [regexp -all -line {^\s*violation type} [exec cat $dir/drc.rpt]]
}
puts "Router markers after the ECO: $markers"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_names $block

# Keep the block as routed, before extraction reorders its wires
write_db $work/routed.odb
write_def $work/routed.def

# Check the touched nets
# The other nets keep their wires and their loads, so the stage judges the
# slack, slew and capacitance at the pins of the nets that it routed.
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc
extract_corners $work/parasitics
set rerouted {}
foreach name $revb_state(rerouted) {
  if { [$block findNet $name] != "NULL" } {
    lappend rerouted $name
  }
}
lassign [touched_timing $rerouted] setup_worst hold_worst scan_hold_worst misses pins
foreach item [slow_leaf_pins $rerouted] {
  lassign $item pin slew net
  lappend misses [format "%s clock pin slew %.3f ns over %.3f ns on %s" $pin $slew $leaf_slew_limit $net]
}
foreach line $misses {
  puts "Touched pin over its limit: $line"
}
puts [format "Touched nets: %d pins, worst setup slack %.3f ns, worst hold slack %.3f ns (%.3f ns with scan_en free), %d slew or capacitance misses" \
  [llength $pins] $setup_worst $hold_worst $scan_hold_worst [llength $misses]]
report_touched_paths $pins $dir/touched_paths_$session.txt
set failing [expr { $setup_worst < 0 || $hold_worst < 0 || $scan_hold_worst < 0 || [llength $misses] > 0 }]

# Size the cells of failing paths in a session of its own
if { $failing && $revb_state(size_round) < $::env(REVB_SIZE_ROUNDS) && !$last } {
  puts "The touched nets fail, so sizing round [expr { $revb_state(size_round) + 1 }] follows"
  set revb_state(size_pending) 1
  set revb_state(rerouted) $rerouted
  save_revb_state
  exit
}

# Move and buffer the failing new registers once the sizing rounds are spent,
# and then size the cells of the paths that still fail once more
if { $failing && ![info exists revb_state(output_done)] && !$last } {
  puts "The touched nets still fail, so an output session follows"
  set revb_state(output_pending) 1
  set revb_state(rerouted) $rerouted
  save_revb_state
  exit
}
if { $failing && ![info exists revb_state(final_size)] && !$last } {
  puts "The touched nets still fail, so a final sizing round follows"
  set revb_state(size_pending) 1
  set revb_state(final_size) 1
  set revb_state(rerouted) $rerouted
  save_revb_state
  exit
}

# Count what changed against the base block
source $work/base_cells.tcl
set physical [physical_masters]
set added {}
foreach name $revb_state(added) {
  if { [$block findInst $name] != "NULL" } {
    lappend added $name
  }
}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists base_master($name)] || [[$inst getMaster] getName] in $physical } {
    continue
  }
  if { [[$inst getMaster] getName] != $base_master($name) } {
    lappend resized $name
  }
  if { [$inst getLocation] != $base_location($name) } {
    lappend moved $name
  }
}
set stream [open $dir/eco_report.txt w]
puts $stream "cells_added [llength $added]"
puts $stream "cells_removed [llength $revb_state(removed)]"
puts $stream "cells_resized [llength $resized]"
puts $stream "cells_moved [llength $moved]"
puts $stream "spares_used [llength $revb_state(used_spares)]"
puts $stream "nets_rerouted [llength $rerouted]"
puts $stream "router_markers $markers"
puts $stream "route_sessions $session"
puts $stream "sizing_rounds $revb_state(size_round)"
puts $stream [format "touched_setup_ns %.3f" $setup_worst]
puts $stream [format "touched_hold_ns %.3f" $hold_worst]
puts $stream [format "touched_scan_hold_ns %.3f" $scan_hold_worst]
puts $stream "touched_limit_misses [llength $misses]"
foreach name $added { puts $stream "added $name" }
foreach item $revb_state(used_spares) { puts $stream "spare $item" }
foreach name $revb_state(removed) { puts $stream "removed $name" }
foreach name $resized { puts $stream "resized $name" }
foreach name $moved { puts $stream "moved $name" }
foreach name $rerouted { puts $stream "rerouted $name" }
close $stream
puts [exec head -13 $dir/eco_report.txt]
report_stage revision_b

if { $markers > 0 } {
  utl::error FLW 94 "The router left $markers markers"
}
# Write the block even where its touched nets still fail
# The sizing rounds are spent by now, and the sign-off's timing check judges
# the written block, so a miss here is left for it to report.
if { $failing } {
  utl::warn FLW 100 "Timing fails on the touched nets after $revb_state(size_round) sizing rounds"
}

# Write the database, DEF and netlist
file copy -force $work/routed.odb $out/msc.odb
file mtime $out/msc.odb [clock seconds]
file copy -force $work/routed.def $out/msc.def
write_verilog -remove_cells $physical $out/msc.v
file delete -force $out/parasitics
file copy $work/parasitics $out/parasitics
puts "Wrote $out/msc.odb"
