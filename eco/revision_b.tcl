# Revision-B functional ECO

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(REVB_SCRIPT_DIR)/revision_b_procs.tcl

read_db $::env(REVB_BASE_DB)
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(REVB_DIR)
set work $out/session
set dir $::env(BUILD_DIR)/reports/revision_b
file mkdir $out $work $dir

# Plan the patch from the two netlists
set stream [open $dir/database_nets.txt w]
foreach net [$block getNets] {
  puts $stream [$net getName]
}
close $stream
set slow_lib [lindex $::env(SLOW_LIB_FILES) 0]
puts [exec python3 $::env(REVB_CONES) $::env(REVB_BASE_NETLIST) $::env(REVB_NETLIST) \
  $dir/database_nets.txt $slow_lib $dir/plan.txt > $dir/cones.txt 2>@1]
puts [exec tail -3 $dir/cones.txt]

set plan(flop) {}
set plan(cell) {}
set plan(connect) {}
set plan(rewire) {}
set plan(tie) {}
set plan(remove) {}
set plan(port) {}
set stream [open $dir/plan.txt]
while { [gets $stream line] >= 0 } {
  # Names hold backslashes, so the line is split on spaces, not read as a list
  set fields [split $line " "]
  lappend plan([lindex $fields 0]) [lrange $fields 1 end]
}
close $stream
if { [llength $plan(port)] } {
  utl::error FLW 80 "The patch changes output ports ([join $plan(port) { }]), which this stage does not edit"
}

# Record the block before the edit
# The route session counts the changed cells from the masters and places
# kept here.
set signatures [net_signatures]
set lengths [guide_lengths]
array set start_master {}
array set start_location {}
array set start_status {}
set physical [physical_masters]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set start_master($name) [[$inst getMaster] getName]
  set start_location($name) [$inst getLocation]
  set start_status($name) [$inst getPlacementStatus]
}
set stream [open $work/base_cells.tcl w]
foreach name [lsort [array names start_master]] {
  if { $start_master($name) ni $physical } {
    puts $stream [list set base_master($name) $start_master($name)]
    puts $stream [list set base_location($name) $start_location($name)]
  }
}
close $stream

# Cells that drove nothing before the edit are left alone by the sweep
proc drives_nothing { inst } {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      incr outputs
      set net [$iterm getNet]
      if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        return 0
      }
    }
  }
  return [expr { $outputs > 0 }]
}
array set idle_before {}
foreach inst [$block getInsts] {
  if { [drives_nothing $inst] } {
    set idle_before([$inst getName]) 1
  }
}

remove_fillers

# Open the incremental global route, which takes the edits from here on
global_route -start_incremental

