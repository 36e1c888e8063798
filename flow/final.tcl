# Final views

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/extract.tcl

read_db [stage_db eco_fix]
set ::clock_tree_built 1
load_timing
read_sdc $::env(FLOW_DIR)/flow_exceptions.sdc
set block [ord::get_db_block]

# Check the routed block before writing it out
check_placement -verbose
check_power_grid -net VPWR
check_power_grid -net VGND
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 70 "$unrouted signal nets have no wires"
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected } {
  utl::error FLW 71 "$unconnected supply pins are on no net"
}
check_names $block

# Write the database, DEF and netlist
save_stage final
write_def $::env(BUILD_DIR)/final/msc.def

# The netlist leaves out taps, fill, decap and other cells without signal pins.
write_verilog -remove_cells [physical_masters] $::env(BUILD_DIR)/final/msc.v
puts "Wrote $::env(BUILD_DIR)/final/msc.v"

# Report the final figures
extract_corners $::env(BUILD_DIR)/final/parasitics
report_stage final
set dir $::env(BUILD_DIR)/reports/final
report_check_types -max_slew -max_capacitance -violators > $dir/electrical.txt
report_clock_skew -setup -scenes slow > $dir/clock_skew.txt
report_clock_skew -hold -scenes fast >> $dir/clock_skew.txt
check_antennas -report_file $dir/antennas.txt
