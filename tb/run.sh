#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BENCH_BUILD:-build/bench}
tests=(workload two_term idle ties k_limits empty_streams backpressure errors resets review bursts)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# BUILD
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
  --top-module bse_tb -Mdir "$build/obj" -o bse_tb \
  rtl/*.sv \
  sim/fakeregfile.v sim/fakeram7_256x32.v sim/ICGx1_ASAP7_75t_L.v \
  tb/bse_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "bench build failed, see $build/build.log"
  exit 1
}

# RUNS
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s%N)
  status=0
  "$build/obj/bse_tb" "+test=$test" +period_ns=0.9375 > "$log" 2>&1 || status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf "%d.%02d" $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))
  # Verilator's own closing lines and FIGURE lines come after the verdict
  last=$(grep -v -e "^- " -e "^FIGURE " "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "%-14s pass %6s s\n" "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-14s FAIL %6s s\n" "$test" "$seconds"
    grep -m 3 -e "BENCH FAIL" -e "%Error" "$log" || tail -n 3 "$log"
  fi
  grep "^FIGURE" "$log" || true
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
