#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Run one check, keep its log, and count it
run_check() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log"
    fi
}

# Model and its decoder
run_check model python3 -m pytest -q tests/model

# Approved cell list against one written afresh from the installed Liberty
run_check cell_list bash -c "rm -rf $log_dir/cells && python3 scripts/make_cell_list.py --out-dir $log_dir/cells \
    && diff -r -u flow/cells $log_dir/cells"

# Function of each level: bench, coverage and mutants
run_check engine_function signoff run signoff/xpress_engine.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/engine_function
run_check top_function signoff run signoff/xpress_top.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/top_function

# Raw limit patches of release 1.4 on a copy of the sources: model tests, engine bench and
# code builder unit bench
run_check eco_tree make eco-tree
run_check eco_model make eco-model
run_check eco_engine_function signoff run signoff/xpress_engine_eco.toml --only design,bench \
    -j 4 --out build/signoff/engine_eco_function
run_check eco_builder make eco-bench-builder

# Engine flow through placement, with its own stops on bad constraints, macros and supplies
run_check engine_flow make engine-place THREADS=4

# Floorplan, scan and cell-list targets of the placed engine
run_check engine_floorplan make engine-check-floorplan engine-check-cells

# Equivalence of the placed netlist with the RTL
run_check engine_equivalence make engine-equivalence THREADS=4

# Constraints and taps of each level before routing
run_check engine_early signoff run signoff/xpress_engine.toml --early build/xpress_engine/place.def \
    -j 4 --out build/signoff/engine_early
run_check top_synth make top-synth THREADS=4
run_check top_early signoff run signoff/xpress_top.toml --early build/xpress_top/synth/xpress_top.v \
    -j 4 --out build/signoff/top_early

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
