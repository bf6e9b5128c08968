#!/usr/bin/env bash
# usage: tb/boot/plant.sh [BUILD_DIR]
# each planted fault must make at least one boot case fail
set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}

dir=${1:-build/boot/plant}
mkdir -p "$dir"
status=0

judge() {
  local name=$1 log=$2
  if ! grep -q '^RESULT [a-z_]* FAIL' "$log"; then
    echo "plant.sh: $name NOT caught"
    status=1
  else
    echo "plant.sh: $name caught, failing $(grep '^RESULT [a-z_]* FAIL' "$log" | awk '{print $2}' | tr '\n' ' ')"
  fi
}

# rules of the loader model and of the flash model, on the image built once
BOOT_BUILD=$dir/build tb/boot/run.sh first_start > "$dir/build.log" 2>&1
grep -q '^RESULT first_start PASS' "$dir/build.log" || { echo "plant.sh: unplanted first_start fails"; exit 1; }
for rule in reload_from_zero erase_none command_table; do
  BOOT_BUILD=$dir/build BOOT_REUSE=1 tb/boot/run.sh --plant $rule > "$dir/$rule.log" 2>&1
  judge $rule "$dir/$rule.log"
done

# faults in a copy of the flash controller and of the boot sequencer
plant() {
  local name=$1 file=$2 expression=$3
  mkdir -p "$dir/$name"
  sed "$expression" "$file" > "$dir/$name/$(basename "$file")"
  if cmp -s "$file" "$dir/$name/$(basename "$file")"; then
    echo "plant.sh: $name did not change $file"
    status=1
    return
  fi
  sed "s|^$file\$|$dir/$name/$(basename "$file")|" flow/sources.f > "$dir/$name/sources.f"
  BOOT_BUILD=$dir/$name BOOT_SOURCES=$dir/$name/sources.f tb/boot/run.sh "${@:4}" > "$dir/$name.log" 2>&1
  if grep -q '^RESULT boot build FAIL' "$dir/$name.log"; then
    echo "plant.sh: $name did not build"
    status=1
    return
  fi
  judge "$name" "$dir/$name.log"
}

plant golden_writable rtl/control/flash_ctrl.sv \
  "s/localparam logic \[7:0\] WRITABLE_FIRST = 8'h80;/localparam logic [7:0] WRITABLE_FIRST = 8'h00;/" \
  golden_write_refused
plant torn_distance rtl/control/flash_boot.sv \
  "s/valid ? op_rdata\[15:0\] + 16'd2/valid ? op_rdata[15:0] + 16'd1/" \
  torn_count_word count_power_loss
plant buffer_read_collision rtl/control/flash_ctrl.sv \
  "s/end else if (request \&\& write_buffer \&\& !busy) begin/end else if (request \&\& (write_buffer || read_buffer) \&\& !busy) begin/" \
  first_start
grep -qs "host read of a buffer word in the cycle it is written" "$dir"/buffer_read_collision/first_start.log \
    "$dir"/buffer_read_collision/first_start/*.log || {
  echo "plant.sh: buffer_read_collision did not stop at the buffer collision check"
  status=1
}

exit $status
