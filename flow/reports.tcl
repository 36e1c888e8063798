# Stage reports

proc report_stage { stage } {
  set dir $::env(BUILD_DIR)/reports/$stage
  file mkdir $dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sum areas by kind
  set area(cell) 0.0
  set area(tap) 0.0
  set area(macro) 0.0
  set count(cell) 0
  set count(tap) 0
  set count(macro) 0
  set count(flop) 0
  set count(scan) 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isBlock] } {
      set kind macro
    } elseif { [$master getType] == "CORE_WELLTAP" } {
      set kind tap
    } else {
      set kind cell
      if { [regexp {__s?e?df} [$master getName]] } {
        incr count(flop)
      }
      if { [regexp {__se?df} [$master getName]] } {
        incr count(scan)
      }
    }
    set area($kind) [expr { $area($kind) + $size }]
    incr count($kind)
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  set utilization [expr { 100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core_area }]

  # Write the summary
  set summary [open $dir/summary.txt w]
  puts $summary "stage $stage"
  puts $summary [format "core_um %.2f %.2f" [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }]]
  puts $summary [format "core_area_um2 %.0f" $core_area]
  puts $summary "cells $count(cell)"
  puts $summary "flops $count(flop)"
  puts $summary "scan_flops $count(scan)"
  puts $summary "taps $count(tap)"
  puts $summary "macros $count(macro)"
  puts $summary [format "cell_area_um2 %.0f" $area(cell)]
  puts $summary [format "tap_area_um2 %.0f" $area(tap)]
  puts $summary [format "macro_area_um2 %.0f" $area(macro)]
  puts $summary [format "utilization_pct %.2f" $utilization]
  puts $summary [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
  puts $summary [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
  puts $summary [format "hold_wns_fast_ns %.3f" [sta::worst_slack -min -corner fast]]
  puts $summary [format "hold_tns_fast_ns %.3f" [sta::total_negative_slack -min -corner fast]]
  puts $summary "slew_violations [sta::max_slew_violation_count]"
  puts $summary "cap_violations [sta::max_capacitance_violation_count]"
  close $summary
  puts "Summary of $stage:"
  puts [exec cat $dir/summary.txt]

  # Report the worst paths
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock > $dir/setup_slow.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock > $dir/hold_fast.txt
  report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $dir/setup_slow_endpoints.txt
}
