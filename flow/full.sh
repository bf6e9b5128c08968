#!/usr/bin/env bash
# usage: flow/full.sh [BUILD_DIR] SEED...
# each nextpnr uses one core, so the seeds run side by side
set -uo pipefail
cd "$(dirname "$0")/.."

dir=${1:-build/top}
shift
seeds=${*:-1 2 3 4}

python3 flow/check_pins.py || exit 1
flow/synth.sh "$dir" || exit 1

for seed in $seeds; do
  flow/pnr.sh "$seed" "$dir" > "$dir/pnr_seed$seed.out" 2>&1 &
done
wait

status=0
for seed in $seeds; do
  echo "seed $seed"
  cat "$dir/pnr_seed$seed.out"
  grep -q "against" "$dir/pnr_seed$seed.out" || { echo "seed $seed: no timing summary"; status=1; }
  grep -q "FAILED\|ERROR" "$dir/pnr_seed$seed.out" && status=1
  python3 flow/crossings.py "$dir/ffts_top.json" --routed "$dir/seed$seed/report.json" \
    --out "$dir/seed$seed/crossings.txt" | tail -1 || status=1
  # the six I/O cell pins without a database hold figure take the largest I/O cell figure
  python3 flow/hold_check.py "$dir/seed$seed/routed.json" "$dir/seed$seed/report.json" \
    --out "$dir/seed$seed/hold.txt" \
    --assume-hold IOLOGIC:MODE=IDDRX2F/DIRECTION=0.258 --assume-hold IOLOGIC:MODE=IDDRX2F/LOADN=0.258 \
    --assume-hold IOLOGIC:MODE=IDDRX2F/LSR=0.258 --assume-hold IOLOGIC:MODE=IDDRX2F/MOVE=0.258 \
    --assume-hold IOLOGIC:MODE=ODDRX1F/TXDATA0=0.258 --assume-hold IOLOGIC:MODE=ODDRX1F/TXDATA1=0.258 \
    > /dev/null || { echo "seed $seed: hold check failed"; status=1; }
  grep -A9 "^hold slack per clock" "$dir/seed$seed/hold.txt" || status=1
done
exit $status
