# Scan chain stitching

proc is_scan_flop { inst } {
  return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

proc is_buffer { inst } {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# Trace a pin back to its input port through buffers, inverters and clock gates
proc source_port { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {dlclkp} $master] } {
      return [source_port [$inst findITerm CLK]]
    }
    if { [is_buffer $inst] || [regexp {__(clk)?inv} $master] } {
      return [source_port [$inst findITerm A]]
    }
  }
  return ""
}

proc flop_clock_pin { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" } {
    set pin [$inst findITerm CLK_N]
  }
  return $pin
}

# Find the scan inputs and ports that a net reaches through buffers
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SCD" } {
      lappend loads $inst
    } elseif { [is_buffer $inst] } {
      set output [$inst findITerm X]
      if { [$output getNet] != "NULL" } {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match "scan_out*" [$bterm getName]] } {
      lappend loads $bterm
    }
  }
  return $loads
}

proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc bterm_center { bterm } {
  return [box_center [$bterm getBBox]]
}

proc mean_point { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { double($sum_x) / [llength $points] }] [expr { double($sum_y) / [llength $points] }]]
}

proc point_angle { x y apex_x apex_y inward_x inward_y } {
  set dx [expr { $x - $apex_x }]
  set dy [expr { $y - $apex_y }]
  return [expr { atan2($inward_x * $dy - $inward_y * $dx, $inward_x * $dx + $inward_y * $dy) }]
}

proc sort_by_angle { insts apex_x apex_y inward_x inward_y } {
  set keyed {}
  foreach inst $insts {
    lassign [box_center [$inst getBBox]] x y
    lappend keyed [list [point_angle $x $y $apex_x $apex_y $inward_x $inward_y] $inst]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc pin_distance { inst x y } {
  lassign [box_center [$inst getBBox]] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

# Walk a wedge from its inner band outwards, turning in every band, and
# start at the end of the inner band that lies nearer the pin
proc serpentine { keyed pin_x pin_y } {
  set walk {}
  array set rings {}
  foreach item $keyed {
    lappend rings([lindex $item 1]) $item
  }
  set turn 0
  set ring_list [lsort -integer [array names rings]]
  if { [llength $ring_list] > 0 } {
    set inner $rings([lindex $ring_list 0])
    set turn [expr { [pin_distance [lindex $inner end 2] $pin_x $pin_y]
                     < [pin_distance [lindex $inner 0 2] $pin_x $pin_y] }]
  }
  foreach ring $ring_list {
    set items $rings($ring)
    if { $turn } {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend walk [lindex $item 2]
    }
    set turn [expr { !$turn }]
  }
  return $walk
}

proc stitch_scan_chains { } {
  set block [ord::get_db_block]

  # Sort scan flops by clock domain
  set flops(clk) {}
  set flops(hclk) {}
  foreach inst [$block getInsts] {
    if { ![is_scan_flop $inst] } {
      continue
    }
    set root [source_port [flop_clock_pin $inst]]
    if { ![info exists flops($root)] } {
      utl::error FLW 20 "Scan flop [$inst getName] is clocked from '$root', not clk or hclk"
    }
    lappend flops($root) $inst
  }
  puts "Scan flops: [llength $flops(clk)] on clk, [llength $flops(hclk)] on hclk"

  # Order each domain out from its pins and back
  # Each chain starts and ends on the flops nearest its pins. The other flops
  # are cut into wedges of equal count by their angle around the middle of
  # the domain's scan pins, two wedges a chain, and a chain runs out through
  # one wedge and back through the other in a serpentine over bands of 20
  # rows. The angle is counted from the direction towards the core's centre,
  # so the seam between the first and the last wedge points out of the core.
  set band [expr { 20 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  lassign [box_center [$block getCoreArea]] center_x center_y
  set chains {}
  foreach {domain count first} [list clk $::env(SCAN_CHAINS_CLK) 0 hclk $::env(SCAN_CHAINS_HCLK) $::env(SCAN_CHAINS_CLK)] {
    set indices {}
    set pins(in) {}
    set pins(out) {}
    for { set index $first } { $index < $first + $count } { incr index } {
      lappend indices $index
      lappend pins(in) [bterm_center [$block findBTerm "scan_in\[$index\]"]]
      lappend pins(out) [bterm_center [$block findBTerm "scan_out\[$index\]"]]
    }
    lassign [mean_point [concat $pins(in) $pins(out)]] apex_x apex_y
    set inward_x [expr { $center_x - $apex_x }]
    set inward_y [expr { $center_y - $apex_y }]

    # Pick the chain ends nearest the pins
    # The last flops are picked first, because the scan_out budgets hold in
    # the functional mode. A chain never ends on a synchronizer's first
    # stage, whose output may be metastable.
    set free $flops($domain)
    foreach kind {out in} {
      lassign [mean_point $pins($kind)] x y
      set keyed {}
      foreach inst $free {
        lappend keyed [list [pin_distance $inst $x $y] $inst]
      }
      set ends($kind) {}
      set free {}
      foreach item [lsort -real -index 0 $keyed] {
        set inst [lindex $item 1]
        if { [llength $ends($kind)] < $count
             && !($kind == "out" && [string match $::env(SCAN_END_EXCLUDE) [$inst getName]]) } {
          lappend ends($kind) $inst
        } else {
          lappend free $inst
        }
      }
      if { [llength $ends($kind)] < $count } {
        utl::error FLW 21 "Domain $domain has too few flops for the ends of $count scan chains"
      }
      set ends($kind) [sort_by_angle $ends($kind) $apex_x $apex_y $inward_x $inward_y]
    }

    # Sort the other flops by angle
    set keyed {}
    foreach inst $free {
      lassign [box_center [$inst getBBox]] x y
      set ring [expr { int(hypot($x - $apex_x, $y - $apex_y) / $band) }]
      lappend keyed [list [point_angle $x $y $apex_x $apex_y $inward_x $inward_y] $ring $inst]
    }
    set keyed [lsort -real -index 0 $keyed]

    # Give wedges and ends to the chains in the order of their pins along the edge
    set order {}
    foreach index $indices in $pins(in) out $pins(out) {
      lassign $in in_x in_y
      lassign $out out_x out_y
      set in_side [expr { $inward_x * ($in_y - $apex_y) - $inward_y * ($in_x - $apex_x) }]
      set out_side [expr { $inward_x * ($out_y - $apex_y) - $inward_y * ($out_x - $apex_x) }]
      lappend order [list $index [expr { $in_side + $out_side }] [expr { $in_side > $out_side }]]
    }
    set total [llength $keyed]
    set i 0
    foreach item [lsort -real -index 1 $order] {
      lassign $item index - reverse
      set head [lindex $ends(in) $i]
      set tail [lindex $ends(out) $i]
      set begin [expr { $i * $total / $count }]
      set end [expr { ($i + 1) * $total / $count - 1 }]
      set middle [expr { ($begin + $end + 1) / 2 }]
      set wedges [list [lrange $keyed $begin [expr { $middle - 1 }]] [lrange $keyed $middle $end]]
      if { $reverse } {
        set wedges [lreverse $wedges]
      }
      set outward [serpentine [lindex $wedges 0] {*}[box_center [$head getBBox]]]
      set back [serpentine [lindex $wedges 1] {*}[box_center [$tail getBBox]]]
      lappend chains $index [concat [list $head] $outward [lreverse $back] [list $tail]]
      incr i
    }
  }

  foreach {index chain} $chains {
    # Link scan_in, each flop and scan_out
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      if { [$output getNet] == "NULL" } {
        set net [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
        $output connect $net
      }
      set previous [$output getNet]
    }
    connect_scan_out $index $previous
    puts "Scan chain $index: [llength $chain] flops"
  }
}

# Move scan_out from its tie to the chain end, through the port buffer if it has one
proc connect_scan_out { index net } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set target ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [is_buffer $driver] } {
        set target [$driver findITerm A]
      } else {
        set target $port
      }
    }
  }
  if { $target == "" } {
    utl::error FLW 22 "scan_out\[$index\] has no driver to replace"
  }

  set tie_net [$target getNet]
  $target disconnect
  $target connect $net

  # Remove ties that drive nothing now
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "sky130_fd_sc_hd__conb_1" } {
      set used 0
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [llength [[$output getNet] getITerms]] > 1 } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $inst
      }
    }
  }
  if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbNet_destroy $tie_net
  }
}

