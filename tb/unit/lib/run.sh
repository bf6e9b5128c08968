#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/lib
mkdir -p $out
verilator --lint-only -Wall rtl/lib/*.sv --top-module cdc_fifo
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $out/tb_cdc_fifo \
  --top-module tb_cdc_fifo rtl/lib/*.sv tb/unit/lib/tb_cdc_fifo.sv -o tb_cdc_fifo >/dev/null
$out/tb_cdc_fifo/tb_cdc_fifo | tee $out/tb_cdc_fifo.log
grep -q "^PASS" $out/tb_cdc_fifo.log

verilator --lint-only -Wall rtl/lib/cdc_sync.sv rtl/lib/cdc_handshake.sv --top-module cdc_handshake -GLOAD_GROUP=16
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $out/tb_cdc_handshake \
  --top-module tb_cdc_handshake rtl/lib/*.sv tb/unit/lib/tb_cdc_handshake.sv -o tb_cdc_handshake >/dev/null
$out/tb_cdc_handshake/tb_cdc_handshake | tee $out/tb_cdc_handshake.log
grep -q "^PASS" $out/tb_cdc_handshake.log

verilator --lint-only -Wall rtl/lib/reg_slice.sv --top-module reg_slice
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $out/tb_reg_slice \
  --top-module tb_reg_slice rtl/lib/reg_slice.sv tb/unit/lib/tb_reg_slice.sv -o tb_reg_slice >/dev/null
$out/tb_reg_slice/tb_reg_slice | tee $out/tb_reg_slice.log
grep -q "^PASS" $out/tb_reg_slice.log

# planted fault: the full flag of the FIFO must be caught by its own check
plant=$out/plant_cdc_fifo
mkdir -p $plant
from="wr_full      <= (wr_level_next == PW'(2**DEPTH_LOG2));"
grep -qF -- "$from" rtl/lib/cdc_fifo.sv || { echo "plant: full flag line not in cdc_fifo.sv"; exit 1; }
python3 - "$from" rtl/lib/cdc_fifo.sv $plant/cdc_fifo.sv <<'PY'
import sys
old, src, dst = sys.argv[1:]
open(dst, "w").write(open(src).read().replace(old, "wr_full      <= 1'b0;", 1))
PY
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $plant/obj --top-module tb_cdc_fifo \
  rtl/lib/cdc_sync.sv rtl/lib/reset_sync.sv $plant/cdc_fifo.sv tb/unit/lib/tb_cdc_fifo.sv -o tb_cdc_fifo \
  > $plant/build.log 2>&1 || { tail -20 $plant/build.log; exit 1; }
if $plant/obj/tb_cdc_fifo > $plant/sim.log 2>&1; then
  echo "MISSED: cdc_fifo full flag held low"; exit 1
elif ! grep -q "full flag 0 disagrees with level 16" $plant/sim.log; then
  echo "MISSED: cdc_fifo full flag held low failed without its message"; tail -5 $plant/sim.log; exit 1
fi
echo "caught: cdc_fifo full flag held low ($(grep -m1 'full flag' $plant/sim.log | cut -c1-100))"
