#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/readout/tb_frame}
mkdir -p "$build"
rtl="$root/rtl/ffts_pkg.sv $root/rtl/signal/stitch_pkg.sv $root/rtl/signal/frame_ctrl.sv"

verilator --lint-only -Wall "$root/tb/unit/split/lint.vlt" $rtl --top-module frame_ctrl

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" \
  --top-module tb_frame_ctrl -o tb_frame_ctrl $rtl "$root/tb/unit/frame/tb_frame_ctrl.sv" \
  > "$build/build.log"

python3 "$root/tb/unit/frame/frame_vectors.py" gen "$build/events.txt"
"$build/obj/tb_frame_ctrl" +events="$build/events.txt" +log="$build/log.txt" > "$build/sim.log"
python3 "$root/tb/unit/frame/frame_vectors.py" check "$build/log.txt"

# planted fault: the bin-list load taken a cycle early from the frame counter must be caught by
# its own check when it no longer waits for the last frame
plant=$build/plant
mkdir -p "$plant"
from="load_next       <= frame_end_early && last_frame;"
grep -qF -- "$from" "$root/rtl/signal/frame_ctrl.sv" || { echo "plant: load_next line not in frame_ctrl.sv"; exit 1; }
python3 - "$from" "$root/rtl/signal/frame_ctrl.sv" "$plant/frame_ctrl.sv" <<'PY'
import sys
old, src, dst = sys.argv[1:]
open(dst, "w").write(open(src).read().replace(old, "load_next       <= frame_end_early;", 1))
PY
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$plant/obj" \
  --top-module tb_frame_ctrl -o tb_frame_ctrl "$root/rtl/ffts_pkg.sv" "$root/rtl/signal/stitch_pkg.sv" \
  "$plant/frame_ctrl.sv" "$root/tb/unit/frame/tb_frame_ctrl.sv" > "$plant/build.log" 2>&1 \
  || { tail -20 "$plant/build.log"; exit 1; }
if "$plant/obj/tb_frame_ctrl" +events="$build/events.txt" +log="$plant/log.txt" > "$plant/sim.log" 2>&1; then
  echo "MISSED: frame_ctrl bin-list load without the last frame"; exit 1
elif ! grep -q "bin-list load out of step" "$plant/sim.log"; then
  echo "MISSED: frame_ctrl bin-list load fault failed without its message"; tail -5 "$plant/sim.log"; exit 1
fi
echo "caught: frame_ctrl bin-list load without the last frame"
