#!/usr/bin/env bash
# usage: flow/golden.sh BUILD_DIR SEED...
# The golden image is synthesized once and placed and routed on each seed side by side, and every
# run is checked as the primary image's are (flow/seeds.sh: timing, crossings, hold). The flash
# file takes the first seed, in the order given, that passes every check; its number is written
# to BUILD_DIR/chosen_seed. No passing seed is a failure.
set -uo pipefail
cd "$(dirname "$0")/.."

dir=${1:?build folder}
shift
[ $# -ge 2 ] || { echo "golden.sh: at least two seeds are needed" >&2; exit 2; }

rm -f "$dir/chosen_seed"
# CHECK_ONLY=1 checks and chooses among the runs already in BUILD_DIR
if [ "${CHECK_ONLY:-0}" != 1 ]; then
  python3 flow/check_pins.py || exit 1
  GOLDEN=1 flow/synth.sh "$dir" || exit 1
  for seed in "$@"; do
    flow/pnr.sh "$seed" "$dir" > "$dir/pnr_seed$seed.out" 2>&1 &
  done
  wait
fi

# seeds.sh judges its first seed as the committed one; here only its per-seed verdicts are used
CHECK_ONLY=1 flow/seeds.sh "$dir" "$@" > "$dir/seeds.out" 2>&1
grep -E "^seed [0-9]+:|^seeds met:" "$dir/seeds.out"
line=$(grep "^seeds met: " "$dir/seeds.out") || { echo "golden.sh: no verdict from seeds.sh" >&2; exit 1; }
met=" $(echo "$line" | sed 's/^seeds met: \(.*\) of .*$/\1/') "
for seed in "$@"; do
  if [[ $met == *" $seed "* ]]; then
    echo "$seed" > "$dir/chosen_seed"
    echo "golden.sh: seed $seed chosen, $dir/seed$seed/ffts_top.bit"
    exit 0
  fi
done
echo "golden.sh: no seed of $* met every check" >&2
exit 1
