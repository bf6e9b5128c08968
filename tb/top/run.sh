#!/usr/bin/env bash
# usage: tb/top/run.sh [--coverage] [--ideal] [--front-door] [--rates] [--drain] [--plant CASE:WORD] [CASE...|ci|all]
set -euo pipefail
cd "$(dirname "$0")/../.."
source tb/top/case_summary.sh
export TMPDIR=${TMPDIR:-/tmp}

ci_cases=(checker_selftest normal_dumps lane_fault_mid_frame coefficient_swap clipped_offset queue_link_pulled
          queue_fill time_set_after_reset chop_phases)
all_cases=(checker_selftest normal_dumps clipped_offset realign_across_boundary realign_phase_step
           lane_fault_mid_frame lane_stop_sweep coefficient_swap domain_resets front_door_load
           queue_link_pulled queue_rewind_mid_drain queue_fill register_blocks queue_go_back_n phy_100_mbps
           measurement_mode time_set_after_reset pps_events late_ack_after_reset queue_fill_measurement
           queue_reset_mid_drain reset_alone_status records_after_abandon
           chop_phases chop_edge_sweep chop_dump_ends chop_faults chop_signal_reset chop_queue_fill)

coverage=()
generator=()
rates=()
drain=()
plant=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --coverage)   coverage=(--coverage-line); shift ;;
    --ideal)      generator+=(--coefficients ideal); shift ;;
    --front-door) generator+=(--front-door); shift ;;
    --rates)      rates=(+define+TB_RATE_PROBES tb/top/rate_probes.sv); shift ;;
    --drain)      drain=(+define+TB_DRAIN_PROBES tb/top/drain_probes.sv); shift ;;
    --plant)      plant=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
