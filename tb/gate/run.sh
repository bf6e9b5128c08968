#!/usr/bin/env bash
# usage: tb/gate/run.sh [--keep-netlist] [CASE]
set -euo pipefail
cd "$(dirname "$0")/../.."
source tb/top/case_summary.sh
export TMPDIR=/tmp

keep_netlist=0
if [[ ${1:-} == --keep-netlist ]]; then
  keep_netlist=1
  shift
fi
name=${1:-normal_dumps}
build=${GATE_BUILD:-build/gate}
mkdir -p "$build"
start=$SECONDS

# The coefficient bank backdoor of the testbench reaches into RTL memories, which the netlist does not
# have, so a copy without it runs and the coefficients are loaded through the register protocol.
python3 tb/gate/wrapper.py --testbench-out "$build/tb_top.sv" || { echo "RESULT gate FAIL (testbench copy)"; exit 1; }

# dumps are shortened as in the RTL run, which needs the parameter in the netlist itself
frames=""
params=()
generator=(--front-door)
if grep -q 'MIN_DUMP_FRAMES' rtl/top/ffts_top.sv; then
  frames=${GATE_DUMP_FRAMES:-16}
  params=(-G "MIN_DUMP_FRAMES=$frames")
  generator+=(--dump-frames "$frames")
fi

# the models of tb/gate are checked against integer products, the yosys LUT4 and RTL units with block RAM
cell_models=$(yosys-config --datdir)/ecp5
sed -n '/^module LUT4(/,/^endmodule/p' "$cell_models/common_sim.vh" | sed 's/^module LUT4(/module LUT4_yosys(/' \
  > "$build/LUT4_yosys.v"
for check in mult_check lut_check; do
  iverilog -g2012 -s "$check" -o "$build/$check.vvp" "tb/gate/$check.sv" tb/ecp5/MULT18X18D.v tb/gate/LUT4.v \
    "$build/LUT4_yosys.v" && vvp -n "$build/$check.vvp" > "$build/$check.log" 2>&1 || true
  grep '^RESULT' "$build/$check.log" || true
  grep -q "^RESULT $check PASS" "$build/$check.log" || { echo "RESULT gate FAIL ($check)"; exit 1; }
done
python3 tb/gate/bram_check.py --build "$build/bram_check" || { echo "RESULT gate FAIL (bram_check)"; exit 1; }

# Verilator compiles a copy of the netlist with the cell models flattened in by yosys, because it gives
# about a third less C++ than the netlist with one module instance per cell.
netlist=$build/ffts_top_netlist.v
simulated=$build/ffts_top_sim.v
cells=$cell_models/cells_bb.v
keep=$(python3 tb/gate/wrapper.py --testbench "$build/tb_top.sv" --keep)
rm -f "$simulated"
if [[ $keep_netlist -eq 0 || ! -s $netlist ]]; then
  rm -f "$netlist"
  sources=$(grep -v '^#' flow/sources.f | tr '\n' ' ')
  yosys -q -l "$build/synth.log" -p "
    read_slang -D SYNTHESIS --top ffts_top ${params[*]} $cells $sources
    setattr -set keep 1 $keep
    synth_ecp5 -nowidelut -top ffts_top
    techmap -map +/simcells.v t:\$_TBUF_
    rename ffts_top ffts_top_netlist
    write_verilog -noattr $netlist
    tee -q -o $build/utilization.txt stat
  " || { echo "RESULT gate FAIL (synthesis)"; exit 1; }
  echo "gate: netlist after $((SECONDS - start)) s"
fi

# the netlist is read back from its file, where every flip-flop is a plain TRELLIS_FF again
yosys -q -l "$build/flatten.log" -p "
  read_verilog -lib $cells
  read_verilog -sv $netlist
  read_verilog -overwrite -I$cell_models $cell_models/cells_sim.v
  read_verilog -overwrite tb/gate/LUT4.v
  hierarchy -top ffts_top_netlist
  setattr -set keep 1 $keep
  proc
  flatten
  delete t:\$scopeinfo
  opt_expr
  opt_clean -purge
  write_verilog -noattr $simulated
" || { echo "RESULT gate FAIL (flattening the cell models)"; exit 1; }

python3 tb/gate/wrapper.py --testbench "$build/tb_top.sv" --netlist "$simulated" --out "$build/ffts_top_gate.sv" \
  ${frames:+--dump-frames "$frames"} || { echo "RESULT gate FAIL (wrapper)"; exit 1; }

# testbench on the netlist
defines=(+define+TB_RECORD_TAP=tb_top.dut.core)
[[ -n $frames ]] && defines+=(+define+TB_MIN_DUMP_FRAMES=$frames)

verilator --binary --timing -j "${GATE_JOBS:-2}" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 --output-split-cfuncs 2000 \
  "${defines[@]}" \
  rtl/ffts_pkg.sv tb/gate/DP16KD.v "$simulated" "$build/ffts_top_gate.sv" \
  tb/ecp5/*.v tb/ecp5/*.sv tb/models/sdram_model.sv tb/top/adc_model.sv tb/top/phy_model.sv "$build/tb_top.sv" \
  --top-module tb_top -Mdir "$build/obj" -o tb_gate > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"; echo "RESULT gate FAIL (build)"; exit 1; }
echo "gate: testbench built after $((SECONDS - start)) s"

simulate() {
  local dir=$1
  timeout "${GATE_TIMEOUT:-14400}" "$build/obj/tb_gate" +dir="$dir" $(cat "$dir/plusargs") \
    > "$dir/sim.log" 2>&1 || true
  case_summary "$name" "$dir/sim.log"
}

python3 tb/top/cases.py "$name" --out "$build/cases" "${generator[@]}" > /dev/null
dir=$build/cases/$name
simulate "$dir"
grep -E '^INFO .*(records compared|aligned and ready|datagrams,|SDRAM)' "$dir/sim.log" || true
grep -E '^- Verilator: \$finish|walltime' "$dir/sim.log" || true
echo "gate: $name after $((SECONDS - start)) s"
grep -q "^RESULT $name PASS" "$dir/sim.log" || exit 1

# A front-door case does not wait for its own records as datagrams, so the netlist must at least
# have sent datagrams through the SDRAM before the case ended.
datagrams=$(sed -n "s/^INFO $name: .* \([0-9]*\) datagrams, 0 with errors$/\1/p" "$dir/sim.log")
bursts=$(sed -n "s/^INFO $name: SDRAM \([0-9]*\) read bursts, \([0-9]*\) words written.*/\1 \2/p" "$dir/sim.log")
read -r reads writes <<< "${bursts:-0 0}"
if [[ ${datagrams:-0} -eq 0 || $reads -eq 0 || $writes -eq 0 ]]; then
  echo "RESULT gate FAIL (datagrams ${datagrams:-none}, SDRAM read bursts $reads, words written $writes)"
  exit 1
fi
echo "RESULT gate PASS ($datagrams datagrams, $reads SDRAM read bursts)"
