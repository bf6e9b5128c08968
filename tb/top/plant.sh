#!/usr/bin/env bash
# usage: [PLANTS="N ..."] tb/top/plant.sh [BUILD_DIR]
# each planted fault must fail its top-level case with the expected message
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/tb_plant}
mkdir -p "$work" && work=$(cd "$work" && pwd)
missed=0
count=0
planted=0

# plants run side by side, PLANT_JOBS at a time, each in its own copy with its own build, all of
# them or those numbered in PLANTS
jobs=${PLANT_JOBS:-4}
chosen=" ${PLANTS:-} "

# further pairs of texts after the message are changes made with the fault in the same file
plant_one() {
  local copy=$1 file=$2 from=$3 to=$4 case=$5 message=$6
  shift 6
  rm -rf "$copy" && mkdir -p "$copy"
  cp -r "$root"/rtl "$root"/tb "$root"/model "$root"/tools "$root"/flow "$copy/"
  mkdir -p "$copy/tests" && cp -r "$root"/tests/cases "$copy/tests/"
  grep -qF -- "$from" "$copy/$file" || { echo "MISSED: '$from' not in $file" > "$copy.result"; return; }
  python3 - "$copy/$file" "$from" "$to" "$@" <<'PY' || { echo "MISSED: a text of the plant is not in $file" > "$copy.result"; return; }
import sys
path, *pairs = sys.argv[1:]
text = open(path).read()
for old, new in zip(pairs[::2], pairs[1::2]):
    if old not in text:
        sys.exit(1)
    text = text.replace(old, new, 1)
open(path, "w").write(text)
PY
  if TB_JOBS=1 TB_BUILD="$copy/build" "$copy/tb/top/run.sh" "$case" > "$copy.log" 2>&1; then
    echo "MISSED: $file: '$from' -> '$to'" > "$copy.result"
  elif ! grep -q -- "$message" "$copy.log"; then
    echo "MISSED: $file: $case failed without '$message'" > "$copy.result"
  else
    echo "caught: $file ($(grep -m1 -- "$message" "$copy.log" | cut -c1-160))" > "$copy.result"
  fi
}

plant() {
  count=$((count + 1))
  [[ $chosen == "  " || $chosen == *" $count "* ]] || return 0
  planted=$((planted + 1))
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  rm -f "$work/$count.result"
  plant_one "$work/$count" "$@" &
}

# a settle step four times as long as the specification's, judged on a realignment case that
# passes, since lane_fault_mid_frame is a listed failure
plant rtl/control/adc_align.sv \
  "parameter int SETTLE_CYCLES = 256," \
  "parameter int SETTLE_CYCLES = 1024," \
  realign_across_boundary "aligned after [0-9]* samples, bound"

