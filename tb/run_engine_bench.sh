#!/usr/bin/env bash
# Engine testbench runs
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb/engine}
design=${ENGINE_FILES:-rtl/files.f}
extra=${BENCH_ARGS:-}
period_ns=0.909
runs=(
  "+test=cases +part=0 +parts=3"
  "+test=cases +part=1 +parts=3"
  "+test=cases +part=2 +parts=3"
  "+test=workload"
  "+test=back_to_back"
  "+test=escapes +set=top"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2 +set=workload"
  "+test=reset"
  "+test=force_raw +pages=6"
)

# List the runs for other simulators
if [ "${1:-}" = "--list" ]; then
  printf '%s\n' "${runs[@]}"
  exit 0
fi

# Build the bench
start=$(date +%s.%N)
mkdir -p "$build"
echo "building the engine bench into $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module xpress_engine_tb --Mdir "$build/obj" -o bench \
    -f "$design" -f tb/models/models.f tb/xpress_engine_tb.sv "$@" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not build)"
  exit 1
fi
built=$(date +%s.%N)

# Run every entry
passed=0
failed=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  log="$build/run_$index.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/bench" $run $extra +period_ns=$period_ns > "$log" 2>&1
  run_end=$(date +%s.%N)
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-40s %-4s %6.1f s  %s\n' "$run" "$verdict" "$(echo "$run_end - $run_start" | bc)" "$figures"
done

# Summarize
end=$(date +%s.%N)
printf 'build %.0f s, runs %.1f s\n' "$(echo "$built - $start" | bc)" "$(echo "$end - $built" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
