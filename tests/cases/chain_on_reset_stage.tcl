# Chain ending on a reset synchronizer case

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/msc/global_place/msc.odb"}]
set case_dir build/cases/chain_on_reset_stage
set case_db $case_dir/placed.odb
file mkdir $case_dir

# Find the first stage of the clk reset synchronizer in a copy of the placed database
puts "case chain_on_reset_stage: cutting a chain after the clk reset synchronizer in a copy of $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set stage ""
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {core_reset.first_stage*} $name] && [$inst findITerm SCD] ne "NULL"} {
        set stage $inst
        break
    }
}
if {$stage eq ""} {
    puts "case chain_on_reset_stage: no scan flop core_reset.first_stage* in $placed_db"
    exit 1
}

# Disconnect the scan input that the stage's output feeds, so the chain ends on it
set cut 0
foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        puts "case chain_on_reset_stage: disconnecting [[$iterm getInst] getName]/SCD"
        $iterm disconnect
        incr cut
    }
}
if {$cut != 1} {
    puts "case chain_on_reset_stage: [$stage getName] drives $cut scan inputs directly, expected 1"
    exit 1
}
write_db $case_db

# Run the check on the copy, which must fail on that chain end
set ::env(PLACED_DB) $case_db
set failed [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl 2>@1} output]
set stream [open $case_dir/check.log w]
puts $stream $output
close $stream
set misses [regexp -all -line {^\s+MISS\s+chain_last_stage\s+.*ends on core_reset\.first_stage} $output]
if {$failed && $misses == 1} {
    puts "case chain_on_reset_stage: the check failed as expected ($case_dir/check.log)"
    exit 0
}
puts "case chain_on_reset_stage: the check did not fail on the chain end ($case_dir/check.log)"
exit 1