cases=("$@")
[[ ${#cases[@]} -eq 0 || ${cases[0]} == ci ]] && cases=("${ci_cases[@]}")
[[ ${cases[0]} == all ]] && cases=("${all_cases[@]}")

build=${TB_BUILD:-build/tb}
jobs=${TB_JOBS:-2}
mkdir -p "$build"

probes=()
if grep -q 'rec_valid' rtl/top/ffts_core.sv; then
  probes+=(+define+TB_RECORD_TAP=tb_top.dut.core)
fi

# the flash model is clocked from the USRMCLK output, which the netlist copy of the testbench lacks
probes+=(+define+TB_FLASH_CLOCK=tb_top.dut.flash_clock.MCLK)

if grep -q 'MIN_DUMP_FRAMES' rtl/top/ffts_top.sv; then
  probes+=(+define+TB_MIN_DUMP_FRAMES=${TB_DUMP_FRAMES:-16})
  generator+=(--dump-frames "${TB_DUMP_FRAMES:-16}")
fi

# Filling 2,048 slots would take about 2,048 dumps, so queue_fill, queue_fill_measurement and
# chop_queue_fill have a build of their own with a queue of four slots, made alongside the main build.
rm -f "$build/build_fill.status"
if [[ " ${cases[*]} " == *" queue_fill "* || " ${cases[*]} " == *" queue_fill_measurement "* ||
      " ${cases[*]} " == *" chop_queue_fill "* ]]; then
  { status=0
    verilator --binary --timing -j "$jobs" -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    "${coverage[@]}" "${probes[@]}" +define+TB_QUEUE_SLOTS=4 -f flow/sources.f \
    tb/ecp5/*.v tb/ecp5/*.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/top/adc_model.sv \
    tb/top/phy_model.sv tb/top/tb_top.sv \
    +define+TB_CHOPPER tb/top/chop_checks.sv \
    --top-module tb_top -Mdir "$build/obj_fill" -o tb_top > "$build/build_fill.log" 2>&1 || status=$?
    echo "$status" > "$build/build_fill.status"; } &
fi

# Locking to the PPS input takes two pulses one period apart, so pps_events and reset_alone_status
# have a build of their own with a period of 10,000 cycles, made alongside the main build.
rm -f "$build/build_pps.status"
if [[ " ${cases[*]} " == *" pps_events "* || " ${cases[*]} " == *" reset_alone_status "* ]]; then
  { status=0
    verilator --binary --timing -j "$jobs" -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
    --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    "${coverage[@]}" "${probes[@]}" +define+TB_PPS_PERIOD=10000 -f flow/sources.f \
    tb/ecp5/*.v tb/ecp5/*.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/top/adc_model.sv \
    tb/top/phy_model.sv tb/top/tb_top.sv \
    +define+TB_CHOPPER tb/top/chop_checks.sv \
    --top-module tb_top -Mdir "$build/obj_pps" -o tb_top > "$build/build_pps.log" 2>&1 || status=$?
    echo "$status" > "$build/build_pps.status"; } &
fi

# Simulation time goes into scheduling the many timed events of the converter and primitive
# models, not into the design, so one thread per case and several cases at once is fastest.
# The C++ is built with -O2 in place of Verilator's -Os, which runs about a quarter faster.
verilator --binary --timing -j "$jobs" -O3 --x-assign fast --x-initial fast -CFLAGS -O2 \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  "${coverage[@]}" "${probes[@]}" -f flow/sources.f \
  tb/ecp5/*.v tb/ecp5/*.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/top/adc_model.sv \
  tb/top/phy_model.sv tb/top/tb_top.sv \
  +define+TB_CHOPPER tb/top/chop_checks.sv \
  "${rates[@]}" "${drain[@]}" \
  --top-module tb_top -Mdir "$build/obj" -o tb_top > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"; echo "RESULT build FAIL"; exit 1; }

simulate() {
  local name=$1 dir=$2; shift 2
  timeout "${TB_TIMEOUT:-3600}" "${TB_BINARY:-$build/obj/tb_top}" +dir="$dir" $(cat "$dir/plusargs") "$@" \
    +verilator+coverage+file+"$dir/coverage.dat" \
    > "$dir/sim.log" 2>&1 || true
}

generate() {
  python3 tb/top/cases.py "$@" "${generator[@]}" > /dev/null
}

# one case, its report in $build/NAME.out
run_case() {
  local name=$1 start=$SECONDS dir
  case $name in
    queue_fill|queue_fill_measurement|chop_queue_fill)
      dir=$build/$name
      while [[ ! -f $build/build_fill.status ]]; do sleep 5; done
      if [[ $(cat "$build/build_fill.status") == 0 ]]; then
        TB_BINARY=$build/obj_fill/tb_top simulate "$name" "$dir"
      else
        tail -30 "$build/build_fill.log"
        echo "RESULT $name FAIL (build of four queue slots failed)" > "$dir/sim.log"
      fi ;;
    pps_events|reset_alone_status)
      dir=$build/$name
      while [[ ! -f $build/build_pps.status ]]; do sleep 5; done
      if [[ $(cat "$build/build_pps.status") == 0 ]]; then
        TB_BINARY=$build/obj_pps/tb_top simulate "$name" "$dir"
      else
        tail -30 "$build/build_pps.log"
        echo "RESULT $name FAIL (build with the short PPS period failed)" > "$dir/sim.log"
      fi ;;
    checker_selftest)
      generate normal_dumps --out "$build/selftest" \
        ${plant:+--plant "${plant/checker_selftest:/normal_dumps:}"}
      dir=$build/selftest/normal_dumps
      simulate normal_dumps "$dir" +loopback
      sed -i 's/normal_dumps/checker_selftest/' "$dir/sim.log" ;;
    *)
      dir=$build/$name
      simulate "$name" "$dir" ;;
  esac
  {
    case_summary "$name" "$dir/sim.log"
    echo "$name: $((SECONDS - start)) s"
  } > "$build/$name.out"
}

# coverage.py merges every CASE/coverage.dat of the folder, so none may be left from an earlier run
if [[ ${#coverage[@]} -gt 0 ]]; then
  rm -f "$build"/*/coverage.dat "$build/coverage.info" "$build/coverage.txt"
fi

# cases are written first in one process, so the coefficients are derived once
case_names=()
for name in "${cases[@]}"; do
  [[ $name == checker_selftest ]] || case_names+=("$name")
done
if [[ ${#case_names[@]} -gt 0 ]]; then
  generate "${case_names[@]}" --out "$build" ${plant:+--plant "$plant"}
fi

for name in "${cases[@]}"; do
  rm -f "$build/$name.out"
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do wait -n || true; done
  run_case "$name" &
done
wait

failed=()
for name in "${cases[@]}"; do
  if [[ -f $build/$name.out ]]; then
    cat "$build/$name.out"
    grep -q "^RESULT $name PASS" "$build/$name.out" || failed+=("$name")
  else
    echo "RESULT $name FAIL (no report)"
    failed+=("$name")
  fi
done

coverage_failed=0
if [[ ${#coverage[@]} -gt 0 ]]; then
  python3 tb/top/coverage.py "$build" | tee "$build/coverage.txt" || coverage_failed=1
fi

echo "$(( ${#cases[@]} - ${#failed[@]} )) passed, ${#failed[@]} failed"
[[ ${#failed[@]} -eq 0 && $coverage_failed -eq 0 ]]
