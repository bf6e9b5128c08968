#!/usr/bin/env bash
# each planted fault must make its testbench fail
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$PWD/${WORK:-build/corr/plant}
missed=0
count=0

plant() {
  local unit=$1 file=$2 from=$3 to=$4 defines=${5:-} message=${6:-}
  count=$((count + 1))
  rm -rf "$work" && mkdir -p "$work/rtl/signal" "$work/tb/unit/corr"
  cp rtl/ffts_pkg.sv "$work/rtl/"
  cp rtl/signal/*.sv "$work/rtl/signal/"
  cp tb/unit/corr/* "$work/tb/unit/corr/"
  cp -r tb/ecp5 "$work/tb/"
  mkdir -p "$work/model" && cp -r model/ffts "$work/model/"
  grep -qF -- "$from" "$work/$file" || { echo "plant: '$from' not in $file"; missed=1; return; }
  python3 - "$work/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if (cd "$work" && LINT=0 DEFINES=$defines tb/unit/corr/run.sh "$unit" >"$work.$count.log" 2>&1); then
    echo "MISSED: $unit, $file: '$from' -> '$to'"
    missed=1
  elif [ -n "$message" ] && ! grep -q "$message" "$work.$count.log"; then
    echo "MISSED: $unit, $defines failed without '$message'"
    missed=1
  else
    echo "caught: $unit, $file: '$from' -> '$to'"
  fi
}

plant corr  rtl/signal/mismatch_corr.sv "(SW-15)'(total_9[14])" "(SW-15)'(1'b0)"
plant corr  rtl/signal/mismatch_corr.sv "write_addr <= {!active_set, cmd.addr};" "write_addr <= {active_set, cmd.addr};"
plant corr  rtl/signal/mismatch_corr.sv "(in_token.coef_set != active_set)" "1'b1"
plant corr  rtl/signal/mismatch_corr.sv "assign out_first = first_pipe[LATENCY-1];" "assign out_first = first_pipe[LATENCY-2];"
plant corr  rtl/signal/mismatch_corr.sv "{swap_request, cmd_ready} <= 2'b00;" "{swap_request, cmd_ready} <= 2'b01;"
plant corr  rtl/signal/mult18_reg.sv ".REG_OUTPUT_CLK(\"CLK0\")" ".REG_OUTPUT_CLK(\"NONE\")"
plant integ rtl/signal/power_integ.sv "frame_done <= write_enable_6 && last_6;" "frame_done <= write_enable_6 && last_5;"
plant integ rtl/signal/power_integ.sv "sum_5[ACC_W] ? ACC_MAX : sum_5[ACC_W-1:0]" "sum_5[ACC_W-1:0]"
plant integ rtl/signal/power_integ.sv "previous_4 <= token_3.first ? '0 :" "previous_4 <= 1'b0 ? '0 :"
plant integ rtl/signal/power_integ.sv "rd_data   <= rd_busy_3 ? '0 :" "rd_data   <= 1'b0 ? '0 :"
plant integ tb/unit/corr/tb_power_integ.sv "ifdef PLANT_REPEAT" "ifdef PLANT_REPEAT" +define+PLANT_REPEAT "read-after-write hazard"
plant meas  rtl/signal/meas_accum.sv "write_word_7 <= {sum_6[MEAS_W], {(MEAS_W-1){!sum_6[MEAS_W]}}};" "write_word_7 <= sum_6[MEAS_W-1:0];"
plant meas  rtl/signal/meas_accum.sv "source[s] <= slot_4;" "source[s] <= 6'(s);"
plant meas  rtl/signal/meas_accum.sv "im_4 <= k1_3 - k2_3;" "im_4 <= k2_3 - k1_3;"
plant meas  rtl/signal/meas_accum.sv "if (list_load_replica[s / LOAD_GROUP]) begin" "if (1'b1) begin"
plant meas  rtl/signal/meas_accum.sv "list_load_replica[g] <= in_first_early && in_token.first;" "list_load_replica[g] <= in_first_early;" "" "bin-list load out of step"
plant meas  rtl/signal/meas_accum.sv "frame_done <= write_enable_7 && final_entry_7;" "frame_done <= write_enable_7 && entry_6 == 9'd511;"
plant meas  rtl/signal/meas_accum.sv "else if (saturating_7)    saturated" "else if (1'b0)    saturated"
plant meas  rtl/signal/meas_accum.sv "if (compute_token.first)  saturated" "if (1'b0)  saturated"
plant meas  rtl/signal/meas_accum.sv "capture_read_addr <= {compute_parity," "capture_read_addr <= {fill," "" "read and written in one cycle"

exit $missed