# Resolve the plan's net references
proc find_net_named { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
proc find_inst_named { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  return $inst
}
proc pin_net { reference } {
  global block
  set slash [string last / $reference]
  set inst [find_inst_named [string range $reference 0 [expr { $slash - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 81 "No instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr { $slash + 1 }] end]]
  if { [$iterm getNet] == "NULL" } {
    set net [odb::dbNet_create $block "eco_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}
set tie_nets(0) ""
set tie_nets(1) ""
proc resolve { reference } {
  global block tie_nets
  set kind [lindex [split $reference :] 0]
  set name [string range $reference [expr { [string length $kind] + 1 }] end]
  switch $kind {
    db {
      set net [find_net_named $name]
      if { $net == "NULL" } {
        utl::error FLW 82 "Net $name is not in the database"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if { $bterm == "NULL" } {
        utl::error FLW 83 "No port $name"
      }
      return [$bterm getNet]
    }
    pin {
      return [pin_net $name]
    }
    new {
      set net [find_net_named $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    const {
      return [tie_net $name]
    }
  }
  utl::error FLW 84 "Unknown reference $reference"
}

# Give constants a tie cell of their own
proc tie_net { value } {
  global block db tie_nets
  if { $tie_nets($value) == "" } {
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] eco_tie_$value]
    set net [odb::dbNet_create $block eco_tie_${value}_net]
    [$tie findITerm [expr { $value ? "HI" : "LO" }]] connect $net
    set tie_nets($value) $net
  }
  return $tie_nets($value)
}

proc is_scan_input { iterm } {
  return [expr { [[$iterm getMTerm] getName] in {SCD SCE} && [is_scan_flop [$iterm getInst]] }]
}

proc keeps_net { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [is_scan_input $iterm] || [$master isSequential] || [$master isBlock] }]
}

# Find a load that keeps its net, behind any number of buffers
proc feeds_kept_load { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [keeps_net $iterm] } {
      return 1
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" && [feeds_kept_load $output] } {
        return 1
      }
    }
  }
  return 0
}

# Move the logic loads of dropped and substituted nets
# Registers, clock gates and macros keep theirs until their own pins are
# connected below, and scan inputs stay, since the chains are mended where
# flops go.
# A buffer that feeds such a load keeps its place, and only its logic loads
# move. The plan comes from the synthesized netlist, which has none of the
# flow's repair buffers, so a register or clock gate behind one of them must
# still see the old net. Moved whole, the repair buffer on data_valid gave
# tap_valid and the tap clock gates the feather's beat flag.
proc move_loads { from to } {
  set moved 0
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [keeps_net $iterm] } {
      continue
    }
    if { [is_buffer $inst] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" && [feeds_kept_load $output] } {
        incr moved [move_loads $output $to]
        continue
      }
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}
set removed_cells {}
set rewired 0
foreach item $plan(rewire) {
  lassign $item from to
  incr rewired [move_loads [resolve $from] [resolve $to]]
}
foreach item $plan(tie) {
  lassign $item pin value
  incr rewired [move_loads [pin_net $pin] [tie_net $value]]
}
puts "Moved $rewired loads to the revision-B muxes and ties"

proc cell_function { master_name } {
  regsub {_[0-9]+$} [string map {sky130_fd_sc_hd__ {}} $master_name] {} function
  return $function
}

# Release a spare, its tie and the tie's nets from dont_touch, and free its inputs
proc release_spare { spare } {
  global orphan_candidates
  set clock [$spare findITerm CLK]
  if { $clock != "NULL" && [$clock getNet] != "NULL" } {
    lappend orphan_candidates [$clock getNet]
  }
  $spare setDoNotTouch 0
  set tie [[ord::get_db_block] findInst [$spare getName]_tie]
  if { $tie != "NULL" } {
    $tie setDoNotTouch 0
    foreach iterm [$tie getITerms] {
      if { [$iterm getNet] != "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  foreach iterm [$spare getITerms] {
    if { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
      $iterm disconnect
    }
  }
}

# Create the new registers
# Scan flops take the place of the netlist's flops.
set scan_master(sky130_fd_sc_hd__dfrtp_1) sky130_fd_sc_hd__sdfrtp_1
set scan_master(sky130_fd_sc_hd__dfxtp_1) sky130_fd_sc_hd__sdfxtp_1
set scan_master(sky130_fd_sc_hd__edfxtp_1) sky130_fd_sc_hd__sedfxtp_1
set added {}
set flop_names {}
foreach item $plan(flop) {
  set connections [lassign $item name master_name]
  if { ![info exists scan_master($master_name)] } {
    utl::error FLW 87 "No scan flop for $master_name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master($master_name)] $name]
  lappend added $name
  foreach connection $connections {
    lassign [split $connection =] pin reference
    if { [string match clock:* $reference] } {
      set clock_source($name) [string range $reference 6 end]
      continue
    }
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend flop_names $name
}

# Create the new gates
foreach item $plan(cell) {
  set connections [lassign $item name master_name]
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 88 "No master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $name
  foreach connection $connections {
    lassign [split $connection =] pin reference
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# Move each substitution mux to the end of the buffer chain behind it
# A mux takes over the loads of a pair register, which hang behind a chain
# of repair buffers across the 800 um between the coordinate and issue
# stages. At the register, the mux put carry_valid and that chain ahead of
# the conflict logic. At the chain's end, the register drives its chain as
# before and the mux feeds only the logic, beside it.
proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc chain_end { net } {
  while { 1 } {
    set loads [input_loads $net]
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![is_buffer $inst] } {
      return $net
    }
    set output [[$inst findITerm X] getNet]
    if { $output == "NULL" || [$output getSigType] != "SIGNAL" } {
      return $net
    }
    set net $output
  }
}
set sunk_muxes {}
foreach item $plan(cell) {
  lassign $item name master_name
  if { ![string match eco_substitute_* $name] || ![string match *mux2* $master_name] } {
    continue
  }
  set mux [$block findInst $name]
  set output [[$mux findITerm X] getNet]
  set end [chain_end $output]
  if { $end == $output } {
    continue
  }
  set first [lindex [input_loads $output] 0]
  set source [[$mux findITerm A0] getNet]
  set loads [input_loads $end]
  $first disconnect
  $first connect $source
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$mux findITerm A0] disconnect
  [$mux findITerm A0] connect $end
  lappend sunk_muxes $name
}
puts "[llength $sunk_muxes] substitution muxes moved behind the buffer chains of their registers"

# Find the copies of each clock gate in other clock regions
# The clock tree stage copies a gate into every region where it has
# registers, and the copies are not in the synthesized netlist.
array set gate_copies {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*)_region_[0-9]+$} [$inst getName] - original] && [regexp {__s?dlclkp} [[$inst getMaster] getName]] } {
    lappend gate_copies($original) $inst
  }
}

# Feed the changed registers from their new cones
# A clock gate's copies take its new enable with it.
set copies_patched 0
foreach item $plan(connect) {
  lassign $item name pin reference
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 89 "Register $name is not in the database"
  }
  set cells [list $inst]
  if { [info exists gate_copies([$inst getName])] } {
    lappend cells {*}$gate_copies([$inst getName])
    incr copies_patched [llength $gate_copies([$inst getName])]
  }
  foreach cell $cells {
    set iterm [$cell findITerm $pin]
    $iterm disconnect
    $iterm connect [resolve $reference]
  }
}
puts "Patched [llength $plan(connect)] register pins and $copies_patched clock gate copies, [llength $plan(flop)] new registers, [llength $plan(cell)] new gates"

# Drive the base enable gates' loads from the revision-B enables
# A stall copy becomes !enable && !hold, and the base gate behind it makes
# !(stall || hold) of that, which is the revision-B enable again, because
# that enable is low while hold is set. The loads of such a base gate move
# to the enable net, and the gate drops out in the sweep, as does the stall
# cell once its other loads have. The two gates put two gate delays and a
# detour of 700 um on the conflict path to the clock gates.
proc buffer_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![is_buffer $driver] || [[$driver findITerm A] getNet] == "NULL" } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set bypassed {}
foreach item $plan(cell) {
  set name [lindex $item 0]
  if { ![string match eco_stall_* $name] } {
    continue
  }
  set stall [$block findInst $name]
  set enable [[$stall findITerm A] getNet]
  set hold [buffer_root [[$stall findITerm B] getNet]]
  set output [[$stall findITerm Y] getNet]
  foreach iterm [input_loads $output] {
    set gate [$iterm getInst]
    set other [$gate findITerm [expr { [[$iterm getMTerm] getName] == "A" ? "B" : "A" }]]
    if { ![regexp {__nor2_[0-9]+$} [[$gate getMaster] getName]] || $other == "NULL" || [$other getNet] == "NULL" \
      || [buffer_root [$other getNet]] != $hold } {
      continue
    }
    foreach load [input_loads [[$gate findITerm Y] getNet]] {
      $load disconnect
      $load connect $enable
    }
    lappend bypassed [$gate getName]
  }
  if { [llength [input_loads $output]] == 0 } {
    odb::dbInst_destroy $stall
  }
}
puts "[llength $bypassed] base enable gates bypassed by the revision-B enable: [join $bypassed { }]"

# Check that a load, or every load behind it through buffers, is dropped
# A repair buffer between two dropped registers is swept below.
proc feeds_dropped_only { iterm dropped } {
  set inst [$iterm getInst]
  if { [lsearch -exact $dropped [$inst getName]] >= 0 } {
    return 1
  }
  if { ![is_buffer $inst] } {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if { $output == "NULL" } {
    return 1
  }
  foreach load [$output getITerms] {
    if { [$load isInputSignal] && ![feeds_dropped_only $load $dropped] } {
      return 0
    }
  }
  return 1
}

# Take the dropped registers out of their chains and the block
set dropped {}
set orphan_candidates {}
foreach item $plan(remove) {
  lappend dropped [lindex $item 0]
}
foreach item $plan(remove) {
  set name [lindex $item 0]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 85 "Register $name is not in the database"
  }
  set previous [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  # A register that synthesis named anew drives the old output net, so
  # only the scan link of that net moves.
  if { $output != "NULL" } {
    set successor 0
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getInst] != $inst } {
        set successor 1
      }
    }
    foreach iterm [$output getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set scan_link [expr { [is_scan_input $iterm] || ([is_buffer [$iterm getInst]] && \
        [llength [scan_loads [[[$iterm getInst] findITerm X] getNet]]] > 0) }]
      if { $scan_link } {
        $iterm disconnect
        $iterm connect $previous
      } elseif { !$successor && ![feeds_dropped_only $iterm $dropped] } {
        utl::error FLW 86 "Dropped register $name still drives [[$iterm getInst] getName]"
      }
    }
  }
  lappend orphan_candidates [[flop_clock_pin $inst] getNet]
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}
puts "Removed [llength $removed_cells] registers"

