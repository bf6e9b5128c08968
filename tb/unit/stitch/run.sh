#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/readout/tb_stitch}
mkdir -p "$build"
here="$root/tb/unit/stitch"
rtl="$root/rtl/ffts_pkg.sv $root/rtl/signal/stitch_pkg.sv $root/rtl/lib/cdc_sync.sv
     $root/rtl/lib/reset_sync.sv $root/rtl/lib/cdc_fifo.sv $root/rtl/signal/stitch_delay.sv
     $root/rtl/signal/float_scale.sv $root/rtl/signal/dump_stitch.sv"

verilator --lint-only -Wall "$root/tb/unit/split/lint.vlt" $rtl --top-module dump_stitch

# conversion and gain alone
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/float" \
  --top-module tb_float_scale -o tb_float_scale \
  "$root/rtl/signal/float_scale.sv" "$here/tb_float_scale.sv" > "$build/float_build.log"
python3 "$here/float_vectors.py" gen "$build/float_vectors.txt"
"$build/float/tb_float_scale" +vectors="$build/float_vectors.txt" +log="$build/float_log.txt" \
  > "$build/float_sim.log"
python3 "$here/float_vectors.py" check "$build/float_log.txt"

# whole records at two read latencies, then records after a consumer held past abandoned records
failed=0
for latency in "3 2" "4 4"; do
  set -- $latency
  obj="$build/stitch_$1_$2"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$obj" \
    --top-module tb_dump_stitch -o tb_dump_stitch -GRD_LATENCY=$1 -GMEAS_RD_LATENCY=$2 \
    $rtl "$here/tb_dump_stitch.sv" > "$obj.log"
  for plan in records held held_twice; do
    python3 "$here/record_vectors.py" gen "$obj/$plan.txt" --plan $plan --data "$obj/${plan}_rec"
    "$obj/tb_dump_stitch" +plan="$obj/$plan.txt" +log="$obj/${plan}_log.txt" +data="$obj/${plan}_rec" \
      > "$obj/${plan}_sim.log" 2>&1 || { tail -3 "$obj/${plan}_sim.log"; failed=1; }
    python3 "$here/record_vectors.py" check "$obj/${plan}_log.txt" --plan $plan || failed=1
  done
done
exit $failed
