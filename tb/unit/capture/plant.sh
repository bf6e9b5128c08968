#!/usr/bin/env bash
# usage: tb/unit/capture/plant.sh [BUILD_DIR]
# each planted fault must stop the capture testbench with the expected message
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/capture/plant}
missed=0
count=0

plant() {
  local file=$1 from=$2 to=$3 message=$4
  count=$((count + 1))
  [ -z "${ONLY:-}" ] || [ "$ONLY" = "$count" ] || return 0
  local copy=$work/$count
  rm -rf "$copy" && mkdir -p "$copy/tb/unit" "$copy/rtl"
  cp -r "$root"/rtl/lib "$root"/rtl/capture "$root"/rtl/control "$copy/rtl/"
  cp -r "$root"/tb/ecp5 "$copy/tb/"
  cp -r "$root"/tb/unit/capture "$copy/tb/unit/"
  grep -qF -- "$from" "$copy/$file" || { echo "plant $count: '$from' not in $file"; missed=1; return; }
  python3 - "$copy/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if "$copy/tb/unit/capture/run.sh" "$copy/build" > "$copy.log" 2>&1; then
    echo "MISSED: $file: '$from' -> '$to'"
    missed=1
  elif ! grep -q -- "$message" "$copy.log"; then
    echo "MISSED: $file: failed without '$message'"
    missed=1
  else
    echo "caught: $file ($(grep -m1 -- "$message" "$copy.log" | sed 's/^ *//' | cut -c1-120))"
  fi
}

plant rtl/control/adc_align.sv \
  "assign send_command = command_state && !sent && !cmd_valid && cmd_ready_q && command_guard == '0;" \
  "assign send_command = command_state && cmd_ready_q;" \
  "command sent while the slot is full"
plant rtl/control/adc_align.sv \
  "assign send_write = spi_state && !sent && !spi_valid && spi_ready_q && spi_hold && write_guard == '0;" \
  "assign send_write = spi_state && spi_ready_q && spi_hold;" \
  "sequencer transfer sent while another"
plant rtl/control/adc_align.sv \
  "assign send_write = spi_state && !sent && !spi_valid && spi_ready_q && spi_hold && write_guard == '0;" \
  "assign send_write = spi_state && !sent && !spi_valid && spi_ready_q;" \
  "host transfer between two sequencer writes"
plant rtl/control/adc_align.sv \
  "    status_q <= status;" \
  "    status_q <= status_valid ? status : '0;" \
  "status changed between its match and its step"
plant rtl/control/adc_align.sv \
  "        step_at[state] <= 1'b1;" \
  "        step_at[state + 5'd1] <= 1'b1;" \
  "step strobe outside its state"
plant rtl/control/adc_align.sv \
  "settle_done <= wait_count == 12'(SETTLE_CYCLES - 1);" \
  "settle_done <= wait_count == 12'(SETTLE_CYCLES - 2);" \
  "settle flag differs from the counter"
plant rtl/capture/capture_core.sv \
  ".rst_in(rst_sys | rst_sig), .rst_out(level_link_rst)" \
  ".rst_in(rst_sys), .rst_out(level_link_rst)" \
  "counted 1 faults and 1 alignments"
plant rtl/capture/capture_core.sv \
  "count_zero <= (count == 7'd1);" \
  "count_zero <= (count == 7'd2);" \
  "count_zero 1 disagrees with count 1"
plant rtl/capture/capture_core.sv \
  "idle_limit_less <= cap_cmd.arg[15:0] - 1'b1;" \
  "idle_limit_less <= cap_cmd.arg[15:0];" \
  "idle limit copies"
plant rtl/capture/capture_core.sv \
  "reached[lane]    <= (idle_count[lane] == idle_limit_less);" \
  "reached[lane]    <= 1'b0;" \
  "reached flag 0 disagrees"

[ -n "${ONLY:-}" ] || echo "$count faults planted"
exit $missed