# Sweep the logic that drives nothing now
# Dead gates are kept unconnected where they stand, and serve the new gates
# like spares, since a reused cell is neither added nor removed. Registers
# and buffers go.
set swept 0
set changed 1
array set reclaimed {}
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if { [info exists idle_before($name)] || [info exists reclaimed($name)] || $master_name in $physical \
      || [[$inst getMaster] isBlock] || [regexp {__(clkbuf|clkinv|clkdlybuf|s?dlclkp)} $master_name] } {
      continue
    }
    if { [drives_nothing $inst] } {
      if { [[$inst getMaster] isSequential] || [is_buffer $inst] || [regexp {__(conb|dlygate|dlymetal)} $master_name] } {
        lappend removed_cells $name
        odb::dbInst_destroy $inst
      } else {
        foreach iterm [$inst getITerms] {
          if { [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
            $iterm disconnect
          }
        }
        set reclaimed($name) 1
      }
      incr swept
      set changed 1
    }
  }
}
puts "Swept $swept cells of dead logic, [array size reclaimed] gates kept for reuse"

# Drop the new cells that the sweep left without loads
set kept {}
foreach name $added {
  if { [info exists reclaimed($name)] } {
    odb::dbInst_destroy [$block findInst $name]
    unset reclaimed($name)
    puts "New cell $name drives nothing and is dropped"
  } else {
    lappend kept $name
  }
}
set added $kept

