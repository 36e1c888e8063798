# Timing ECO checks

# Read setup in the functional mode
# Sign-off times setup with scan_en and scan_mode held at 0 in that mode and
# at the 40 ns period in the shift mode. With scan_en free at 12 ns, every
# scan enable pin missed setup (1,514 endpoints on the closing run's block),
# and the repair resized 241 cells and cloned 65 for paths that are never
# timed. Hold is read and repaired with scan_en free, which covers the shift
# paths as well.
proc functional_mode { on } {
  if { $on } {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
}

proc violations { } {
  functional_mode 1
  set setup [sta::worst_slack -max -corner slow]
  functional_mode 0
  return [list $setup [sta::worst_slack -min -corner fast] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
