# Utilization figures

if { ![info exists ::env(UTILIZATION_DBS)] || [llength $::env(UTILIZATION_DBS)] == 0 } {
  utl::error FLW 80 "UTILIZATION_DBS names no database"
}
foreach file $::env(UTILIZATION_DBS) {
  if { ![file exists $file] } {
    utl::error FLW 81 "No database at $file"
  }
}

# Sort every instance into a kind by its master
proc kind_of { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [string match spare_* [$inst getName]] } {
    return spare
  }
  foreach {kind pattern} {tap *__tapvpwrvgnd* fill *__fill_* decap *__decap_* diode *__diode_* \
    clock *__clkbuf_* clock *__clkdlybuf4s* clock *__clkinv*} {
    if { [string match $pattern $name] } {
      return $kind
    }
  }
  return logic
}

set kinds {logic clock spare diode tap macro decap fill}
puts [format "%-44s %10s %9s %9s %9s %9s %9s %9s %9s %9s %8s %8s" database core_um2 \
  logic clock spare diode tap macro decap fill util_pct cells_pct]
foreach file $::env(UTILIZATION_DBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  foreach kind $kinds {
    set area($kind) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind_of $inst]
    set area($kind) [expr { $area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

  # Count utilization as the floorplan does, with cells, taps and macros over
  # the core, and also the cells alone over the area that the macros leave.
  set used 0.0
  foreach kind {logic clock spare diode tap macro} {
    set used [expr { $used + $area($kind) }]
  }
  set cells [expr { $area(logic) + $area(clock) + $area(spare) + $area(diode) }]
  set line [format "%-44s %10.0f" [file tail [file dirname $file]]/[file tail $file] $core_area]
  foreach kind $kinds {
    append line [format " %9.0f" $area($kind)]
  }
  append line [format " %8.2f %8.2f" [expr { 100.0 * $used / $core_area }] \
    [expr { 100.0 * $cells / ($core_area - $area(macro)) }]]
  puts $line
  odb::dbDatabase_destroy $db
}
puts "Areas in um2. util_pct counts cells, taps and macros over the core; cells_pct counts cells alone over the core less the macros."