# Place each new cell at the centre of its neighbours
proc neighbour_centre { inst limit } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $limit } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour != $inst && [$neighbour getPlacementStatus] != "NONE" } {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    return ""
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

# Find the cell beside which an anchored cell is placed
# A substitution cell takes over the loads of the net on its A0 (mux) or B1
# (beat flag) pin, so it goes beside that net's driver. At the centre of
# their neighbours, the muxes stood between the pair registers and the issue
# stage, and each base pair register (sdfxtp_1 or _2) then drove up to
# 1.8 ns edges into them. A new register loaded straight from another
# register (the carry registers) goes beside the cell that its output feeds,
# since its input has a cycle to spare and its output does not.
proc anchor_cell { inst } {
  global anchor_pin
  set name [$inst getName]
  if { ![info exists anchor_pin($name)] } {
    return ""
  }
  set iterm [$inst findITerm $anchor_pin($name)]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if { $cell != $inst && [$other isOutputSignal] != [$iterm isOutputSignal] \
      && [$cell getPlacementStatus] != "NONE" && [[$other getMTerm] getName] ni {SCD SCE} } {
      return $cell
    }
  }
  return ""
}
array set anchor_pin {}
foreach item $plan(cell) {
  lassign $item name master_name
  if { [string match eco_substitute_* $name] } {
    set anchor_pin($name) [expr { [string match *mux2* $master_name] ? "A0" : "B1" }]
  }
}
foreach item $plan(flop) {
  set name [lindex $item 0]
  foreach connection [lrange $item 2 end] {
    if { [regexp {^D=pin:.*/Q$} $connection] } {
      set anchor_pin($name) Q
    }
  }
}
# A mux behind a buffer chain goes beside the logic that it feeds
foreach name $sunk_muxes {
  set anchor_pin($name) X
}

proc place_new_cells { names } {
  global block
  set cells {}
  set anchored {}
  set waiting {}
  foreach name $names {
    set inst [$block findInst $name]
    if { [info exists ::anchor_pin($name)] } {
      lappend waiting $inst
    } else {
      lappend cells $inst
    }
  }
  # Anchors that are new cells themselves are placed first
  foreach pass {1 2} {
    set left {}
    foreach inst $waiting {
      set anchor [anchor_cell $inst]
      if { $anchor != "" } {
        $inst setLocation {*}[$anchor getLocation]
        $inst setPlacementStatus PLACED
        lappend anchored $inst
      } else {
        lappend left $inst
      }
    }
    set waiting $left
  }
  lappend cells {*}$waiting
  # Nets of more than 40 pins count only where a cell has no other neighbour
  foreach limit {40 40 40 100000 100000} {
    foreach inst $cells {
      set centre [neighbour_centre $inst $limit]
      if { $centre != "" } {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if { [$inst getPlacementStatus] == "NONE" } {
      utl::error FLW 90 "New cell [$inst getName] has no placed neighbour"
    }
  }
  puts "[llength $anchored] new cells placed beside their anchor, [llength $cells] at the centre of their neighbours"
}
foreach value {0 1} {
  if { [$block findInst eco_tie_$value] != "NULL" } {
    lappend added eco_tie_$value
  }
}
place_new_cells $added

# Hand new cells to free spares and dead gates of their function, nearest
# pairs first
# Spare flops are left out. A register that takes one gets the register's
# name, so the cell still counts as added, and the spare's leaf can lose its
# last sink. A reused cell is moved to the place of the cell that it serves
# (below), so it counts as moved instead of added and its wires stay short.
# Left where they stood, spares up to 600 um away gave the touched nets 0.4
# to 0.54 pF and missed setup by 36 ns.
array set spares {}
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^spare_[a-z]+_[0-9]+$} $name] && [[$inst getMaster] isSequential] } {
    lappend spare_flops $inst
  } elseif { [regexp {^spare_[a-z]+_[0-9]+$} $name] || [info exists reclaimed($name)] } {
    lappend spares([cell_function [[$inst getMaster] getName]]) $inst
  }
}
set reach [expr { round($::env(REVB_SPARE_REACH) * $dbu) }]
set pairs {}
foreach name $added {
  set inst [$block findInst $name]
  set function [cell_function [[$inst getMaster] getName]]
  if { ![info exists spares($function)] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach spare $spares($function) {
    lassign [$spare getLocation] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $distance <= $reach } {
      lappend pairs [list $distance $name [$spare getName]]
    }
  }
}
set used_spares {}
array set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance name spare_name
  if { [info exists taken($name)] || [info exists taken($spare_name)] } {
    continue
  }
  set taken($name) 1
  set taken($spare_name) 1
  set inst [$block findInst $name]
  set spare [$block findInst $spare_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  release_spare $spare
  foreach { pin net } $connections {
    [$spare findITerm $pin] connect $net
  }
  if { $name in $flop_names } {
    $spare rename $name
  } elseif { [info exists anchor_pin($name)] } {
    set anchor_pin($spare_name) $anchor_pin($name)
  }
  lappend used_spares "$spare_name $name"
  puts [format "Spare %s takes %s, %.1f um from its place" $spare_name $name [expr { double($distance) / $dbu }]]
}

