#!/usr/bin/env bash
set -euo pipefail

# CASES
# The generator replays every case through the model as it writes it, and
# exits non-zero on any mismatch. The OPEN with k 0 of the errors case now
# has mask 0 as well, so that it stays an error.
python3 model/gen_cases.py > gen_cases.log 2>&1 || {
  tail -n 20 gen_cases.log
  echo "eco2: case generation failed in $(pwd), see gen_cases.log" >&2
  exit 1
}
grep "k_zero" gen_cases.log

for name in errors k_zero; do
  [ -f "tests/cases/$name/meta.hex" ] || { echo "eco2: case $name was not generated" >&2; exit 1; }
done
