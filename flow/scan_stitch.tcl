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

  # Order each domain in a serpentine over bands of rows, then cut it into chains
  set band [expr { 20 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
  set chains {}
  foreach {domain count first} [list clk $::env(SCAN_CHAINS_CLK) 0 hclk $::env(SCAN_CHAINS_HCLK) $::env(SCAN_CHAINS_CLK)] {
    set keyed {}
    foreach inst $flops($domain) {
      lassign [$inst getLocation] x y
      set row [expr { $y / $band }]
      set key [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 $keyed] {
      lappend ordered $item
    }
    set ordered [lsort -integer -index 0 $ordered]
    set total [llength $ordered]
    for { set i 0 } { $i < $count } { incr i } {
      set begin [expr { $i * $total / $count }]
      set end [expr { ($i + 1) * $total / $count - 1 }]
      set chain {}
      foreach item [lrange $ordered $begin $end] {
        lappend chain [lindex $item 2]
      }
      lappend chains [expr { $first + $i }] $chain
    }
  }

  foreach {index chain} $chains {
    # Keep a synchronizer first stage away from the chain end
    set last [expr { [llength $chain] - 1 }]
    for { set i $last } { $i >= 0 } { incr i -1 } {
      if { ![string match $::env(SCAN_END_EXCLUDE) [[lindex $chain $i] getName]] } {
        break
      }
    }
    if { $i < 0 } {
      utl::error FLW 21 "Scan chain $index holds only synchronizer first stages"
    }
    set tail [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $tail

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
      set last $load
      set loads [scan_loads [[$load findITerm Q] getNet]]
    }
    if { $last != "" && [string match $::env(SCAN_END_EXCLUDE) [$last getName]] } {
      puts "Scan chain $index ends on synchronizer stage [$last getName]"
      incr errors
    }
    puts "Scan chain $index on $domain: $length flops"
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