# Take constants from the nearest spare tie instead of a new one
foreach value {0 1} {
  set tie [$block findInst eco_tie_$value]
  if { $tie == "NULL" } {
    continue
  }
  lassign [$tie getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    if { [regexp {^spare_[a-z]+_[0-9]+_tie$} [$inst getName]] } {
      lassign [$inst getLocation] sx sy
      set distance [expr { abs($sx - $x) + abs($sy - $y) }]
      if { $distance <= $reach && ($best == "" || $distance < [lindex $best 0]) } {
        set best [list $distance $inst]
      }
    }
  }
  if { $best == "" } {
    continue
  }
  set spare_tie [lindex $best 1]
  set pin [expr { $value ? "HI" : "LO" }]
  set output [$spare_tie findITerm $pin]
  $spare_tie setDoNotTouch 0
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block [$spare_tie getName]_$pin]
  }
  [$output getNet] setDoNotTouch 0
  set from [[$tie findITerm $pin] getNet]
  foreach iterm [$from getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect [$output getNet]
    }
  }
  odb::dbInst_destroy $tie
  set tie_nets($value) [$output getNet]
  puts [format "Spare tie %s gives constant %d, %.1f um from the new tie's place" [$spare_tie getName] $value \
    [expr { double([lindex $best 0]) / $dbu }]]
}

# Remove the spare ties and dead gates that serve nothing
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ([regexp {^spare_[a-z]+_[0-9]+_tie$} $name] && [drives_nothing $inst]) \
    || ([info exists reclaimed($name)] && ![info exists taken($name)]) } {
    lappend removed_cells $name
    odb::dbInst_destroy $inst
  }
}
set new_cells {}
foreach name $added {
  if { [$block findInst $name] != "NULL" } {
    lappend new_cells $name
  }
}
set added $new_cells
puts "[llength $used_spares] spares used, [llength $added] cells added"

# Place the new and reused cells beside their logic
set reused {}
foreach item $used_spares {
  lassign $item spare_name name
  if { [$block findInst $spare_name] != "NULL" } {
    lappend reused $spare_name
  }
}
place_new_cells [concat $added $reused]

# Copy the new registers that feed many loads
# carry_valid selects the 44 muxes that stand beside the pair registers,
# which spread across the coordinate stage. Behind buffers its edge still
# took 2 ns to reach them and began every failing path, so each group of
# its loads gets a copy of the register instead. A copy takes every input of
# its register but the clock and scan pins, which are connected below as for
# any new register.
# The register and its copies stand beside the driver of their shared D net,
# so the distance to each group is on a Q net, which starts at the clock
# edge. At the centres of their groups they spread the D net of carry_valid
# over 920 um (0.44 pF and a 4.2 ns edge at the end of the worst path).
foreach name $flop_names {
  set inst [$block findInst $name]
  set output [[$inst findITerm Q] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] - x y
      lappend points [list $x $y $iterm]
    }
  }
  if { [llength $points] <= $::env(REVB_FANOUT) } {
    continue
  }
  set groups [point_groups $points $::env(REVB_FANOUT)]
  set place [group_centre [lindex $groups 0]]
  set input [[$inst findITerm D] getNet]
  foreach iterm [expr { $input == "NULL" ? "" : [$input getITerms] }] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] != "NONE" } {
      set place [[$iterm getInst] getLocation]
    }
  }
  regexp {^([^$]*)(.*)$} $name - stem suffix
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] ${stem}_copy_$index$suffix]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { [$iterm isInputSignal] && $pin ni {CLK SCD SCE} && [$iterm getNet] != "NULL" } {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
    [$copy findITerm Q] connect $net
    foreach point $group {
      set load [lindex $point 2]
      $load disconnect
      $load connect $net
    }
    $copy setLocation {*}$place
    $copy setPlacementStatus PLACED
    set clock_source([$copy getName]) $clock_source($name)
    lappend flop_names [$copy getName]
    lappend added [$copy getName]
  }
  $inst setLocation {*}$place
  puts "Register $name feeds [llength $points] loads, now split over [llength $groups] registers at [lmap value $place { expr { $value / $dbu } }]"
}

set movable {}
foreach name [concat $added $reused] {
  lappend movable [$block findInst $name]
}
set new_flops {}
foreach name $flop_names {
  lappend new_flops [$block findInst $name]
}

# Take buffered nets from the nearest leaf of their buffer tree
# A new load on the root of the reset tree made the router take up that
# net across the block, and stop on reset pins far from the patch.
proc tree_nets { net } {
  global tree_of
  set name [$net getName]
  if { ![info exists tree_of($name)] } {
    set nets [list $net]
    for { set i 0 } { $i < [llength $nets] } { incr i } {
      foreach iterm [[lindex $nets $i] getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [is_buffer $inst] && ![regexp {clk} [[$inst getMaster] getName]] } {
          set output [[$inst findITerm X] getNet]
          if { $output != "NULL" && [lsearch -exact $nets $output] < 0 } {
            lappend nets $output
          }
        }
      }
    }
    set tree_of($name) $nets
  }
  return $tree_of($name)
}
array set tree_of {}
set retapped 0
set loaded_cells $added
foreach item $used_spares {
  lappend loaded_cells {*}$item
}
foreach name $loaded_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [find_inst_named $name]
  }
  if { $inst == "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [[$iterm getMTerm] getSigType] == "CLOCK" } {
      continue
    }
    set nets [tree_nets $net]
    if { [llength $nets] < 2 } {
      continue
    }
    set best ""
    foreach candidate $nets {
      foreach driver [$candidate getITerms] {
        if { [$driver isOutputSignal] } {
          lassign [[$driver getInst] getLocation] dx dy
          set distance [expr { abs($dx - $x) + abs($dy - $y) }]
          if { $best == "" || $distance < [lindex $best 0] } {
            set best [list $distance $candidate]
          }
        }
      }
    }
    if { $best != "" && [lindex $best 1] != $net } {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr retapped
    }
  }
}
puts "$retapped pins of new cells moved to the nearest leaf of their buffer tree"

