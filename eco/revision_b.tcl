# Revision-B functional ECO

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/eco_route.tcl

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
set dir $::env(BUILD_DIR)/reports/revision_b
file mkdir $out $dir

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
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
array set signature {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set signature([$net getName]) [net_signature $net]
  }
}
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

# Move the logic loads of dropped and substituted nets
# Registers, clock gates and macros keep theirs until their own pins are
# connected below, and scan inputs stay, since the chains are mended where
# flops go.
# A buffer on a scan link keeps its place, and its other loads move.
proc move_loads { from to } {
  set moved 0
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [is_scan_input $iterm] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    if { [is_buffer $inst] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" && [llength [scan_loads $output]] > 0 } {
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

# Find spares by function
array set spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]] } {
    regsub {_[0-9]+$} [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] {} function
    lappend spares($function) $inst
  }
}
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

# Feed the changed registers from their new cones
foreach item $plan(connect) {
  lassign $item name pin reference
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 89 "Register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [resolve $reference]
}
puts "Patched [llength $plan(connect)] register pins, [llength $plan(flop)] new registers, [llength $plan(cell)] new gates"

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
      } elseif { !$successor && [lsearch -exact $dropped [[$iterm getInst] getName]] < 0 } {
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
proc place_new_cells { names } {
  global block
  set cells {}
  foreach name $names {
    lappend cells [$block findInst $name]
  }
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
# last sink. Pairs further apart than REVB_SPARE_REACH are left, since the
# wire would cost more than the cell.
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

# Place the new cells again beside the spares
place_new_cells $added
set movable {}
foreach name $added {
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

# Stitch each new register into the chain after its nearest scan neighbour
# on the same clock, whose next link is a direct scan input.
foreach inst $new_flops {
  set root $clock_source([$inst getName])
  set domain [expr { [string match *hclk* $root] ? "hclk" : "clk" }]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf lx ly net leaf_root flop
    if { ![is_scan_flop $flop] || [string match spare_* [$flop getName]] || [source_port [flop_clock_pin $flop]] != $domain } {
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
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $flop [lindex $next 0]]
    }
  }
  if { $best == "" } {
    utl::error FLW 92 "No chain link near [$inst getName]"
  }
  lassign $best distance flop next
  set output [$inst findITerm Q]
  $next disconnect
  $next connect [$output getNet]
  [$inst findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
  lappend leaves [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet] $root $inst]
}
check_scan_chains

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
foreach name $added {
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

# Keep the edited block before routing, so that its logic can be checked
# while the router runs
write_db $out/msc_placed.odb

# Take the wires off every net whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists signature($name)] || $signature($name) != [net_signature $net] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}

# Route again the nets whose wires cross a new cell
set crossing [unroute_crossing [lmap name $added { $block findInst $name }] $rerouted]
lappend rerouted {*}$crossing
puts "[llength $crossing] nets cross a new cell and are routed again"
puts "[llength $rerouted] nets to route again"

# Route the touched nets
# The global route gives the edited nets new guides, and the detailed route
# keeps every other wire as it stands.
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
file delete -force $dir/drc.rpt
route_eco $dir revision_b $::env(REVB_ROUTE_ATTEMPTS) $::env(REVB_MARKER_ROUNDS)
set markers 0
if { [file exists $dir/drc.rpt] } {
  set markers [regexp -all -line {^\s*violation type} [exec cat $dir/drc.rpt]]
}
puts "Router markers after the ECO: $markers"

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
set rerouted $routed
puts "[llength $rerouted] nets routed again"

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_names $block

# Count what changed against the base block
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists start_master($name)] || [[$inst getMaster] getName] in $physical } {
    continue
  }
  if { [[$inst getMaster] getName] != $start_master($name) } {
    lappend resized $name
  }
  if { [$inst getLocation] != $start_location($name) } {
    lappend moved $name
  }
}
set stream [open $dir/eco_report.txt w]
puts $stream "cells_added [llength $added]"
puts $stream "cells_removed [llength $removed_cells]"
puts $stream "cells_resized [llength $resized]"
puts $stream "cells_moved [llength $moved]"
puts $stream "spares_used [llength $used_spares]"
puts $stream "nets_rerouted [llength $rerouted]"
puts $stream "router_markers $markers"
foreach name $added { puts $stream "added $name" }
foreach item $used_spares { puts $stream "spare $item" }
foreach name $removed_cells { puts $stream "removed $name" }
foreach name $resized { puts $stream "resized $name" }
foreach name $moved { puts $stream "moved $name" }
foreach name $rerouted { puts $stream "rerouted $name" }
close $stream
puts [exec head -7 $dir/eco_report.txt]

# Write the database, DEF and netlist
write_db $out/msc.odb
write_def $out/msc.def
write_verilog -remove_cells $physical $out/msc.v
puts "Wrote $out/msc.odb"
if { $markers > 0 } {
  utl::error FLW 94 "The router left $markers markers"
}

extract_corners $out/parasitics

# Check the touched nets
# The other nets keep their wires and their loads, so the stage judges the
# slack, slew and capacitance at the pins of the nets that it routed.
array set touched {}
foreach name $rerouted {
  set touched($name) 1
}
set pins {}
foreach net [get_nets *] {
  if { [info exists touched([[sta::sta_to_db_net $net] getName])] } {
    lappend pins {*}[get_pins -quiet -of_objects $net]
  }
}
array set touched_pin {}
set setup_worst 1e30
set hold_worst 1e30
foreach pin $pins {
  set touched_pin([get_full_name $pin]) 1
  foreach { property variable } { slack_max setup_worst slack_min hold_worst } {
    set slack [get_property $pin $property]
    if { $slack != "" && $slack < [set $variable] } {
      set $variable $slack
    }
  }
}
set limits [sta::with_output_to_variable report_check_types -max_slew -max_capacitance -violators]
set limit_misses 0
foreach line [split $limits \n] {
  regexp {^\s*(\S*)} $line match first
  if { [info exists touched_pin($first)] } {
    incr limit_misses
    puts "Touched pin over its limit: [string trim $line]"
  }
}
set stream [open $dir/eco_report.txt a]
puts $stream [format "touched_setup_ns %.3f" $setup_worst]
puts $stream [format "touched_hold_ns %.3f" $hold_worst]
puts $stream "touched_limit_misses $limit_misses"
close $stream
puts [format "Touched nets: %d pins, worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew or capacitance misses" \
  [llength $pins] $setup_worst $hold_worst $limit_misses]
report_stage revision_b
if { $setup_worst < 0 || $hold_worst < 0 || $limit_misses } {
  utl::error FLW 100 "Timing fails on the touched nets"
}
