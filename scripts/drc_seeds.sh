#!/usr/bin/env bash
# Runs sign-off's drc on the final GDS with more seeds, each in a folder of its
# own, then tables the windows drawn: scripts/drc_seeds.sh FIRST LAST [PARALLEL] [JOBS]
set -uo pipefail

cd "$(dirname "$0")/.."
first=${1:?first seed}
last=${2:?last seed}
parallel=${3:-2}
jobs=${4:-4}
out=build/signoff/drc_seeds

mkdir -p "$out"
gds_hash=$(sha256sum build/bse/6_final.gds | cut -d' ' -f1) || exit 1
run_seed() {
  local seed=$1 folder=$out/seed$1
  if [ -f "$folder/report.json" ] && grep -q "\"build/bse/6_final.gds\": \"$gds_hash\"" "$folder/report.json"; then
    echo "seed $seed: kept from an earlier run"
    return 0
  fi
  signoff run signoff/bse.toml --only drc --seed "$seed" -j "$jobs" --out "$folder" > "$out/seed$seed.log" 2>&1
  echo "seed $seed: $(tail -n 1 "$out/seed$seed.log")"
}
export -f run_seed
export out jobs gds_hash
seq "$first" "$last" | xargs -P "$parallel" -I{} bash -c 'run_seed {}'

# The release run's own draw counts too, where it is there
runs=()
[ -f build/signoff/bse/report.json ] && runs+=(build/signoff/bse)
for seed in $(seq 1 "$last"); do
  [ -d "$out/seed$seed" ] && runs+=("$out/seed$seed")
done
$PYTHON_EXE scripts/drc_windows.py "$out/windows.tsv" "${runs[@]}"