# Clock the new registers from the nearest leaf of their clock
proc clock_root { net } {
  global clock_root_of
  set name [$net getName]
  if { [info exists clock_root_of($name)] } {
    return $clock_root_of($name)
  }
  set clock_root_of($name) ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set clock_root_of($name) port:[$bterm getName]
      return $clock_root_of($name)
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {dlclkp} $master] } {
        set clock_root_of($name) gate:[$inst getName]
      } elseif { [is_buffer $inst] || [regexp {__(clk)?inv} $master] } {
        set clock_root_of($name) [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  return $clock_root_of($name)
}
array set clock_root_of {}
set leaves {}
foreach inst [$block getInsts] {
  if { [is_scan_flop $inst] && [lsearch -exact $new_flops $inst] < 0 } {
    set pin [flop_clock_pin $inst]
    if { $pin != "NULL" && [$pin getNet] != "NULL" } {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y [$pin getNet] [clock_root [$pin getNet]] $inst]
    }
  }
}
proc nearest_leaf { inst root } {
  global leaves
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf lx ly net leaf_root flop
    if { $leaf_root != $root } {
      continue
    }
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net $flop]
    }
  }
  return $best
}
# Bring each new register near the sinks of its clock
# At the centre of its neighbours issue_single stood 760 um from every leaf
# of the issue clock, and that wire gave its clock pin a 328 ps edge at the
# typical corner. A register farther than REVB_LEAF_REACH from the nearest
# sink of its clock moves towards that sink to half that distance, so that
# the long wire is a data net.
set leaf_reach [expr { round($::env(REVB_LEAF_REACH) * $dbu) }]
foreach inst $new_flops {
  set best [nearest_leaf $inst $clock_source([$inst getName])]
  if { $best == "" || [lindex $best 0] <= $leaf_reach } {
    continue
  }
  lassign $best distance net flop
  lassign [$inst getLocation] x y
  lassign [$flop getLocation] fx fy
  set share [expr { 0.5 * $leaf_reach / $distance }]
  $inst setLocation [expr { round($fx + ($x - $fx) * $share) }] [expr { round($fy + ($y - $fy) * $share) }]
  puts [format "Register %s moves %.1f um towards the sinks of %s" [$inst getName] \
    [expr { (1.0 - $share) * $distance / $dbu }] [$net getName]]
}

# Give each leaf that lost all its sinks to the nearest new register of the
# same clock, so that no branch of the tree is left without sinks
set on_orphans {}
foreach net [lsort -unique $orphan_candidates] {
  if { $net == "NULL" } {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[[$iterm getInst] getMaster] isSequential] } {
      incr sinks
    }
  }
  if { $sinks || $driver == "" } {
    continue
  }
  set root [clock_root $net]
  lassign [$driver getLocation] x y
  set best ""
  foreach inst $new_flops {
    if { $clock_source([$inst getName]) != $root || [lsearch -exact $on_orphans $inst] >= 0 } {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $inst]
    }
  }
  if { $best == "" } {
    puts "Leaf [$net getName] ($root) has no new register of its clock"
    continue
  }
  set inst [lindex $best 1]
  [$inst findITerm CLK] connect $net
  lappend on_orphans $inst
  puts [format "Register %s takes the empty leaf %s (%s), %.1f um from its driver" [$inst getName] \
    [$net getName] $root [expr { double([lindex $best 0]) / $dbu }]]
}

foreach inst $new_flops {
  if { [lsearch -exact $on_orphans $inst] >= 0 } {
    continue
  }
  set root $clock_source([$inst getName])
  set best [nearest_leaf $inst $root]
  if { $best == "" } {
    utl::error FLW 91 "No leaf of $root for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  puts [format "Register %s on %s (%s), %.1f um from its nearest sink" [$inst getName] \
    [[lindex $best 1] getName] $root [expr { double([lindex $best 0]) / $dbu }]]
}

# Hang an unused spare flop on each leaf that is still without sinks
# A clock buffer that drives no sink leaves the tree, and the tree is
# frozen. The spare leaves a leaf only if that keeps another sink, and it
# stays where it is, so no clock cell is added, moved or resized.
proc sequential_sinks { net } {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      incr sinks
    }
  }
  return $sinks
}
set empty_leaves {}
foreach net [lsort -unique $orphan_candidates] {
  if { $net != "NULL" && [sequential_sinks $net] == 0 } {
    lappend empty_leaves $net
  }
}
foreach net $empty_leaves {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" } {
    continue
  }
  lassign [$driver getLocation] x y
  set best ""
  foreach spare $spare_flops {
    set clock [[flop_clock_pin $spare] getNet]
    if { $clock != "NULL" && [sequential_sinks $clock] < 2 } {
      continue
    }
    lassign [$spare getLocation] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $spare]
    }
  }
  if { $best == "" } {
    utl::warn FLW 96 "Leaf [$net getName] is left without sinks"
    continue
  }
  set spare [lindex $best 1]
  set pin [flop_clock_pin $spare]
  $spare setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  puts [format "Spare flop %s takes the empty leaf %s, %.1f um from its driver" [$spare getName] [$net getName] \
    [expr { double([lindex $best 0]) / $dbu }]]
}

