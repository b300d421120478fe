#!/bin/sh
# Histogram unit bench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${HISTOGRAM_OUT:-$root/build/histogram}
rtl=${HISTOGRAM_RTL:-$root/rtl/xpress_histogram.sv}
mkdir -p "$out"

echo "histogram: compiling the bench with $rtl"
verilator --binary --timing -j 4 -Wno-fatal --assert \
  --top-module xpress_histogram_tb -Mdir "$out/obj_histogram" \
  "$rtl" \
  "$root/tb/unit/builder_histogram_memory.sv" "$root/tb/unit/xpress_histogram_tb.sv" > "$out/compile_histogram.log" 2>&1 \
  || { cat "$out/compile_histogram.log"; exit 1; }

# Run, and pass only on a clean exit with the closing line
echo "histogram: running"
status=0
"$out/obj_histogram/Vxpress_histogram_tb" +verilator+seed+${SEED:-1} > "$out/run_histogram.log" 2>&1 || status=$?
cat "$out/run_histogram.log"
if [ "$status" -ne 0 ] || ! grep -q "^histogram bench: all [0-9]* pages passed" "$out/run_histogram.log"; then
  echo "histogram: FAILED (exit $status), log in $out/run_histogram.log"
  exit 1
fi
echo "histogram: passed"
