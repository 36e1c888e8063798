# Simulation netlist from a placed database

read_db $::env(CHECK_DB)

# Drop taps, fillers and other cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "Wrote $::env(CHECK_NETLIST) without [llength $physical] physical-only masters"
