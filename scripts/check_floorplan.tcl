# Floorplan and scan check

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set placed_db [setting PLACED_DB build/msc/global_place/msc.odb]
set floorplan_db [setting FLOORPLAN_DB build/msc/floorplan/msc.odb]
set flow_config [setting FLOW_CONFIG flow/config.mk]

set passed 0
set missed 0

proc report {name ok detail} {
    if {$ok} {
        incr ::passed
        puts [format "  pass  %-22s %s" $name $detail]
    } else {
        incr ::missed
        puts [format "  MISS  %-22s %s" $name $detail]
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 0.005 && $ax1 > $bx0 + 0.005 && $ay0 < $by1 - 0.005 && $ay1 > $by0 + 0.005}]
}

proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
    return [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
}

proc flow_setting {name} {
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??:?=\\s*(\\S+)" $::flow_text -> value]} {
        return ""
    }
    return $value
}

proc numeric {name} {
    set value [flow_setting $name]
    return [expr {[string is double -strict $value] ? $value : -1}]
}

# Read the placed database
puts "floorplan check: $placed_db"
if {![file exists $placed_db]} {
    puts "  MISS  database               $placed_db does not exist"
    exit 1
}
read_db $placed_db
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Check the flow settings
puts "flow settings: $flow_config"
set flow_text ""
if {[file exists $flow_config]} {
    set stream [open $flow_config]
    set flow_text [read $stream]
    close $stream
}
report config_read [expr {$flow_text ne ""}] "$flow_config [expr {$flow_text ne "" ? "read" : "missing or empty"}]"
set set_aspect [expr {[numeric CORE_HEIGHT] > 0 ? [numeric CORE_WIDTH] / [numeric CORE_HEIGHT] : 0}]
report core_size [expr {abs($set_aspect / 1.25 - 1.0) <= 0.01}] \
    "CORE_WIDTH x CORE_HEIGHT = [flow_setting CORE_WIDTH] x [flow_setting CORE_HEIGHT] um (1.25:1 within 1%)"
report macro_channel [expr {[numeric MACRO_CHANNEL] >= 60}] "MACRO_CHANNEL = [flow_setting MACRO_CHANNEL] um (at least 60)"
report macro_edge_channel [expr {[numeric MACRO_EDGE_CHANNEL] > 0}] "MACRO_EDGE_CHANNEL = [flow_setting MACRO_EDGE_CHANNEL] um"
report macro_halo [expr {[numeric MACRO_HALO] > 0}] "MACRO_HALO = [flow_setting MACRO_HALO] um"
report scan_chains [expr {[numeric SCAN_CHAINS_CLK] == 8 && [numeric SCAN_CHAINS_HCLK] == 1}] \
    "SCAN_CHAINS_CLK = [flow_setting SCAN_CHAINS_CLK], SCAN_CHAINS_HCLK = [flow_setting SCAN_CHAINS_HCLK] (8 and 1)"

# Check the core outline
puts "outline"
set aspect [expr {$core_width / $core_height}]
report aspect [expr {abs($aspect / 1.25 - 1.0) <= 0.01}] \
    [format "core %.1f x %.1f um, %.3f:1 (1.25:1 within 1%%)" $core_width $core_height $aspect]

# Measure utilization at the floorplan
# The floorplan is read into a second database so that the placed one stays
# loaded.
if {[file exists $floorplan_db]} {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_db
    set floorplan_utilization [utilization [[$floorplan getChip] getBlock]]
    report utilization [expr {abs($floorplan_utilization - 48.0) <= 1.0}] \
        [format "%.1f%% of the core at the floorplan (48%% within 1 point)" $floorplan_utilization]
} else {
    report utilization 0 "$floorplan_db does not exist"
}
puts [format "  note  %.1f%% of the core after placement" [utilization $block]]

# Find the macros
puts "macros"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
report macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros (8)"

set outside {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
        || $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend outside [plain_name $inst]
    }
}
report macro_placed [expr {![llength $outside]}] "unplaced or outside the core: [llength $outside] $outside"

set roles [dict create tile {} reference {} grid {}]
foreach inst $macros {
    if {[regexp {(tile|reference|grid)_bank\[(\d+)\]} [plain_name $inst] -> role]} {
        dict lappend roles $role $inst
    }
}
set role_counts [list [llength [dict get $roles tile]] [llength [dict get $roles reference]] [llength [dict get $roles grid]]]
report macro_roles [expr {$role_counts eq {4 2 2}}] "tile, reference and grid banks: $role_counts (4 2 2)"

