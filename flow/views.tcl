# Hand-off views

set view $::env(VIEW)
set dir $::env(VIEWS_DIR)

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

proc read_text { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Names of the bits of a cell's ports, without the buses that hold them
proc port_bits { names } {
  set bits {}
  foreach name $names {
    if { [lsearch -glob $names "$name\\\[*"] < 0 } {
      lappend bits $name
    }
  }
  return [lsort $bits]
}

proc compare_pins { what names expected } {
  foreach name $expected {
    if { $name ni $names } {
      fail "$what has no pin $name"
    }
  }
  foreach name $names {
    if { $name ni $expected } {
      fail "$what has the extra pin $name"
    }
  }
  puts "$what: [llength $names] pins match"
}

# Run one step and fail on any warning it prints
proc quiet_step { what script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $failed } {
    fail "$what: $message"
  }
  if { [regexp -line {^.*(Warning|Error).*$} $text line] } {
    fail "$what: $line"
  }
}

# Open the final database for the writers
if { ![string match check_* $view] } {
  set from $::env(VIEWS_FROM)
  file mkdir $dir
  source $::env(FLOW_DIR)/setup.tcl
  read_db $from/msc.odb
  set ::clock_tree_built 1
}

switch $view {
  abstract {
    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $dir/msc.lef
  }
  netlist {
    # Write the netlists
    # The plain netlist leaves out every cell without signal pins. The
    # powered one keeps taps and decaps, which LVS counts, and drops fill.
    write_verilog -remove_cells [physical_masters] $dir/msc.v
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $dir/msc_power.v
  }
  sdc {
    # Write the constraints of one mode
    # The mode's SDC places its port budgets with helpers from outside the
    # project, and the timer writes every command back out resolved. The
    # parasitics are read first, so that the helpers pick their reference
    # registers on the extracted clock tree, one for both corners.
    set mode $::env(SDC_MODE)
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $from/parasitics/$corner.spef
    }
    read_sdc constraints/msc_$mode.sdc
    write_sdc -no_timestamp -digits 4 $dir/msc_$mode.sdc
  }
  liberty {
    # Write the timing model of one corner
    # The session holds one corner only, because with several loaded the
    # fast model takes the slow clock-to-output. The clock ports get a sharp
    # edge in place of the SDC's driving cell, whose delay would otherwise be
    # counted into every arc of the model. The model writer leaves out the
    # SDC's derates, so the model carries neither the OCV nor the SRAM derate.
    if { [llength $::env(CORNERS)] != 1 } {
      utl::error FLW 90 "A Liberty view needs one corner, not $::env(CORNERS)"
    }
    set corner $::env(CORNERS)
    set path $dir/msc_$corner.lib
    read_sdc $::env(VIEW_SDC)
    set_input_transition 0.0 [get_ports {clk hclk}]
    read_spef $from/parasitics/$corner.spef
    write_timing_model -library_name msc_$corner $path

    # Declare the supplies as power pins
    # The model gives VPWR and VGND as plain inputs, which a top-level
    # netlist without supplies would leave unconnected.
    set text [read_text $path]
    if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts] } {
      utl::error FLW 92 "$path gives no nominal voltage"
    }
    set supplies [list VPWR primary_power $volts VGND primary_ground 0]
    foreach { name type level } $supplies {
      set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set pg "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
      if { [regsub $pin $text $pg text] != 1 } {
        utl::error FLW 93 "$path has no plain pin $name to declare"
      }
      regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map ($name, $level);\n" text
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
  }
  check_abstract {
    # Read the abstract, the Liberty views and the powered netlist back
    set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(SRAM_LEF)
    read_lef $dir/msc.lef
    set master [[ord::get_db] findMaster msc]
    if { $master eq "NULL" } {
      fail "msc.lef holds no cell msc"
    }
    set signals {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        lappend supplies [$mterm getName]
      } else {
        lappend signals [$mterm getName]
      }
    }
    set signals [lsort $signals]
    compare_pins "msc.lef supplies" [lsort $supplies] {VGND VPWR}

    # Compare each Liberty view with the abstract
    foreach corner $::env(VIEW_CORNERS) {
      read_liberty $dir/msc_$corner.lib
      set names [lmap pin [get_lib_pins msc_$corner/msc/*] { get_property $pin name }]
      compare_pins msc_$corner.lib [port_bits $names] $signals
    }

    # Link the powered netlist against the kit's views
    foreach lib $::env(SLOW_LIB_FILES) {
      if { $lib ne $::env(SRAM_LIB) } {
        read_liberty $lib
      }
    }
    read_liberty $::env(SRAM_LIB_VIEW)
    read_verilog $dir/msc_power.v
    link_design msc
    set block [ord::get_db_block]
    set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
    compare_pins msc_power.v $ports [lsort [concat $signals $supplies]]
    set unpowered 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
          incr unpowered
        }
      }
    }
    if { $unpowered } {
      fail "msc_power.v leaves $unpowered supply pins open"
    }
    puts "msc_power.v: [llength [$block getInsts]] instances, every supply pin connected"
  }
  check_timing {
    # Time the netlist with the delivered SDC of one mode at one corner
    # This runs in OpenSTA from the views folder, with no file of this
    # project and nothing of the sign-off's on hand.
    set mode $::env(SDC_MODE)
    set corner $::env(VIEW_CORNER)
    set sdc $dir/msc_$mode.sdc
    if { [regexp -line {^\s*(source|proc|package|namespace)\M.*$} [read_text $sdc] line] } {
      fail "msc_$mode.sdc needs more than itself: $line"
    }

    # Load the kit's cells and the SRAM, then the delivered views
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if { $lib ne $::env(SRAM_LIB) } {
        read_liberty $lib
      }
    }
    read_liberty $::env(SRAM_LIB_VIEW)
    quiet_step msc_$corner.lib { read_liberty $dir/msc_$corner.lib }
    quiet_step msc.v {
      read_verilog $dir/msc.v
      link_design msc
    }
    quiet_step msc_$mode.sdc { read_sdc $sdc }
    quiet_step msc_$corner.spef { read_spef $dir/msc_$corner.spef }

    # Collect the ports that the timer holds a delay or a bound for
    set effective $dir/logs/effective_${mode}_$corner.sdc
    write_sdc -no_timestamp $effective
    set bound {}
    foreach line [split [string map [list "\\\n" " "] [read_text $effective]] \n] {
      if { [regexp {^set_(input_delay|output_delay|max_delay)\M} $line] } {
        foreach { - names } [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
          foreach name $names {
            dict set bound $name 1
          }
        }
      }
    }

    # Check every port
    # A port is constrained when it is a clock source or a case holds it.
    # Any other port needs a delay or a bound, and a timed path as well
    # unless nothing inside is connected to it.
    set sources {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
      }
    }
    set counts {clock 0 case 0 timed 0 open 0}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if { $name in $sources } {
        dict incr counts clock
        continue
      }
      if { [sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} } {
        dict incr counts case
        continue
      }
      if { ![dict exists $bound $name] } {
        fail "msc_$mode.sdc sets no delay or bound on the port $name"
      }
      if { ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] } {
        dict incr counts open
        continue
      }
      if { [get_property $port direction] eq "input" } {
        set paths [find_timing_paths -from $port -path_delay min_max]
      } else {
        set paths [find_timing_paths -to $port -path_delay min_max]
      }
      if { ![llength $paths] } {
        fail "msc_$mode.sdc leaves the port $name without a timed path"
      }
      dict incr counts timed
    }
    puts "msc_$mode.sdc: every port constrained ([dict get $counts clock] clocks,\
      [dict get $counts case] held by a case, [dict get $counts timed] timed,\
      [dict get $counts open] connected to nothing)"

    # Check the endpoints and report the worst slack
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $dir/logs/check_setup_${mode}_$corner.txt
    set findings [string trim [read_text $dir/logs/check_setup_${mode}_$corner.txt]]
    if { $findings ne "" } {
      fail "check_setup in $mode at $corner: [lindex [split $findings \n] 0]"
    }
    puts "check_setup in $mode at $corner: no finding"
    puts "Slack in $mode at $corner:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
  default {
    fail "unknown view $view"
  }
}
puts "Done: $view"
