#!/usr/bin/env bash
# Every scan chain of the ECO's database keeps the start's length, inversions
# and end: eco1_scan_compare.sh START_ODB ECO_ODB OUT_DIR
set -uo pipefail

start_odb=${1:?start database}
eco_odb=${2:?ECO database}
out=${3:?folder}
mkdir -p "$out"

for side in start eco; do
  odb=$start_odb
  [ "$side" = eco ] && odb=$eco_odb
  CHECK_ODB=$odb openroad -exit -no_init scripts/scan_chain_check.tcl > "$out/scan_$side.log" 2>&1
  grep "^scan_chain [0-9]" "$out/scan_$side.log" > "$out/scan_$side.txt"
  if [ "$(wc -l < "$out/scan_$side.txt")" -eq 0 ]; then
    echo "eco1_scan_chains FAIL (no chain read from $odb, see $out/scan_$side.log)"
    exit 1
  fi
done

if diff "$out/scan_start.txt" "$out/scan_eco.txt" > "$out/scan_diff.txt"; then
  echo "eco1_scan_chains $(wc -l < "$out/scan_eco.txt") chains as in the start database PASS"
else
  echo "eco1_scan_chains $(grep -c '^>' "$out/scan_diff.txt") chains differ from the start database FAIL"
  cat "$out/scan_diff.txt"
  exit 1
fi
