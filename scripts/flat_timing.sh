#!/usr/bin/env bash
# Flat timing of the top with every engine
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${THREADS:-4}
coupling=${FLAT_COUPLING:-bound}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
read -r -a place_route <<< "${PLACE_ROUTE:?PLACE_ROUTE is not set}"
engine=$build/xpress_engine/final/xpress_engine
top=$build/xpress_top/final/xpress_top
views=$build/xpress_engine/views
work=$build/ownchecks/flat_timing
mkdir -p "$work/reports"

fail() {
    echo "FLAT TIMING FAIL: $*"
    exit 1
}

run() {
    env PLATFORM_DIR="$platform" FLAT_THREADS="$threads" FLAT_COUPLING="$coupling" "$@" \
        "${place_route[@]}" scripts/flat_timing.tcl
}

for file in $engine.odb $engine.v $top.odb $top.v $views/xpress_engine_ss.lib $views/xpress_engine_ff.lib; do
    [ -f "$file" ] || fail "$file is missing"
done
echo "coupling across the reserved M6 tracks: $coupling"

# Extract a level, again only when its database, the scripts or the coupling changed
extract() {
    local name=$1 database=$2
    local stamp=$work/$name.stamp
    { sha256sum "$database" scripts/flat_timing.tcl flow/xpress_engine/track_fill.tcl; echo "coupling=$coupling"; } > "$stamp.new"
    if [ -f "$work/$name.spef" ] && cmp -s "$stamp.new" "$stamp"; then
        rm "$stamp.new"
        echo "$name parasitics: unchanged, $work/$name.spef"
        return 0
    fi
    echo "$name parasitics: extracting $database"
    if ! FLAT_STEP=extract FLAT_DB=$database FLAT_SPEF=$work/$name.spef run > "$work/${name}_extract.log" 2>&1; then
        tail -n 5 "$work/${name}_extract.log"
        rm -f "$stamp.new"
        fail "extraction of $name stopped"
    fi
    mv "$stamp.new" "$stamp"
}
extract xpress_engine $engine.odb
extract xpress_top $top.odb

# Find the reference registers of the port budgets in the top's own timing
failed=0
for mode in func shift; do
    reference=$work/reference_$mode.txt
    if ! FLAT_STEP=reference FLAT_DB=$top.odb FLAT_ENGINE_VIEWS=$views FLAT_TOP_SDC=constraints/xpress_top.$mode.sdc \
            FLAT_TOP_SPEF_SS=$work/xpress_top.spef FLAT_TOP_SPEF_FF=$work/xpress_top.spef FLAT_REFERENCE=$reference \
            run > "$work/reference_$mode.log" 2>&1; then
        tail -n 5 "$work/reference_$mode.log"
        echo "FLAT TIMING FAIL: mode $mode: no reference registers"
        failed=1
        continue
    fi
    grep -E "^reference for" "$work/reference_$mode.log"

    # Time the mode flat at both corners
    FLAT_MODE=$mode FLAT_TOP_NETLIST=$top.v FLAT_ENGINE_NETLIST=$engine.v FLAT_TOP_SDC=constraints/xpress_top.$mode.sdc \
        FLAT_ENGINE_SPEF_SS=$work/xpress_engine.spef FLAT_ENGINE_SPEF_FF=$work/xpress_engine.spef \
        FLAT_TOP_SPEF_SS=$work/xpress_top.spef FLAT_TOP_SPEF_FF=$work/xpress_top.spef \
        FLAT_REFERENCE=$reference FLAT_REPORTS=$work/reports run > "$work/$mode.log" 2>&1
    status=$?
    grep -E "^(mode|engines|parasitics|drivers|  no parasitics|clocks|reference|flat|SRAM|paths|FLAT)" "$work/$mode.log"
    grep -q "^FLAT TIMING" "$work/$mode.log" || { tail -n 5 "$work/$mode.log"; echo "FLAT TIMING FAIL: mode $mode stopped"; }
    [ $status -eq 0 ] || failed=1
done
exit $failed
