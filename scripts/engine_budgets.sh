#!/usr/bin/env bash
# Engine port budgets and the top's paths. By default the committed budgets are held
# against the flat paths; with BUDGET_DERIVE=1 the budgets are derived from them and
# written to constraints/xpress_engine.budgets.tcl and signoff/xpress_engine.budgets.toml,
# naming the layout as BUDGET_SOURCE.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
read -r -a place_route <<< "${PLACE_ROUTE:?PLACE_ROUTE is not set}"
engine=$build/xpress_engine/final/xpress_engine
top=$build/xpress_top/final/xpress_top
views=$build/xpress_engine/views
parasitics=${BUDGET_PARASITICS:-$build/ownchecks/flat_timing}
constraints=constraints
budgets=$constraints/xpress_engine.budgets.tcl
work=${BUDGET_WORK:-$build/budgets}
mkdir -p "$work"

fail() {
    echo "ENGINE BUDGETS FAIL: $*"
    exit 1
}

run() {
    env PLATFORM_DIR="$platform" FLAT_THREADS="$threads" "$@" "${place_route[@]}" scripts/flat_timing.tcl
}

for file in $engine.odb $engine.v $top.odb $top.v $views/xpress_engine_ss.lib $views/xpress_engine_ff.lib \
        $constraints/xpress_engine.func.sdc $constraints/xpress_engine.shift.sdc $budgets; do
    [ -f "$file" ] || fail "$file is missing"
done

# Take the flat run's parasitics, only when they were extracted from these databases
for name in xpress_engine xpress_top; do
    database=$engine.odb
    [ $name = xpress_top ] && database=$top.odb
    spef=$parasitics/$name.spef
    stamp=$parasitics/$name.stamp
    [ -f "$spef" ] && [ -f "$stamp" ] || fail "no parasitics of $name in $parasitics (run make flat-timing)"
    hash=$(sha256sum "$database" | cut -d' ' -f1)
    [ "$(head -n 1 "$stamp" | cut -d' ' -f1)" = "$hash" ] || fail "$spef was extracted from another $database"
    grep -qx "coupling=bound" "$stamp" || fail "$spef was extracted without the M6 coupling bound"
    echo "$name parasitics: $spef"
done

for mode in func shift; do
    # Find the top's reference registers, as the flat run does
    reference=$work/reference_$mode.txt
    if ! FLAT_STEP=reference FLAT_DB=$top.odb FLAT_ENGINE_VIEWS=$views FLAT_TOP_SDC=constraints/xpress_top.$mode.sdc \
            FLAT_TOP_SPEF_SS=$parasitics/xpress_top.spef FLAT_TOP_SPEF_FF=$parasitics/xpress_top.spef \
            FLAT_REFERENCE=$reference run > "$work/reference_$mode.log" 2>&1; then
        tail -n 5 "$work/reference_$mode.log"
        fail "mode $mode: no reference registers"
    fi
    grep -E "^reference for" "$work/reference_$mode.log"

    # Measure every engine port in the flat design
    echo "mode $mode: flat paths at every engine port"
    if ! FLAT_STEP=budgets FLAT_MODE=$mode FLAT_TOP_NETLIST=$top.v FLAT_ENGINE_NETLIST=$engine.v \
            FLAT_TOP_SDC=constraints/xpress_top.$mode.sdc \
            FLAT_ENGINE_SPEF_SS=$parasitics/xpress_engine.spef FLAT_ENGINE_SPEF_FF=$parasitics/xpress_engine.spef \
            FLAT_TOP_SPEF_SS=$parasitics/xpress_top.spef FLAT_TOP_SPEF_FF=$parasitics/xpress_top.spef \
            FLAT_REFERENCE=$reference FLAT_REPORTS=$work/reports FLAT_BUDGETS=$work/flat_$mode.tsv \
            run > "$work/flat_$mode.log" 2>&1; then
        tail -n 5 "$work/flat_$mode.log"
        fail "mode $mode: the flat measurement stopped"
    fi
    grep -E "^(reference clk|u_engine_|drivers|wrote)" "$work/flat_$mode.log"

    # Time the engine alone against its constraints
    echo "mode $mode: engine alone against $constraints/xpress_engine.$mode.sdc"
    if ! FLAT_STEP=budgets_engine FLAT_MODE=$mode FLAT_DB=$engine.odb \
            FLAT_ENGINE_SDC=$constraints/xpress_engine.$mode.sdc \
            FLAT_ENGINE_SPEF_SS=$parasitics/xpress_engine.spef FLAT_ENGINE_SPEF_FF=$parasitics/xpress_engine.spef \
            FLAT_BUDGETS=$work/engine_$mode.tsv run > "$work/engine_$mode.log" 2>&1; then
        tail -n 5 "$work/engine_$mode.log"
        fail "mode $mode: the engine's own timing stopped"
    fi
    grep -E "^(engine alone|wrote)" "$work/engine_$mode.log"
done

if [ "${BUDGET_DERIVE:-0}" = 1 ]; then
    # Derive the budgets and write them for the engine's constraints and sign-off
    [ -n "${BUDGET_SOURCE:-}" ] || fail "BUDGET_SOURCE must name the layout that the budgets come from"
    python3 scripts/engine_budgets.py --work "$work" --layout "$build" --report "$work/budgets.txt" \
        --budgets "$budgets" --derive --toml signoff/xpress_engine.budgets.toml --source "$BUDGET_SOURCE"
else
    # Hold the committed budgets, as the engine's constraints read them, against the flat paths
    python3 scripts/engine_budgets.py --work "$work" --layout "$build" --report "$work/budgets.txt" \
        --budgets "$budgets"
fi
