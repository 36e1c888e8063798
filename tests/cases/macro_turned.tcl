# Turned tile bank case

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/msc/global_place/msc.odb"}]
set case_dir build/cases/macro_turned
set case_db $case_dir/placed.odb
file mkdir $case_dir

# Mirror the south-west tile bank in place so that port 1 faces the core edge
puts "case macro_turned: mirroring a tile bank in a copy of $placed_db"
read_db $placed_db
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {tile_bank\[0\]*} $name] && [[$inst getMaster] isBlock]} {
        set turned $inst
    }
}
if {$turned eq ""} {
    puts "case macro_turned: no tile_bank\[0\] macro in $placed_db"
    exit 1
}
set box [$turned getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$turned getPlacementStatus]
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "MX" ? "R0" : "MX"}]
$turned setLocation $x $y
$turned setPlacementStatus $status
puts "case macro_turned: [$turned getName] is now [$turned getOrient]"
write_db $case_db

# Run the check on the copy, which must fail on that macro alone
set ::env(PLACED_DB) $case_db
set failed [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl 2>@1} output]
set stream [open $case_dir/check.log w]
puts $stream $output
close $stream
set misses [regexp -all -line {^\s+MISS\s+orient tile_bank} $output]
if {$failed && $misses == 1} {
    puts "case macro_turned: the check failed as expected ($case_dir/check.log)"
    exit 0
}
puts "case macro_turned: the check did not fail on the turned macro ($case_dir/check.log)"
exit 1