proc centre {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Give the mean offset of a group of pins from the macro centre
proc pin_offset {inst pattern} {
    lassign [centre $inst] centre_x centre_y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2 - $centre_x}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2 - $centre_y}]
        incr count
    }
    if {!$count} {
        return {0 0}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc sign {value} {
    return [expr {$value > 0 ? 1 : ($value < 0 ? -1 : 0)}]
}

# Check the tile banks
# Port 1 has its read data on one edge and its select on the next, and both
# must face the centre of the 2 x 2 block.
set tile_x 0.0
set tile_y 0.0
foreach inst [dict get $roles tile] {
    lassign [centre $inst] x y
    set tile_x [expr {$tile_x + $x / 4}]
    set tile_y [expr {$tile_y + $y / 4}]
}
set planned [dict create south-west R0 south-east MY north-west MX north-east R180]
foreach inst [dict get $roles tile] {
    lassign [centre $inst] x y
    set quadrant [expr {$y < $tile_y ? "south" : "north"}]-[expr {$x < $tile_x ? "west" : "east"}]
    set orient [$inst getOrient]
    set expected [dict get $planned $quadrant]
    lassign [pin_offset $inst dout1*] - data_dy
    lassign [pin_offset $inst csb1] select_dx -
    set inward [expr {[sign $data_dy] == [sign [expr {$tile_y - $y}]] && [sign $select_dx] == [sign [expr {$tile_x - $x}]]}]
    report "orient [plain_name $inst]" [expr {$orient eq $expected && $inward}] \
        "$quadrant $orient (plan $expected), port 1 [expr {$inward ? "faces" : "does not face"}] the central channel"
}

# Check the reference banks
# Each sits in a west corner with port 1 facing the middle of the west side,
# where the feather and the correlator read both banks.
foreach inst [dict get $roles reference] {
    lassign [centre $inst] x y
    lassign [pin_offset $inst dout1*] - data_dy
    set west [expr {$x < $core_x0 + $core_width / 3}]
    set corner [expr {$y < $core_y0 + $core_height / 3 || $y > $core_y1 - $core_height / 3}]
    set facing [expr {[sign $data_dy] == [sign [expr {($core_y0 + $core_y1) / 2 - $y}]]}]
    report "place [plain_name $inst]" [expr {$west && $corner && $facing}] \
        [format "centre at %.0f, %.0f um, in a west corner, port 1 %s the middle" $x $y [expr {$facing ? "faces" : "turned from"}]]
}

# Check the grid banks
foreach inst [dict get $roles grid] {
    lassign [centre $inst] x y
    lassign [pin_offset $inst dout1*] - data_dy
    set north [expr {$y > $core_y1 - $core_height / 3}]
    set facing [expr {[sign $data_dy] == [sign [expr {$tile_y - $y}]]}]
    report "place [plain_name $inst]" [expr {$north && $facing}] \
        [format "centre at %.0f, %.0f um, north, port 1 %s the tile banks" $x $y [expr {$facing ? "faces" : "turned from"}]]
}

# Check the channels between macros
set channel 60.0
set narrow {}
set closest 1e9
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box_um [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box_um [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        set closest [expr {min($closest, $gap)}]
        if {$gap < $channel - 0.005} {
            lappend narrow "[plain_name [lindex $macros $i]]/[plain_name [lindex $macros $j]] [format %.1f $gap]"
        }
    }
}
report channels [expr {![llength $narrow]}] [format "narrowest %.1f um (at least %.0f) %s" $closest $channel $narrow]

# Check the macro edges against the core edge
# An edge that carries pins keeps the flow's routing channel to the core edge.
# One without pins is flush with it, or leaves room for rows with taps.
set edge_channel [numeric MACRO_EDGE_CHANNEL]
set tap_row 14.0
set edge_misses {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set pinned [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        lassign [box_um [$iterm getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
        if {$pin_x0 - $x0 < 1.1} { dict set pinned west 1 }
        if {$x1 - $pin_x1 < 1.1} { dict set pinned east 1 }
        if {$pin_y0 - $y0 < 1.1} { dict set pinned south 1 }
        if {$y1 - $pin_y1 < 1.1} { dict set pinned north 1 }
    }
    set distances [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
                       south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
    dict for {side distance} $distances {
        if {[dict get $pinned $side]} {
            set ok [expr {$distance >= $edge_channel - 0.005}]
        } else {
            set ok [expr {$distance < 0.005 || $distance >= $tap_row}]
        }
        if {!$ok} {
            lappend edge_misses "[plain_name $inst] $side [format %.1f $distance]"
        }
    }
}
report core_edges [expr {![llength $edge_misses]}] \
    "pin edges at least $edge_channel um from the core edge, others flush or at least $tap_row um: [llength $edge_misses] misses $edge_misses"

# Check the halos
# The flow keeps its halo by cutting rows, and an instance halo may widen it.
set halo [numeric MACRO_HALO]
set keepouts {}
foreach inst $macros {
    set margins [lrepeat 4 $halo]
    set own [$inst getHalo]
    if {$own ne "NULL"} {
        set margins [list [expr {max($halo, [um [$own xMin]])}] [expr {max($halo, [um [$own yMin]])}] \
                         [expr {max($halo, [um [$own xMax]])}] [expr {max($halo, [um [$own yMax]])}]]
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign $margins west south east north
    lappend keepouts [list $inst [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]]
}

set covered {}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        lassign $keepout macro box
        if {[overlaps [box_um [$row getBBox]] $box]} {
            lappend covered [plain_name $macro]
        }
    }
}
set covered [lsort -unique $covered]
report halo_rows [expr {$halo > 0 && ![llength $covered]}] "macros with rows inside a $halo um halo: [llength $covered] $covered"

# Count cells in a halo
# Global placement can leave some there, and legalization moves them out,
# so this is only a note.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box [lindex $keepout 1]]} {
            incr intruders
            break
        }
    }
}
puts "  note  $intruders cells overlap a macro halo"

