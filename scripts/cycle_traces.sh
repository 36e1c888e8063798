#!/usr/bin/env bash
# Cycle-trace excerpts of revisions A and B
set -euo pipefail

cd "$(dirname "$0")/.."
CHECK=cycle_traces
WORK=build/traces
TESTS="workload conflicts backpressure"

say() {
    echo "$CHECK: $*"
}

fail() {
    echo "$CHECK: FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in verilator python3 timeout make git; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
for file in design.json eco/design.json eco/revision_b.patch tb/msc_tb.sv; do
    [ -f "$file" ] || fail "$file is missing"
done
say "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', with local changes')"

# Patch the revision-B copy
make --no-print-directory -s eco-rtl || fail "make eco-rtl could not patch build/eco"
mkdir -p "$WORK"

# Write a model of the clock-gate cell
# The kit's model of the cell is built from UDPs, which Verilator does not
# read, so the latch is written out here. It is transparent while CLK is low.
cat > "$WORK/cells.sv" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_2 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    logic enable;
    always_latch if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
EOF

# Print one entry of a design description
design_value() {
    python3 - "$1" "$2" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print("\n".join(design["files"] + design["bench"]["files"]))
elif sys.argv[2] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    print(next(entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[2]))
EOF
}

# Build and run the bench of each revision
# A run passes when its last line ahead of Verilator's own closing lines
# (those starting with "- ") is BENCH PASS.
for revision in A B; do
    design=design.json
    [ "$revision" = A ] || design=eco/design.json
    dir=$WORK/$revision
    mkdir -p "$dir"
    mapfile -t files < <(design_value "$design" files)
    period=$(design_value "$design" period)

    say "revision $revision: building msc_tb from $design"
    timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
        --x-initial unique --x-assign unique --top-module msc_tb --Mdir "$dir/obj" -o bench \
        "$WORK/cells.sv" "${files[@]}" > "$dir/build.log" 2>&1 \
        || { tail -n 20 "$dir/build.log"; fail "revision $revision: Verilator could not build the bench"; }

    for test in $TESTS; do
        read -ra plusargs <<< "$(design_value "$design" "$test")"
        say "revision $revision: ${plusargs[*]} +period_ns=$period"
        timeout 300 "$dir/obj/bench" +verilator+seed+1 +verilator+quiet "${plusargs[@]}" "+period_ns=$period" > "$dir/$test.log" 2>&1 || true
        [ "$(grep -v '^- ' "$dir/$test.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$dir/$test.log" \
            || { tail -n 5 "$dir/$test.log"; fail "revision $revision: $test did not pass"; }
    done
done

# Print the excerpt of each run
# The tile lines of an exposure are joined into one line.
for test in $TESTS; do
    for revision in A B; do
        echo
        echo "Revision $revision, $test"
        awk '
            function flush() { if (open != "") print "    " row; open = "" }
            /^tile [0-9]+\.[0-9]+ stalls / {
                split($2, id, ".")
                if (id[1] != open) { flush(); open = id[1]; row = "exposure " id[1] ": tile stalls" }
                row = row " " $4
                next
            }
            { flush() }
            /^exposure [0-9]+: [0-9]+ tiles/ { sub(/, (no )?predecessor.*/, "") }
            /^model self-check|conflicting pairs|^exposure [0-9]+: [0-9]+ tiles|^FIGURE|^TRACE|^BENCH/ { print "    " $0 }
            END { flush() }
        ' "$WORK/$revision/$test.log"
    done
done

# Tabulate the tile stalls of both revisions
for test in $TESTS; do
    echo
    awk -v label="${test^}" '
        FNR == 1 { revision = (revision == "" ? "A" : "B") }
        /^tile [0-9]+\.[0-9]+ stalls / {
            split($2, id, ".")
            stalls[revision, id[1], id[2]] = $4
            if (id[1] + 0 > exposures) exposures = id[1] + 0
            if (id[2] + 0 > tiles) tiles = id[2] + 0
        }
        /^exposure [0-9]+: [0-9]+ tiles/ {
            number = $2 + 0
            for (field = 1; field <= NF; field++) {
                if ($field ~ /^cycles,?$/ && $(field - 1) ~ /^[0-9]+$/) span[revision, number] = $(field - 1)
                if ($field == "stall") total[revision, number] = $(field - 1)
            }
        }
        function emit(line) {
            sub(/ +$/, "", line)
            print line
        }
        function rule(first, each,   number, line) {
            line = first
            for (number = 0; number <= exposures; number++) line = line each
            emit(line)
        }
        function entries(label, values,   number, line) {
            line = sprintf("%-12s", label)
            for (number = 0; number <= exposures; number++)
                line = line sprintf("  %-8s  %-8s", values["A", number], values["B", number])
            emit(line)
        }
        END {
            rule("============", "  ========  ========")
            line = sprintf("%-12s", label)
            for (number = 0; number <= exposures; number++) line = line sprintf("  %-18s", "Exposure " number)
            emit(line)
            rule("------------", "  ------------------")
            line = sprintf("%-12s", "Tile")
            for (number = 0; number <= exposures; number++) line = line sprintf("  %-8s  %-8s", "A", "B")
            emit(line)
            rule("============", "  ========  ========")
            for (tile = 0; tile <= tiles; tile++) {
                for (number = 0; number <= exposures; number++) {
                    row["A", number] = stalls["A", number, tile]
                    row["B", number] = stalls["B", number, tile]
                }
                entries(tile, row)
            }
            entries("Total", total)
            entries("Cycles", span)
            rule("============", "  ========  ========")
        }
    ' "$WORK/A/$test.log" "$WORK/B/$test.log"
done

# Tabulate the largest exposure, the stalls and the digest of every run
echo
echo "Largest exposure (cycles), stall cycles and digest of each run"
echo
rule="============  ==========  ==========  ========  ========  ================  ================"
echo "$rule"
printf '%-12s  %-10s  %-10s  %-8s  %-8s  %-16s  %s\n' Run "Largest A" "Largest B" "Stalls A" "Stalls B" "Digest A" "Digest B"
echo "$rule"
declare -A largest stalls digest
for test in $TESTS; do
    for revision in A B; do
        read -r largest[$revision] stalls[$revision] digest[$revision] < <(awk '
            /^exposure [0-9]+: [0-9]+ tiles/ {
                for (field = 1; field <= NF; field++) {
                    if ($field ~ /^cycles,?$/ && $(field - 1) ~ /^[0-9]+$/ && $(field - 1) + 0 > largest) largest = $(field - 1) + 0
                    if ($field == "stall") stalls += $(field - 1)
                }
            }
            /^TRACE digest/ { digest = $3 }
            END { print largest, stalls, digest }
        ' "$WORK/$revision/$test.log")
    done
    printf '%-12s  %-10s  %-10s  %-8s  %-8s  %-16s  %s\n' "$test" "${largest[A]}" "${largest[B]}" \
        "${stalls[A]}" "${stalls[B]}" "${digest[A]}" "${digest[B]}"
done
echo "$rule"

# Quote the schedule self-checks of the bench
first=$(grep -n 'Check the issue schedules of both revisions' tb/msc_tb.sv | cut -d: -f1)
last=$(grep -n 'Warp through a zero grid' tb/msc_tb.sv | cut -d: -f1)
[ -n "$first" ] && [ -n "$last" ] || fail "the schedule self-checks are not in tb/msc_tb.sv"
echo
echo "Schedule self-checks, tb/msc_tb.sv lines $first to $((last - 2))"
echo
awk -v first="$first" -v last="$((last - 2))" 'NR >= first && NR <= last { printf "%6d  %s\n", NR, $0 }' tb/msc_tb.sv
echo
say "PASS: 6 runs"
