#!/usr/bin/env bash
# usage: tb/unit/capture/run.sh [BUILD_DIR] [extra verilator arguments]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/capture/tb}
shift || true
mkdir -p "$build"

rtl=("$root"/rtl/lib/cdc_sync.sv "$root"/rtl/lib/cdc_pulse.sv "$root"/rtl/lib/cdc_handshake.sv
     "$root"/rtl/lib/cdc_fifo.sv "$root"/rtl/lib/reset_sync.sv
     "$root"/rtl/capture/capture_pkg.sv "$root"/rtl/capture/capture_io.sv
     "$root"/rtl/capture/capture_core.sv "$root"/rtl/capture/adc_capture.sv
     "$root"/rtl/control/adc_align.sv "$root"/rtl/control/adc_spi.sv)
models=("$root"/tb/ecp5/DELAYF.sv "$root"/tb/ecp5/IDDRX2F.sv
        "$root"/tb/ecp5/ECLKSYNCB.sv "$root"/tb/ecp5/CLKDIVF.sv "$root"/tb/ecp5/DCCA.v)

# lint, every warning is an error
for top in adc_capture adc_align adc_spi; do
  verilator --lint-only -Wall --timescale 1ps/1ps --top-module "$top" \
    "$root"/tb/unit/capture/lint.vlt "${models[@]}" "${rtl[@]}" \
    || { echo "run.sh: lint of $top failed" >&2; exit 1; }
done

verilator --binary --timing -j 2 -O1 -CFLAGS -O1 \
  -Wno-ZERODLY -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  --top-module tb_capture -Mdir "$build/obj" -o tb_capture "$@" \
  "${models[@]}" "${rtl[@]}" "$root"/tb/unit/capture/converter_model.sv "$root"/tb/unit/capture/tb_capture.sv \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "run.sh: build failed" >&2; exit 1; }

set +e
"$build/obj/tb_capture" | tee "$build/sim.log"
status=${PIPESTATUS[0]}
set -e

# the simulation must end on its own PASS line
if [ "$status" -ne 0 ] || ! grep -qx "PASS" "$build/sim.log" || grep -q "ERROR" "$build/sim.log"; then
  echo "run.sh: capture testbench failed" >&2
  exit 1
fi
echo "run.sh: capture testbench passed"
