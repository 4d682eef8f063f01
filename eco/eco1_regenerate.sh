#!/usr/bin/env bash
set -euo pipefail

# CASES
# The generator replays every case through the model as it writes it, and
# exits non-zero on any mismatch.
python3 model/gen_cases.py > gen_cases.log 2>&1 || {
  tail -n 20 gen_cases.log
  echo "eco1: case generation failed in $(pwd), see gen_cases.log" >&2
  exit 1
}
tail -n 3 gen_cases.log

for name in bursts reset_bursts; do
  [ -f "tests/cases/$name/meta.hex" ] || { echo "eco1: case $name was not generated" >&2; exit 1; }
done
