#!/usr/bin/env bash
set -euo pipefail

# CASES
# The copy's generator writes bursts of 16 beats and the two reset table
# cases. ECO 2's script has run it already; it runs again here so that the
# checks below read a log of their own.
python3 model/gen_cases.py > gen_cases_eco3.log 2>&1 || {
  tail -n 20 gen_cases_eco3.log
  echo "eco3: case generation failed in $(pwd), see gen_cases_eco3.log" >&2
  exit 1
}
grep -e "^bursts:" -e "^reset_bursts:" -e "^reset_table_write:" -e "^reset_table_discard:" gen_cases_eco3.log

for name in bursts reset_bursts k_zero reset_table_write reset_table_discard; do
  [ -f "tests/cases/$name/meta.hex" ] || { echo "eco3: case $name was not generated" >&2; exit 1; }
done

# BURST LENGTH
# Line 3 of a meta.hex counts the beats that its main part expects.
for meta in tests/cases/*/meta.hex; do
  beats=$(grep -v "^//" "$meta" | sed -n 3p)
  if [ -z "$beats" ] || (( 16#$beats % 16 != 0 )); then
    echo "eco3: $meta expects ${beats:-no} beats, not whole bursts of 16" >&2
    exit 1
  fi
done
