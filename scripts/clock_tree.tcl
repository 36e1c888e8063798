# Clock tree figures

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/extract.tcl

set db_file [expr { [info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$::env(BUILD_DIR)/final/msc.odb" }]
if { ![file exists $db_file] } {
  utl::error FLW 60 "No database at $db_file"
}
set dir $::env(BUILD_DIR)/reports/clock_tree
file mkdir $dir
puts "clock_tree: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# Take parasitics from the wires, or from placement before routing
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
set ::clock_tree_built 1
load_timing
if { $routed } {
  puts "clock_tree: extracting parasitics at each corner"
  extract_corners $dir/parasitics
} else {
  puts "clock_tree: the database has no wires, so parasitics are estimated from placement"
  estimate_parasitics -placement
}

# Find the registers on port paths
# Clock, reset and test-control ports reach every register and carry no
# port budget of their own, so they are left out.
set quiet {clk hclk rst_n hresetn scan_en scan_mode}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $quiet } {
    continue
  }
  switch [get_property $port direction] {
    input { lappend data_inputs $port }
    output { lappend data_outputs $port }
  }
}
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if { ![get_property $pin is_port] } {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 50 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if { ![get_property $pin is_port] } {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_registers [lsort -unique $port_registers]
puts "clock_tree: [llength $port_registers] registers on port paths"

# Measure each clock at each corner
# The mean is taken over the flops alone, as the port budgets take it, and
# every SRAM clock pin and port register is compared with it.
proc is_sram { pin } {
  return [expr { [get_property [get_cells -of_objects $pin] ref_name] == $::env(SRAM_NAME) }]
}
set latencies [::clock_arrival::latencies]
set report [open $dir/clock_tree.txt w]
set failures 0
proc say { text } {
  global report
  puts $text
  puts $report $text
}
say [format "%-6s %-6s %7s %7s %7s %7s %7s %7s %7s" clock corner sinks min_ns mean_ns max_ns skew_ns sram_ns port_ns]
foreach clock {clk hclk} {
  if { ![dict exists $latencies $clock] } {
    utl::error FLW 61 "No register reached by $clock"
  }
  set period [get_property [get_clocks $clock] period]
  set bound [expr { max(0.03 * $period, 0.5) }]
  foreach corner $::env(CORNERS) {
    set flops {}
    set srams {}
    set ports {}
    dict for {pin corners} [dict get $latencies $clock] {
      set time [expr { [dict get $corners $corner] * 1e9 }]
      set inst [get_full_name [get_cells -of_objects $pin]]
      if { [is_sram $pin] } {
        lappend srams [list [get_full_name $pin] $time]
      } else {
        lappend flops $time
      }
      if { $inst in $port_registers } {
        lappend ports [list [get_full_name $pin] $time]
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$flops] / [llength $flops] }]
    set means($clock,$corner) $mean
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]

    # Find the worst SRAM pin and port register against the mean
    foreach kind {srams ports} {
      set worst($kind) 0.0
      set worst_pin($kind) "-"
      foreach item [set $kind] {
        lassign $item pin time
        if { abs($time - $mean) > abs($worst($kind)) } {
          set worst($kind) [expr { $time - $mean }]
          set worst_pin($kind) $pin
        }
        if { abs($time - $mean) > $bound } {
          puts $report [format "  over %.3f ns: %s at %+.3f ns" $bound $pin [expr { $time - $mean }]]
          incr failures
        }
      }
    }
    say [format "%-6s %-6s %7d %7.3f %7.3f %7.3f %7.3f %+7.3f %+7.3f" $clock $corner [llength $flops] \
      $low $mean $high [expr { $high - $low }] $worst(srams) $worst(ports)]
    say "  worst SRAM pin $worst_pin(srams), worst port register $worst_pin(ports)"
  }
}

# List every SRAM clock pin against the mean of its clock
say "SRAM clock pins against the mean (ns)"
dict for {pin corners} [dict get $latencies clk] {
  if { ![is_sram $pin] } {
    continue
  }
  set line [format "  %-45s" [get_full_name $pin]]
  foreach corner $::env(CORNERS) {
    append line [format " %s %+.3f" $corner [expr { [dict get $corners $corner] * 1e9 - $means(clk,$corner) }]]
  }
  say $line
}
close $report

if { $failures } {
  utl::error FLW 62 "$failures SRAM clock pins or port registers lie outside the bound of the mean arrival"
}
puts "clock_tree: PASS, figures in $dir/clock_tree.txt"