# Walk every chain from scan_in to scan_out and check its flops
proc check_scan_chains { } {
  set block [ord::get_db_block]
  set total_chains [expr { $::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_HCLK) }]
  set errors 0
  set seen 0
  for { set index 0 } { $index < $total_chains } { incr index } {
    set domain [expr { $index < $::env(SCAN_CHAINS_CLK) ? "clk" : "hclk" }]
    set loads [scan_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set length 0
    set head ""
    set last ""
    while { 1 } {
      if { [llength $loads] != 1 } {
        puts "Scan chain $index: [llength $loads] loads after $length flops"
        incr errors
        break
      }
      set load [lindex $loads 0]
      if { [string match "*dbBTerm" $load] } {
        if { [$load getName] != "scan_out\[$index\]" } {
          puts "Scan chain $index ends on [$load getName]"
          incr errors
        }
        break
      }
      incr length
      if { [source_port [flop_clock_pin $load]] != $domain } {
        puts "Scan chain $index: [$load getName] is not on $domain"
        incr errors
      }
      if { [source_port [$load findITerm SCE]] != "scan_en" } {
        puts "Scan chain $index: [$load getName] has no scan enable"
        incr errors
      }
      if { $head == "" } {
        set head $load
      }
      set last $load
      set loads [scan_loads [[$load findITerm Q] getNet]]
    }
    if { $last != "" && [string match $::env(SCAN_END_EXCLUDE) [$last getName]] } {
      puts "Scan chain $index ends on synchronizer stage [$last getName]"
      incr errors
    }
    set ends ""
    if { $last != "" } {
      set dbu [$block getDbUnitsPerMicron]
      lassign [bterm_center [$block findBTerm "scan_in\[$index\]"]] in_x in_y
      lassign [bterm_center [$block findBTerm "scan_out\[$index\]"]] out_x out_y
      set ends [format ", first %.0f um from scan_in, last %s %.0f um from scan_out" \
        [expr { double([pin_distance $head $in_x $in_y]) / $dbu }] [$last getName] \
        [expr { double([pin_distance $last $out_x $out_y]) / $dbu }]]
    }
    puts "Scan chain $index on $domain: $length flops$ends"
    incr seen $length
  }

  # Count every scan flop but the spares, which belong to no chain
  set flops 0
  foreach inst [$block getInsts] {
    if { [is_scan_flop $inst] && ![string match spare_* [$inst getName]] } {
      incr flops
    }
  }
  if { $seen != $flops } {
    puts "Scan chains hold $seen of $flops scan flops"
    incr errors
  }
  if { $errors > 0 } {
    utl::error FLW 23 "Scan chain check found $errors errors"
  }
  puts "Scan chains checked: $seen flops in $total_chains chains"
}
