#!/usr/bin/env bash
# each planted fault must make the queue testbench fail
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$PWD/build/queue/plant
missed=0
count=0

plant() {
  local file=$1 from=$2 to=$3 message=$4
  count=$((count + 1))
  [ -z "${ONLY:-}" ] || [ "$ONLY" = "$count" ] || return 0
  rm -rf "$work" && mkdir -p "$work/rtl/system" "$work/tb/unit/queue" "$work/tb/models" "$work/tb/ecp5" "$work/flow"
  cp rtl/ffts_pkg.sv "$work/rtl/"
  cp rtl/system/*.sv "$work/rtl/system/"
  cp tb/unit/queue/run.sh tb/unit/queue/tb_queue.sv "$work/tb/unit/queue/"
  cp tb/models/sdram_model.sv "$work/tb/models/"
  cp tb/ecp5/ODDRX1F.v "$work/tb/ecp5/"
  cp flow/lint.vlt "$work/flow/"
  grep -qF -- "$from" "$work/$file" || { echo "plant: '$from' not in $file"; missed=1; return; }
  python3 - "$work/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if (cd "$work" && LINT=0 tb/unit/queue/run.sh >"$work.$count.log" 2>&1); then
    echo "MISSED: $file: '$from' -> '$to'"
    missed=1
  elif ! grep -q -- "$message" "$work.$count.log"; then
    echo "MISSED: $file: failed without '$message'"
    missed=1
  else
    echo "caught: $file: '$from' -> '$to' ($(grep -m1 -- "$message" "$work.$count.log" | sed 's/^ *//' | cut -c1-100))"
  fi
}

plant rtl/system/dump_queue.sv "else     space <= used + 12'(commit) < 12'(SLOTS);" "else     space <= 1'b1;" "room flag set while the ring is full"
plant rtl/system/dump_queue.sv "position_open <= position != position_last;" "position_open <= 1'b1;" "send position flags stale"
plant rtl/system/dump_queue.sv "assign s_next       = rewind ? a_next : s_other;" "assign s_next       = rewind ? a : s_other;" "FAIL queue_rewind_at_completion"
plant rtl/system/dump_queue.sv "12'd3:   store_data = w;" "12'd3:   store_data = w + d;" "FAIL queue_sequence_after_drop"
plant rtl/system/dump_queue.sv "        d        <= '0;" "" "expected 0 drops"
plant rtl/system/dump_queue.sv "ack_enable && ack_run_match &&" "ack_enable &&" "FAIL acknowledgement_checks"
plant rtl/system/dump_queue.sv "< {20'd0, in_flight}" "<= {20'd0, in_flight}" "room flag set while the ring is full"
plant rtl/system/dump_queue.sv "if (producer == P_WRITE) aborted_total" "if (1'b0) aborted_total" "FAIL abort_entries"
plant rtl/system/dump_queue.sv "11'd0, {1'b0, fragment_last} + 5'd1" "12'd0, fragment_last + 4'd1" "FAIL records_to_datagrams"
plant rtl/system/sdram_ctrl.sv "parameter int CAPTURE_DELAY  = 2," "parameter int CAPTURE_DELAY  = 1," "FAIL records_to_datagrams"
plant rtl/system/sdram_ctrl.sv "parameter int T_RP           = 2," "parameter int T_RP           = 1," "(tRP)"
plant rtl/system/sdram_ctrl.sv "parameter int REFRESH_CYCLES = 760," "parameter int REFRESH_CYCLES = 800," "refresh late"
plant rtl/system/sdram_ctrl.sv "S_TERMINATE: command = CMD_BST;" "S_TERMINATE: command = burst_write ? CMD_BST : CMD_PRECHARGE;" "(tRAS)"
plant rtl/system/sdram_io.sv "assign sdram_dq = dq_enable ? dq_pad : 16'bz;" "assign sdram_dq = sd_dq_oe ? dq_pad : 16'bz;" "FAIL records_to_datagrams"
plant rtl/system/dump_queue.sv "assign complete   = done && !cancelled;" "assign complete   = done;" "ERROR in rewind_during_send"
plant rtl/system/dump_queue.sv "assign ack_retry  = ack_pending && ack_moved;" "assign ack_retry  = 1'b0;" "FAIL acknowledgement_retry"
plant tb/models/sdram_model.sv "parameter real T_AC      = 5.4," "parameter real T_AC      = 9.5," "FAIL records_to_datagrams"

# collisions on the record and fragment buffers, which synthesis builds without a bypass
plant rtl/system/dump_queue.sv "assign buffer_write_address = {fill_page, fill_offset};" "assign buffer_write_address = buffer_read_address;" "record buffer write meets the read of its word"
plant rtl/system/dump_queue.sv "assign fragment_write = sender == T_FILL && mem_rd_valid && fill_half;" "assign fragment_write = sender == T_SEND;" "fragment buffer write meets the read of a sent word"

[ -n "${ONLY:-}" ] || echo "$count faults planted"
exit $missed
