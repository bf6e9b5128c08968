#!/usr/bin/env bash
# usage: flow/pnr.sh SEED [BUILD_DIR] [--pack-only]
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:?seed}
base=${2:-build/top}
mode=${3:-}
dir=$base/seed$seed
mkdir -p "$dir"

[ -s "$base/ffts_top.json" ] || { echo "pnr.sh: run flow/synth.sh first" >&2; exit 2; }

if [ "$mode" = "--pack-only" ]; then
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$base/ffts_top.json" --lpf constraints/ffts.lpf \
    --pre-pack constraints/floorplan.py --pack-only \
    --log "$dir/pack.log" -q
  echo "pnr.sh: packed"
  exit 0
fi

rm -f "$dir/report.json" "$dir/ffts_top.config" "$dir/ffts_top.bit"

# nextpnr fails on a missed clock but still writes its report, which the summary reads.
# The static placer and router2 are used because only this pair routed the whole device
# (full-device run record, runs P1 and P2). PNR_THREADS sets router2's threads.
# A run is bounded by PNR_TIMEOUT seconds: the static placer once made no progress for 47 minutes
# in its refinement on one seed (full-device record), where a whole run takes 20 to 40 minutes.
routed=0
status=0
limit=${PNR_TIMEOUT:-4800}
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$base/ffts_top.json" --lpf constraints/ffts.lpf \
  --pre-pack constraints/floorplan.py --pre-route constraints/region_report.py --seed "$seed" \
  --placer static --router router2 --threads "${PNR_THREADS:-2}" \
  --report "$dir/report.json" --detailed-timing-report \
  --write "$dir/routed.json" --textcfg "$dir/ffts_top.config" \
  --log "$dir/pnr.log" -q || status=$?
if [ $status -eq 124 ]; then
  echo "pnr.sh: seed $seed: nextpnr did not finish in $limit s and was stopped" >&2
  exit 1
fi
[ $status -eq 0 ] || routed=1

[ -s "$dir/report.json" ] || { echo "pnr.sh: nextpnr wrote no report" >&2; exit 1; }
python3 flow/timing_summary.py "$dir/report.json" "$dir/pnr.log" || routed=1

[ $routed -eq 0 ] || { echo "pnr.sh: seed $seed failed"; exit 1; }
ecppack --compress "$dir/ffts_top.config" "$dir/ffts_top.bit"
echo "pnr.sh: seed $seed met, $dir/ffts_top.bit"