# Count the flops of each chain
array set chain_of {}
set chain_length {}
set total_chains [expr { $::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_HCLK) }]
for { set index 0 } { $index < $total_chains } { incr index } {
  set length 0
  set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while { [llength $loads] == 1 && ![string match "*dbBTerm" [lindex $loads 0]] } {
    set flop [lindex $loads 0]
    set chain_of([$flop getName]) $index
    incr length
    set loads [scan_loads [[$flop findITerm Q] getNet]]
  }
  lappend chain_length $length
}
puts "Chains before the new registers: [join $chain_length { }] flops"

# Stitch each new register into the chain after a scan neighbour on the same
# clock, whose next link is a direct scan input
# The patch removes 30 registers from one chain, so a register takes the
# shortest chain among the links within REVB_CHAIN_REACH of its nearest
# one, which keeps the chains even.
set chain_reach [expr { round($::env(REVB_CHAIN_REACH) * $dbu) }]
foreach inst $new_flops {
  set root $clock_source([$inst getName])
  set domain [expr { [string match *hclk* $root] ? "hclk" : "clk" }]
  lassign [$inst getLocation] x y
  set links {}
  foreach leaf $leaves {
    lassign $leaf lx ly net leaf_root flop
    if { ![is_scan_flop $flop] || [string match spare_* [$flop getName]] || [source_port [flop_clock_pin $flop]] != $domain \
      || ![info exists chain_of([$flop getName])] } {
      continue
    }
    set next {}
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] == "SCD" && [is_scan_flop [$iterm getInst]] } {
        lappend next $iterm
      }
    }
    if { [llength $next] != 1 } {
      continue
    }
    lappend links [list [expr { abs($lx - $x) + abs($ly - $y) }] $flop [lindex $next 0]]
  }
  if { [llength $links] == 0 } {
    utl::error FLW 92 "No chain link near [$inst getName]"
  }
  set links [lsort -integer -index 0 $links]
  set limit [expr { [lindex $links 0 0] + $chain_reach }]
  set best ""
  foreach link $links {
    if { [lindex $link 0] > $limit } {
      break
    }
    set length [lindex $chain_length $chain_of([[lindex $link 1] getName])]
    if { $best == "" || $length < [lindex $best 0] } {
      set best [list $length {*}$link]
    }
  }
  lassign $best length distance flop next
  set chain $chain_of([$flop getName])
  set chain_of([$inst getName]) $chain
  lset chain_length $chain [expr { $length + 1 }]
  set output [$inst findITerm Q]
  $next disconnect
  $next connect [$output getNet]
  [$inst findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
  lappend leaves [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet] $root $inst]
}
check_scan_chains

# Buffer the new nets of many loads
# A new gate that feeds a whole bus (the carry registers' enable has 25
# loads) drives a net across the issue stage even at its largest size, so
# the loads of such a net are split into local groups, each behind a buffer.
set fanout_buffers {}
foreach name [concat $added $reused] {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if { $cell == "" } {
    continue
  }
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > $::env(REVB_FANOUT) } {
      lappend fanout_buffers {*}[split_fanout $net $::env(REVB_FANOUT) $::env(REVB_FANOUT_BUFFER)]
    }
  }
}
foreach name $fanout_buffers {
  lappend added $name
  lappend movable [$block findInst $name]
}
puts "[llength $fanout_buffers] buffers split the new nets of more than $::env(REVB_FANOUT) loads"

