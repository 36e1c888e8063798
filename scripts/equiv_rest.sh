#!/usr/bin/env bash
# Undecided equivalence points
# The sign-off's equivalence check leaves the points that it could not
# decide at its conflict limit in one miter. ABC's iprove runs on that miter
# without a limit, and only an UNSATISFIABLE miter (no input tells the two
# netlists apart) passes.
set -euo pipefail
cd "$(dirname "$0")/.."
CHECK=equiv_rest
source scripts/gate_sim.sh

miter=${1:-build/signoff/msc_eco/equiv/abc.rest.aig}
require_tools yosys-abc timeout
require_files "$miter"

# Prove the miter
work=build/checks/equiv_rest
mkdir -p "$work"
say "iprove on $miter"
status=0
timeout 3600 yosys-abc -c "read_aiger $miter; strash; print_stats; orpos; iprove; print_status" \
    > "$work/abc.log" 2>&1 || status=$?
cat "$work/abc.log"
[ "$status" -eq 0 ] || fail "yosys-abc exited with status $status"
if grep -q '^UNSATISFIABLE' "$work/abc.log"; then
    say "PASS: the undecided points are equal"
    exit 0
fi
grep -q '^SATISFIABLE' "$work/abc.log" && fail "the miter is satisfiable, so the netlists differ"
fail "iprove gave no verdict"
