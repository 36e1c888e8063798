# Placement gate

source $::env(FLOW_DIR)/setup.tcl

set stage $::env(CI_STAGE)
set misses 0
proc miss { text } {
  global misses
  incr misses
  puts "MISS $text"
}

# Read the placed database and its constraints
# Every warning that the SDC raises is kept, so that a constraint matching
# nothing fails the gate instead of passing unnoticed.
read_db [stage_db $stage]
set log $::env(BUILD_DIR)/logs/ci_sdc.log
file delete -force $log
tee -file $log { load_timing }
set sdc_warnings [regexp -all -line {^\[WARNING (STA|ORD)-\d+\].*} [exec cat $log]]
if { $sdc_warnings } {
  foreach line [split [exec cat $log] "\n"] {
    if { [regexp {^\[WARNING (STA|ORD)-} $line] } {
      puts "  $line"
    }
  }
  miss "reading the SDC gave $sdc_warnings warnings"
} else {
  puts "pass SDC read without warnings"
}

# Check for unconstrained endpoints
set report $::env(BUILD_DIR)/logs/ci_check_setup.log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set setup_lines [llength [regexp -all -inline -line {^\S.*$} [exec cat $report]]]
if { $setup_lines } {
  puts [exec head -40 $report]
  miss "check_setup reported $setup_lines lines"
} else {
  puts "pass check_setup is clean"
}

# Check the macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    miss "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    miss "macro [$inst getName] lies outside the die"
  }
  if { [$inst getLocation] == {} || [lindex [$inst getLocation] 0] % 5 || [lindex [$inst getLocation] 1] % 5 } {
    miss "macro [$inst getName] is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [llength $macros] != 8 } {
  miss "found [llength $macros] macros, expected 8"
} else {
  puts "pass 8 macros placed inside the die without overlap"
}

# Check the cell placement once it is legal
if { $stage == "detail_place" } {
  if { [catch { check_placement -verbose } message] } {
    miss "check_placement: $message"
  } else {
    puts "pass check_placement is clean"
  }
}

# Check every supply pin and both nets
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected } {
  miss "$unconnected supply pins are on no net"
} else {
  puts "pass every supply pin is connected"
}
foreach net {VPWR VGND} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    miss "check_power_grid $net: $message"
  } else {
    puts "pass check_power_grid $net"
  }
}

if { $misses } {
  puts "Placement gate: $misses misses"
  exit 1
}
puts "Placement gate: PASS"
