# Gate-level simulation setup

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELL_MODELS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=model/sky130_sram_2kbyte_1rw1r_32x512_8.sv

say() {
    echo "$CHECK: $*"
}

fail() {
    echo "$CHECK: FAIL: $*"
    exit 1
}

require_tools() {
    local tool
    for tool in "$@"; do
        command -v "$tool" >/dev/null || fail "$tool is not on PATH"
    done
}

require_files() {
    local file
    for file in "$@"; do
        [ -f "$file" ] || fail "$file is missing"
    done
}

# Write the netlist of the newest scan-stitched database to $NETLIST
write_placed_netlist() {
    local db=${CHECK_DB:-}
    if [ -z "$db" ]; then
        db=$(ls -t build/msc/detail_place/msc.odb build/msc/global_place/msc.odb 2>/dev/null | head -n 1 || true)
    fi
    [ -n "$db" ] || fail "no placed database in build/msc/detail_place or build/msc/global_place"
    require_files "$db" scripts/write_netlist.tcl
    say "database $db ($(date -r "$db" '+%F %T'))"

    NETLIST=$WORK/msc.v
    CHECK_DB=$db CHECK_NETLIST=$NETLIST.tmp \
        openroad -no_splash -threads 1 -exit scripts/write_netlist.tcl > "$WORK/write_netlist.log" 2>&1 \
        || { cat "$WORK/write_netlist.log"; fail "openroad could not write the netlist"; }
    mv "$NETLIST.tmp" "$NETLIST"
    say "netlist $NETLIST"
}

# Compile a testbench against the kit cell models and the SRAM model
# The kit's models put UNIT_DELAY on the output of every flop and latch and
# nowhere else. It is set to 1 ns: with zero-delay flops, a register behind
# more clock-tree buffers than its chain predecessor took the new value in
# the same time step, and 6 of the 9 chains of the routed netlist lost bits.
# Timing itself is left to static analysis.
compile_bench() {
    local top=$1
    shift
    say "compiling $top"
    iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s "$top" -o "$WORK/$top.vvp" \
        "$CELL_MODELS/primitives.v" "$CELL_MODELS/sky130_fd_sc_hd.v" "$SRAM_MODEL" "$@" \
        > "$WORK/compile.log" 2>&1 \
        || { tail -n 20 "$WORK/compile.log"; fail "iverilog could not compile $top"; }
}