# Check the pins
puts "pins"
set sides {
    west  {s_tile_* s_ref_*}
    east  {m_out_*}
    north {ahb_* enc_* clk hclk rst_n hresetn}
    south {scan_*}
}
set pin_layers {met2 met3}
set wrong_side {}
set wrong_layer {}
set unplaced {}
set unknown {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        lappend unknown $name
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend unplaced $name
        continue
    }
    incr counted
    foreach box $boxes {
        lassign [box_um $box] x0 y0 x1 y1
        set side ""
        if {$x0 <= $die_x0 + 0.01} { set side west }
        if {$x1 >= $die_x1 - 0.01} { set side east }
        if {$y0 <= $die_y0 + 0.01} { set side south }
        if {$y1 >= $die_y1 - 0.01} { set side north }
        if {$side ne $expected} {
            lappend wrong_side "$name ([expr {$side eq "" ? "inside" : $side}])"
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_layers} {
            lappend wrong_layer "$name ($layer)"
        }
    }
}
report pin_names [expr {![llength $unknown]}] "ports with no planned side: [llength $unknown] $unknown"
report pin_placed [expr {![llength $unplaced]}] "$counted placed, unplaced: [llength $unplaced] [lrange $unplaced 0 4]"
report pin_sides [expr {![llength $wrong_side]}] \
    "west s_tile_* s_ref_*, east m_out_*, north ahb_* enc_* clocks resets, south scan_*: [llength $wrong_side] misses [lrange $wrong_side 0 4]"
report pin_layers [expr {![llength $wrong_layer]}] "on $pin_layers: [llength $wrong_layer] misses [lrange $wrong_layer 0 4]"

# Check the routing layers
puts "routing layers"
set top_level [[$tech findLayer met4] getRoutingLevel]
set layer_name [flow_setting MAX_ROUTING_LAYER]
set layer [$tech findLayer $layer_name]
set level [expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}]
report max_routing_layer [expr {$level >= 1 && $level <= $top_level}] "MAX_ROUTING_LAYER = $layer_name (met4 at most)"

# Read every set_routing_layers in the flow scripts
# A range that ends on the MAX_ROUTING_LAYER setting is covered above, and one
# that cannot be read is a miss.
set above {}
foreach script [lsort [glob -nocomplain [file join [file dirname $flow_config] *.tcl]]] {
    set stream [open $script]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        if {![regexp {^\s*set_routing_layers\s} $line]} continue
        foreach {- range} [regexp -all -inline {\-(?:signal|clock)\s+(\S+)} $line] {
            if {[string match {*MAX_ROUTING_LAYER)} $range]} continue
            if {![regexp {^\w+-(\w+)$} $range -> layer_name]} {
                lappend above "[file tail $script]:$number unread range $range"
                continue
            }
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
                lappend above "[file tail $script]:$number $layer_name"
            }
        }
    }
    close $stream
}
report routing_scripts [expr {![llength $above]}] "set_routing_layers above met4: [llength $above] $above"

set block_top [$block getMaxRoutingLayer]
if {$block_top > 0} {
    report block_layers [expr {$block_top <= $top_level}] "database signal layers end at level $block_top (met4 is $top_level)"
}

# Trace the scan chains
puts "scan chains"

# Take a cell with one signal input and one signal output as a buffer
proc buffer_like {master} {
    set name [$master getName]
    if {![info exists ::buffer_cache($name)]} {
        set inputs 0
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            switch [$mterm getIoType] {
                INPUT { incr inputs }
                OUTPUT { incr outputs }
            }
        }
        set ::buffer_cache($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
    }
    return $::buffer_cache($name)
}