# after the second FLUSH the capture path writes each word two words late, with the fault bit of
# its own cycle, so the realignment lands two sample groups (20 ns) from the lead's landing
plant rtl/capture/capture_core.sv \
  "  always_ff @(posedge clk_cap)
    fifo_wr_data <= {word, word_fault};" \
  "  logic [FIFO_W-1:0] older [2];
  logic [1:0]        flushes = '0;
  logic              flush_q = 1'b0;

  always_ff @(posedge clk_cap) begin
    if (word_valid) older <= '{{word, word_fault}, older[0]};
    flush_q <= flush;
    if (flush && !flush_q && flushes != 2'd3) flushes <= flushes + 1'b1;
    fifo_wr_data <= (flushes >= 2'd2) ? {older[1][FIFO_W-1:1], word_fault} : {word, word_fault};
  end" \
  realign_across_boundary "the landings span"

# the same with the words twelve late, beyond the testbench's search of eight either way
plant rtl/capture/capture_core.sv \
  "  always_ff @(posedge clk_cap)
    fifo_wr_data <= {word, word_fault};" \
  "  logic [FIFO_W-1:0] older [12];
  logic [1:0]        flushes = '0;
  logic              flush_q = 1'b0;

  always_ff @(posedge clk_cap) begin
    if (word_valid) older <= '{{word, word_fault}, older[0], older[1], older[2], older[3], older[4], older[5],
                               older[6], older[7], older[8], older[9], older[10]};
    flush_q <= flush;
    if (flush && !flush_q && flushes != 2'd3) flushes <= flushes + 1'b1;
    fifo_wr_data <= (flushes >= 2'd2) ? {older[11][FIFO_W-1:1], word_fault} : {word, word_fault};
  end" \
  realign_across_boundary "match no stream offset within 8"

# a landing that is never taken when one stream offset is left
plant tb/top/tb_top.sv \
  "end else if (kept.size() == 1) begin" \
  "end else if (kept.size() == 1 && 1'b0) begin" \
  realign_across_boundary "undecided after 64 samples"

# a step of converter A that leaves the eighth word before the same clk_sig edge moves no landing
plant tb/top/cases.py \
  "PHASE_STEP_PS = 9_000" \
  "PHASE_STEP_PS = 2_000" \
  realign_phase_step "no landing moved the stream"

# a relocking pulse counted from the predicted mark before it, not the nearest one
plant model/ffts/timestamp.py \
  "(since + self.period // 2) // self.period" \
  "since // self.period" \
  pps_events "word 5: expected"

# a pulse at the late bound of the PPS window rejected
plant rtl/signal/frame_ctrl.sv \
  "high_before <= PERIOD + window - 32'd1;" \
  "high_before <= PERIOD + window - 32'd2;" \
  pps_events "word 6: expected"

# an acknowledgement taken whatever its run number
plant rtl/system/dump_queue.sv \
  "ack_run_match <= ack_entry_run == run_number;" \
  "ack_run_match <= 1'b1;" \
  late_ack_after_reset "ACK_REJECTED reads 0 after the late acknowledgement"

# a fault window four cycles short, which misses the flag on the window's last sample
plant rtl/ffts_pkg.sv \
  "localparam int FAULT_WINDOW    = IDLE_LIMIT_MAX + 1 + 15;" \
  "localparam int FAULT_WINDOW    = IDLE_LIMIT_MAX + 1 + 11;" \
  lane_stop_sweep "ERROR lane_stop_sweep: record [0-9]* word [0-9]*: expected"

# measurement records written with the spectrum's record type
plant rtl/signal/dump_stitch.sv \
  "4'd1:    header_word = {8'd1, 7'd0, current.meas, 4'd0, payload_words};" \
  "4'd1:    header_word = {8'd1, 7'd0, 1'b0, 4'd0, payload_words};" \
  queue_fill_measurement "not a measurement record"

# W and S kept through a system reset, so the queue is not emptied
plant rtl/system/dump_queue.sv \
  "w              <= '0;
      s              <= '0;" \
  "w              <= w;
      s              <= s;" \
  queue_reset_mid_drain "W reads [0-9]* (error 0) in the first cycle after the system reset"

# a send started while the link is down
plant rtl/system/dump_queue.sv \
  "mem_ready && link_held && link_up" \
  "mem_ready" \
  phy_100_mbps "datagrams built after ETH_STATUS read no link"

# the receiving side of the pulse missed crossing left out of the signal reset, as the level fault
# crossing of the capture unit was before it was fixed
plant rtl/control/regfile.sv \
  ".dst_clk(clk_sys), .dst_rst(sig_src_rst), .dst_pulse(missed_sys));" \
  ".dst_clk(clk_sys), .dst_rst(rst_sys), .dst_pulse(missed_sys));" \
  reset_alone_status "reset 0: first read of 00000110 gave"

# an edge decided in the first CHOP_EARLY cycles of a frame no longer blanks the queued token of the
# frame before it, which can hold the first samples of the new phase
plant rtl/signal/frame_ctrl.sv \
  "assign chop_amend = chop_edge && chop_window && previous_chop;" \
  "assign chop_amend = 1'b0;" \
  chop_edge_sweep "integrated by [AB]: samples of"

# the old count of words in flight of the readout, taken down by every write into the record FIFO
# with the abort entry included, and the readout's own check of that count taken out, so that the
# case must find the records that stop after the abandoned one
plant rtl/signal/dump_stitch.sv \
  "in_flight + 6'(issue) - 6'(wr_word);" \
  "in_flight + 6'(issue) - 6'(wr_valid && wr_ready);" \
  records_after_abandon "case stream used up with [0-9]* of [0-9]* records compared" \
  "if (32'(in_flight) != \$countones(pipe_valid) + 32'(wr_word))" "if (1'b0)"

wait
for n in $(seq 1 "$count"); do
  [[ $chosen == "  " || $chosen == *" $n "* ]] || continue
  result=$(cat "$work/$n.result" 2>/dev/null) || result="MISSED: plant $n left no result"
  echo "plant $n: $result"
  case $result in caught:*) ;; *) missed=1 ;; esac
done
echo "$planted of $count faults planted"
exit $missed
