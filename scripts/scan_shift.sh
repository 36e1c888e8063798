#!/usr/bin/env bash
# Scan shift check
set -euo pipefail

cd "$(dirname "$0")/.."
CHECK=scan_shift
source scripts/gate_sim.sh

usage() {
    echo "usage: scripts/scan_shift.sh [--cut-chain N]" >&2
    exit 2
}

cut_chain=
while [ $# -gt 0 ]; do
    case $1 in
        --cut-chain) [ $# -ge 2 ] || usage; cut_chain=$2; shift 2 ;;
        *) usage ;;
    esac
done

# Check the tools and inputs
require_tools openroad iverilog vvp python3 timeout
require_files "$CELL_MODELS/primitives.v" "$CELL_MODELS/sky130_fd_sc_hd.v" "$SRAM_MODEL" \
    scripts/netlist_trace.py tests/scan_shift_tb.v
WORK=build/checks/scan_shift${CHECK_SUFFIX:-}${cut_chain:+_cut$cut_chain}
mkdir -p "$WORK"

write_placed_netlist

# Trace the chains in the netlist
say "tracing scan chains from scan_in through SCD to scan_out"
python3 scripts/netlist_trace.py chains "$NETLIST" --plusargs "$WORK/lengths.txt" \
    || fail "the netlist chains are broken or incomplete"

# Cut one chain for the negative case
bench_netlist=$NETLIST
if [ -n "$cut_chain" ]; then
    bench_netlist=$WORK/msc_cut.v
    python3 scripts/netlist_trace.py cut "$NETLIST" "$bench_netlist" --chain "$cut_chain" \
        || fail "could not cut chain $cut_chain"
fi

compile_bench scan_shift_tb "$bench_netlist" tests/scan_shift_tb.v

# Shift through every chain
say "simulating"
status=0
timeout 600 vvp -n "$WORK/scan_shift_tb.vvp" $(cat "$WORK/lengths.txt") 2>&1 | tee "$WORK/sim.log" || status=$?

if [ -z "$cut_chain" ]; then
    [ "$status" -eq 0 ] || fail "simulation exited with status $status"
    grep -q "^scan_shift: 9 passed, 0 failed$" "$WORK/sim.log" || fail "not every chain shifted its pattern"
    say "PASS"
else
    # The cut chain, and only that chain, must fail in simulation
    [ "$status" -eq 1 ] || fail "simulation of the cut netlist exited with status $status, expected 1"
    grep -q "^scan_shift: chain $cut_chain on [a-z]*: .* never came out" "$WORK/sim.log" \
        || fail "the cut in chain $cut_chain was not detected"
    grep -q "^scan_shift: 8 passed, 1 failed$" "$WORK/sim.log" || fail "other chains failed as well"
    say "PASS (negative case: the cut in chain $cut_chain was detected)"
fi