proc clock_gate {master} {
    return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Walk back from a pin through buffers and clock gates to an input port
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[clock_gate [$driver getMaster]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![buffer_like [$driver getMaster]]} {
            return ""
        }
        set net ""
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} {
                set net [$candidate getNet]
            }
        }
    }
    return ""
}

# Find the scan data inputs and scan outputs that a net reaches through buffers
proc chain_successors {net} {
    set found {}
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [list flop $inst]
                } elseif {[buffer_like [$inst getMaster]]} {
                    lappend next {*}[output_nets $inst]
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc is_flop {master} {
    if {[$master isBlock] || [clock_gate $master]} {
        return 0
    }
    set clocked [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL"}]
    set output [expr {[$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL"}]
    return [expr {$clocked && $output}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
        lappend flops $inst
    }
}

# Follow each chain from scan_in[n] to scan_out[n]
set chained [dict create]
set lengths {}
set domains {}
set broken {}
set mixed {}
set bad_ends {}
for {set index 0} {$index < 9} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend broken "scan_in\[$index\] missing"
        lappend lengths 0
        lappend domains ""
        continue
    }
    set net [$input getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
        set successors [chain_successors $net]
        if {[llength $successors] != 1} {
            set ending "[llength $successors] successors after [expr {$last eq "" ? "scan_in\[$index\]" : [plain_name $last]}]"
            break
        }
        lassign [lindex $successors 0] kind object
        if {$kind eq "port"} {
            set ending $object
            break
        }
        if {[dict exists $chained $object]} {
            set ending "[plain_name $object] is in two chains"
            break
        }
        dict set chained $object $index
        incr length
        set clock [source_port [$object findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set last $object
        set net ""
        foreach candidate [output_nets $object] {
            if {[llength [chain_successors $candidate]]} {
                set net $candidate
            }
        }
        if {$net eq ""} {
            set ending "chain stops at [plain_name $object]"
            break
        }
    }
    lappend lengths $length
    lappend domains [join $clocks ,]
    if {$ending ne "scan_out\[$index\]"} {
        lappend broken "chain $index: $ending"
    }
    if {[llength $clocks] != 1} {
        lappend mixed "chain $index: [join $clocks ,]"
    }
    if {$last ne "" && [string match *first_stage* [plain_name $last]]} {
        lappend bad_ends "chain $index ends on [plain_name $last]"
    }
    puts [format "  chain %d: %d flops on %s, ends at %s" $index $length [join $clocks ,] $ending]
}
report chain_ends [expr {![llength $broken]}] "scan_in\[n\] reaches scan_out\[n\]: [llength $broken] misses $broken"
report chain_domains [expr {![llength $mixed] && [lrange $domains 0 7] eq [lrepeat 8 clk] && [lindex $domains 8] eq "hclk"}] \
    "chains 0 to 7 on clk and 8 on hclk, none mixed: $domains"
report chain_last_stage [expr {![llength $bad_ends]}] "no chain ends on a synchronizer first stage: [llength $bad_ends] $bad_ends"

# Check the chain lengths
# The clk chains may differ by 2% of the longest (at least one flop). The hclk
# chain holds every hclk flop and must not set the shift length.
set clock_lengths [lrange $lengths 0 7]
set longest [tcl::mathfunc::max {*}$clock_lengths]
set shortest [tcl::mathfunc::min {*}$clock_lengths]
set spread [expr {max(1, int(0.02 * $longest))}]
report chain_balance [expr {$longest > 0 && $longest - $shortest <= $spread && [lindex $lengths 8] <= $longest}] \
    "clk chains $shortest to $longest flops (spread at most $spread), hclk chain [lindex $lengths 8]"

# Check that every flop is chained and shifts on scan_en
# Spare flops have their inputs tied and stay off the chains until an ECO
# takes one.
set loose {}
set enables {}
set spares 0
foreach inst $flops {
    if {![dict exists $chained $inst]} {
        if {[string match spare_* [plain_name $inst]]} {
            incr spares
            continue
        }
        lappend loose [plain_name $inst]
        continue
    }
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
        lappend enables [plain_name $inst]
    }
}
report chain_coverage [expr {![llength $loose]}] \
    "[dict size $chained] of [expr {[llength $flops] - $spares}] flops on a chain ($spares spare flops left out): [llength $loose] outside [lrange $loose 0 4]"
report scan_enable [expr {![llength $enables]}] "chained flops whose SCE is not driven by scan_en: [llength $enables] [lrange $enables 0 4]"

puts "floorplan check: $passed passed, $missed failed"
exit [expr {$missed ? 1 : 0}]
