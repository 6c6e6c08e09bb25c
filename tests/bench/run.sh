#!/bin/bash
# Usage: tests/bench/run.sh [test ...]   (BUILD_DIR to move the build, default build/bench)
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/bench}
tests=${*:-workload backtoback backpressure config_strobe numeric core_reset rt_reset both_resets slot_reset first_after_reset random}
mkdir -p "$build"

# BUILD
files="rtl/ce_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ce_pkg.sv$') rtl/models/*.sv tb/*.sv"
if ! verilator --binary --timing -Wno-fatal --top-module ce_top_tb -j 4 --Mdir "$build/obj" $files \
    > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  exit 1
fi

# RUNS
failed=0
for test in $tests; do
  log="$build/$test.log"
  start=$(date +%s%N)
  "$build/obj/Vce_top_tb" +test="$test" +period_ns=0.9042 > "$log" 2>&1
  code=$?
  millis=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator adds its own report lines after the bench's verdict.
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict="FAIL ($(grep -c 'BENCH ERROR' "$log") errors, exit $code)"
    failed=$((failed + 1))
  fi
  figure=$(grep -m 1 "^FIGURE" "$log")
  printf "%-18s %6d ms  %s %s\n" "$test" "$millis" "$verdict" "$figure"
done

exit $(( failed > 0 ))
