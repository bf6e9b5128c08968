#!/usr/bin/env bash
# usage: tb/unit/stitch/plant.sh [WORK_DIR]
# each planted fault must make the record check of tb/unit/stitch/run.sh fail, with a record word
# that differs unless the plant names the message it expects
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$PWD/${1:-build/stitch/plant}
missed=0
count=0

plant() {
  local file=$1 from=$2 to=$3 message=${4:-"^stitch: record .* word"}
  count=$((count + 1))
  rm -rf "$work" && mkdir -p "$work/rtl" "$work/tb/unit"
  cp -r rtl/ffts_pkg.sv rtl/lib rtl/signal "$work/rtl/"
  cp -r tb/unit/split tb/unit/stitch "$work/tb/unit/"
  mkdir -p "$work/model" && cp -r model/ffts "$work/model/"
  # further pairs of texts are changes made with the fault, such as a check of the unit taken out
  shift $(( $# < 4 ? $# : 4 ))
  grep -qF -- "$from" "$work/$file" || { echo "plant: '$from' not in $file"; missed=1; return; }
  python3 - "$work/$file" "$from" "$to" "$@" <<'PY' || { echo "plant: a text of the plant is not in $file"; missed=1; return; }
import sys
path, *pairs = sys.argv[1:]
text = open(path).read()
for old, new in zip(pairs[::2], pairs[1::2]):
    if old not in text:
        sys.exit(1)
    text = text.replace(old, new, 1)
open(path, "w").write(text)
PY
  if (cd "$work" && BUILD="$work/build" tb/unit/stitch/run.sh > "$work.$count.log" 2>&1); then
    echo "MISSED: $file: '$from' -> '$to'"
    missed=1
  elif ! grep -q -- "$message" "$work.$count.log"; then
    echo "MISSED: $file: '$from' failed without '$message'"
    missed=1
  else
    echo "caught: $file: '$from' -> '$to'"
  fi
}

plant rtl/signal/dump_stitch.sv "current.chop_phase, current.chop_enable, order," \
  "current.chop_enable, current.chop_phase, order,"
plant rtl/signal/dump_stitch.sv "current.chop_edge_known, current.chop_end," \
  "current.chop_edge_known, {current.chop_end[0], current.chop_end[1]},"
plant rtl/signal/dump_stitch.sv "current.chop_edge_known, current.chop_end," \
  "current.chop_edge_known | current.chop_phase, current.chop_end,"
plant rtl/signal/dump_stitch.sv "{current.chop_offset[31:18]," "{current.chop_offset[30:17],"
plant rtl/signal/dump_stitch.sv "{current.chop_offset[17:9], current.meas_count_b," \
  "{current.chop_offset[8:0], current.meas_count_b,"
plant rtl/signal/dump_stitch.sv "current.chop_offset[8:0], current.meas_count_a};" \
  "current.chop_offset[17:9], current.meas_count_a};"

# the old count of words in flight, taken down by every write into the FIFO with the abort entry
# included, and the readout's own check of that count taken out, so that the record check must find
# the records that never follow an abort entry
plant rtl/signal/dump_stitch.sv "in_flight + 6'(issue) - 6'(wr_word);" \
  "in_flight + 6'(issue) - 6'(wr_valid && wr_ready);" "^stitch: record [0-9]* missing" \
  "if (32'(in_flight) != \$countones(pipe_valid) + 32'(wr_word))" "if (1'b0)"

exit $missed
