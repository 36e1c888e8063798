# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl

read_db [stage_db pdn]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by its scan twin
# The twins carry two more pins, which dbInst swapMaster refuses, so each flop
# is rebuilt under its own name with its connections copied.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || ![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] - base] } {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if { $twin == "NULL" } {
    lappend kept [$master getName]
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
if { [llength $kept] > 0 } {
  utl::error FLW 10 "No scan twin for [lsort -unique $kept]"
}

global_connect

load_timing
save_stage scan
report_stage scan
