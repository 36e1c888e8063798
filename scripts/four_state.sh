#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

cd "$(dirname "$0")/.."
CHECK=four_state
source scripts/gate_sim.sh

usage() {
    echo "usage: scripts/four_state.sh [--netlist FILE] [--cut-reset]" >&2
    exit 2
}

given_netlist=
cut_reset=0
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) [ $# -ge 2 ] || usage; given_netlist=$2; shift 2 ;;
        --cut-reset) cut_reset=1; shift ;;
        *) usage ;;
    esac
done

# Check the tools and inputs
require_tools iverilog vvp timeout
require_files "$CELL_MODELS/primitives.v" "$CELL_MODELS/sky130_fd_sc_hd.v" "$SRAM_MODEL" tests/four_state_tb.v
WORK=build/checks/four_state${CHECK_SUFFIX:-}
[ "$cut_reset" -eq 0 ] || WORK=build/checks/four_state${CHECK_SUFFIX:-}_cut
mkdir -p "$WORK"

if [ -n "$given_netlist" ]; then
    require_files "$given_netlist"
    NETLIST=$given_netlist
    say "netlist $NETLIST"
else
    require_tools openroad
    write_placed_netlist
fi

# Leave CTRL.ENABLE without reset for the negative case
# Synthesis may flatten the register file into its parent, so the pattern
# takes either separator before the register name.
bench_netlist=$NETLIST
if [ "$cut_reset" -eq 1 ]; then
    require_tools python3
    require_files scripts/netlist_trace.py
    bench_netlist=$WORK/msc_cut.v
    python3 scripts/netlist_trace.py cut "$NETLIST" "$bench_netlist" \
        --instance '*registers[./]ctrl_enable$*' --pin RESET_B \
        || fail "could not cut the reset of CTRL.ENABLE"
fi

compile_bench four_state_tb "$bench_netlist" tests/four_state_tb.v

# Reset with every register at X and watch the control outputs
say "simulating"
status=0
timeout 300 vvp -n "$WORK/four_state_tb.vvp" 2>&1 | tee "$WORK/sim.log" || status=$?

if [ "$cut_reset" -eq 0 ]; then
    [ "$status" -eq 0 ] || fail "simulation exited with status $status"
    grep -q "^four_state: 8 passed, 0 failed$" "$WORK/sim.log" || fail "a control output is unknown after reset"
    say "PASS"
else
    # enc_ready follows CTRL.ENABLE, so it must be the output that stays unknown
    [ "$status" -eq 1 ] || fail "simulation of the cut netlist exited with status $status, expected 1"
    grep -q "^four_state: enc_ready = .*X or Z at" "$WORK/sim.log" || fail "the missing reset was not detected"
    say "PASS (negative case: the missing CTRL.ENABLE reset was detected)"
fi
