# ECO detailed route

# Route the nets that lost their wires, keeping every other wire
# Where the router stops at its start on a piece of old wire (DRT-1010, a
# non-orthogonal wire) or on a pin that a neighbour left without an access
# point (DRT-1231), the wires of those nets are taken off and the route is
# started again. The session must not have extracted parasitics before,
# because extraction reorders the wires in memory, and the router then reads
# them as diagonals and takes up every net again.
#
# The router leaves the wires that it did not lay itself in place, so a new
# wire that shorts with one of them is all that it can move. On the second
# closing run's block its markers stopped falling at 3,456 after the eighth
# round, and the later rounds took no time. After a route that leaves
# markers, every signal net of a marker loses its wires, and the route runs
# again, up to marker_rounds times.
proc route_eco { dir tag attempts marker_rounds } {
  set block [ord::get_db_block]
  set marker_round 0
  for { set attempt 1 } { 1 } { incr attempt } {
    set log $dir/detailed_route_${tag}_$attempt.txt
    set command "detailed_route -output_drc $dir/drc.rpt -verbose 1 -droute_end_iter $::env(DRT_END_ITERATION)"
    if { ![catch { tee -file $log $command } message] } {
      set nets [marker_nets $dir/drc.rpt]
      if { [llength $nets] == 0 } {
        return
      }
      if { $marker_round >= $marker_rounds || $attempt >= $attempts } {
        puts "The route leaves markers on [llength $nets] nets"
        return
      }
      incr marker_round
      puts "Taking the wires off [llength $nets] nets of the router's markers, round $marker_round"
      foreach net $nets {
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      continue
    }
    set broken [stopping_nets $log]
    if { $attempt >= $attempts || [llength $broken] == 0 } {
      utl::error FLW 58 "Detailed routing of the ECO failed: $message"
    }
    puts "Taking the wires off [llength $broken] nets that stopped the router: [join [lmap net $broken { $net getName }] { }]"
    foreach net $broken {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Find the nets that stopped the router at its start
proc stopping_nets { log } {
  set block [ord::get_db_block]
  set stream [open $log]
  set text [read $stream]
  close $stream
  set names {}
  foreach { match name } [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $text] {
    lappend names $name
  }
  foreach { match name } [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr { $slash - 1 }]]]]
    }
    if { $inst != "NULL" } {
      set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

# Find the signal nets of a marker report
proc marker_nets { report } {
  set block [ord::get_db_block]
  set nets {}
  array set by_name {}
  if { ![file exists $report] } {
    return $nets
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach { match name } [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net != "NULL" && ![$net isSpecial] } {
      set by_name([$net getName]) $net
    }
  }
  # By name, since the text of a handle holds the object's address
  foreach name [lsort [array names by_name]] {
    lappend nets $by_name($name)
  }
  return $nets
}

# Take the wires off the nets that cross the given cells on met1 or met2
# Pin access is worked out once for each kind of cell, not where the cell
# stands, so a kept wire over a new or resized cell's pins blocks their
# access points, and its shorts with them are left to the search rounds.
# Wires on higher layers leave the access points free. Returns the names of
# the nets, which keep their guides.
proc unroute_crossing { cells skip } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr { 2 * $dbu }]
  set grid [expr { 20 * $dbu }]
  array set cell_box {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr { [$box xMin] - $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    for { set gx [expr { $x0 / $grid }] } { $gx <= $x1 / $grid } { incr gx } {
      for { set gy [expr { $y0 / $grid }] } { $gy <= $y1 / $grid } { incr gy } {
        lappend cell_box($gx,$gy) [list $x0 $y0 $x1 $y1]
      }
    }
  }
  array set skipped {}
  foreach name $skip {
    set skipped($name) 1
  }
  set crossing {}
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire == "NULL" || [info exists skipped([$net getName])] } {
      continue
    }
    set hit 0
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { !$hit && [$paths getNextPath $path] } {
      while { !$hit && [$paths getNextShape $shape] } {
        set box [$shape cget -shape]
        if { [$box isVia] || [[$box getTechLayer] getRoutingLevel] > 2 } {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        for { set gx [expr { $bx0 / $grid }] } { !$hit && $gx <= $bx1 / $grid } { incr gx } {
          for { set gy [expr { $by0 / $grid }] } { !$hit && $gy <= $by1 / $grid } { incr gy } {
            if { ![info exists cell_box($gx,$gy)] } {
              continue
            }
            foreach cell $cell_box($gx,$gy) {
              lassign $cell x0 y0 x1 y1
              if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if { $hit } {
      odb::dbWire_destroy $wire
      lappend crossing [$net getName]
    }
  }
  return $crossing
}

# Find the input pins over the antenna rule in a check_antennas report
# Returns the net and the iterm of each pin with a violated ratio.
proc antenna_pins { report } {
  set block [ord::get_db_block]
  set pins {}
  if { ![file exists $report] } {
    return $pins
  }
  set stream [open $report]
  set net ""
  set iterm ""
  set violated 0
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^Net: (\S+)} $line - name] || [regexp {^\s+Pin:\s+(\S+)} $line - pin_name] } {
      if { $violated && $iterm != "NULL" && $iterm != "" } {
        lappend pins $net $iterm
      }
      set violated 0
      set iterm ""
    }
    if { [regexp {^Net: (\S+)} $line - name] } {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if { $net == "NULL" } {
        utl::error FLW 66 "Antenna net $name is not in the database"
      }
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line - pin_name] } {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr { $slash - 1 }]]
      set inst [$block findInst $inst_name]
      if { $inst == "NULL" } {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if { $inst == "NULL" } {
        utl::error FLW 67 "Antenna pin $pin_name is not in the database"
      }
      set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    } elseif { [string match *VIOLATED* $line] } {
      set violated 1
    }
  }
  close $stream
  if { $violated && $iterm != "NULL" && $iterm != "" } {
    lappend pins $net $iterm
  }
  return $pins
}

# Number the antenna diodes 1 to N again, in the order of their numbers
# The global router's repair names a new diode ANTENNA_ and the count of
# such instances plus one, and does not check that the name is free. Once
# an edit round has removed diodes from a buffered pin's net, the count lies
# below the highest number, the new name is taken, and the repair crashed
# on the instance it failed to create (the tenth closing run's fifth route
# session, 4 nets over the rule, 1,470 diodes numbered up to 1,475). Renaming
# in rising order never meets a taken name, since each number only falls.
proc close_diode_numbers { } {
  set block [ord::get_db_block]
  set numbered {}
  foreach inst [$block getInsts] {
    if { [regexp {^ANTENNA_([0-9]+)$} [$inst getName] - number] } {
      lappend numbered [list $number $inst]
    }
  }
  set next 0
  set renamed 0
  foreach item [lsort -integer -index 0 $numbered] {
    lassign $item number inst
    incr next
    if { $number != $next } {
      $inst rename ANTENNA_$next
      incr renamed
    }
  }
  puts "Antenna diodes: $next, $renamed of them numbered again"
}