# Buffer the patched pins that hang on a distant base gate
# The patch gives out_data[0] the net of a blend gate 1,144 um away, and the
# stall reaches the coordinate stage on a base gate's net, and a base gate
# is never sized for the wire. A buffer beside the driver takes the wire,
# and the gate keeps its own short net. The farthest loads come first, and
# the buffers stop short of the cell budget, so that hold repair keeps a
# few cells.
array set own_cell {}
foreach name [concat $added $reused] {
  set own_cell($name) 1
}
set patched_pins {}
foreach item $plan(connect) {
  lassign $item name pin
  set cells [list [$block findInst $name]]
  if { [info exists gate_copies($name)] } {
    lappend cells {*}$gate_copies($name)
  }
  foreach cell $cells {
    lappend patched_pins [$cell findITerm $pin]
  }
}
foreach name [array names own_cell] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend patched_pins $iterm
    }
  }
}
set far {}
foreach iterm [lsort -unique $patched_pins] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver == "" || [info exists own_cell([$driver getName])] || [[$driver getMaster] isSequential] || \
    [string match *conb* [[$driver getMaster] getName]] } {
    continue
  }
  lassign [$driver getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $distance > $::env(REVB_FAR_LOAD) * $dbu } {
    lappend far [list $distance $iterm $driver]
  }
}
array set far_loads {}
set far_nets {}
foreach item [lsort -integer -decreasing -index 0 $far] {
  lassign $item distance iterm driver
  set name [[$iterm getNet] getName]
  if { ![info exists far_loads($name)] } {
    if { [llength $added] + [llength $far_nets] >= $::env(REVB_CELL_BUDGET) - $::env(REVB_CELL_RESERVE) } {
      continue
    }
    lappend far_nets $name
  }
  lappend far_loads($name) [list $iterm $driver $distance]
}
set far_buffers {}
foreach name $far_nets {
  set pins [lmap item $far_loads($name) { sta::find_pin [[lindex $item 0] getName] }]
  set driver [lindex $far_loads($name) 0 1]
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(REVB_FAR_BUFFER) -load_pins $pins \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name eco_far_ -net_name eco_far_net_]
  set inst [sta::sta_to_db_inst $buffer]
  lappend far_buffers [$inst getName]
  lappend added [$inst getName]
  lappend movable $inst
  puts [format "Net %s: %d patched pins up to %.0f um from %s, buffered beside it" $name [llength $pins] \
    [expr { double([lindex $far_loads($name) 0 2]) / $dbu }] [$driver getName]]
}
puts "[llength $far_buffers] buffers beside distant drivers of patched pins"

# Legalize the new cells with every other cell locked
foreach inst [$block getInsts] {
  if { [lsearch -exact $movable $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM} } {
    $inst setPlacementStatus LOCKED
  }
}
# Keep a site free beside the new cells and ties
# A tie cell abutting some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Only this stage's cells are padded, since the timing ECO's buffers share
# the eco_ prefix and stand where that stage placed them.
set padded {}
foreach name [concat $added $reused] {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if { $cell != "" } {
    lappend padded $cell
  }
}
if { [llength $padded] } {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists start_status($name)] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus $start_status($name)
  }
}
global_connect

# Size the cells of the touched nets to their loads
# The new cells come at the drive strength that synthesis gave them and the
# reused ones at their own, and the registers that now also feed the new
# cells drive longer nets. Placement parasitics serve here, since these nets
# have no wires yet.
estimate_parasitics -placement
array set new_registers {}
foreach name $flop_names {
  set new_registers($name) 1
}
set touched [changed_nets $signatures]
set sized [size_cells [concat [cells_on_nets $touched] $reused $added] $touched $::env(REVB_SLEW_TARGET) \
  $::env(REVB_SIZE_STEPS) 1]
puts "[llength $sized] cells of the touched nets sized"
legalize_cells [lmap name [concat $added $reused $sized] { $block findInst $name }]
estimate_parasitics -placement
lassign [touched_timing [changed_nets $signatures]] setup hold scan_hold misses pins
puts [format "Estimate on the touched nets: %d pins, setup %.3f ns, hold %.3f ns (%.3f ns with scan_en free), %d slew or capacitance misses" \
  [llength $pins] $setup $hold $scan_hold [llength $misses]]
report_touched_paths $pins $dir/touched_paths_placed.txt

# Keep the edited block before routing, so that its logic can be checked
# while the router runs
write_db $out/msc_placed.odb

# Take the wires off every net whose pins changed or moved
set rerouted [unroute_changed $signatures]

# Route again the nets whose wires cross a new cell
set crossing [unroute_crossing [lmap name [concat $added $reused $sized] { $block findInst $name }] $rerouted]
lappend rerouted {*}$crossing
puts "[llength $crossing] nets cross a new cell and are routed again"
puts "[llength $rerouted] nets to route again"

# Give the touched nets their guides
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
puts "[guide_detoured_nets $rerouted $lengths] detoured nets given the box of their pins as guide"

# Remove the nets left without pins
# They go only now, because the incremental global route keeps a pointer to
# every net that the edit touched, and stopped with a segmentation fault on
# nets destroyed before its end.
set empty 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "Removed $empty nets without pins"
set routed {}
foreach name $rerouted {
  if { [$block findNet $name] != "NULL" } {
    lappend routed $name
  }
}

# Hand the block to the route sessions
# Each detailed route runs in an openroad session of its own
# (eco/revision_b_route.tcl), because the router keeps state between routes
# of one session.
set revb_state(session) 1
set revb_state(marker_round) 0
set revb_state(size_round) 0
set revb_state(size_pending) 0
set revb_state(rerouted) $routed
set revb_state(added) $added
set revb_state(removed) $removed_cells
set revb_state(used_spares) $used_spares
set revb_state(registers) $flop_names
file delete -force $dir/drc.rpt
save_revb_session
puts "Saved the edited block, [llength $routed] nets to route"
