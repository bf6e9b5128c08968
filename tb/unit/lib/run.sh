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
