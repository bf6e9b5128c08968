#!/usr/bin/env bash
# usage: tb/unit/eth/plant.sh [BUILD_DIR]
# each planted fault must make the Ethernet testbench fail with its message
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=$PWD/${1:-build/eth/plant}
missed=0
count=0

plant() {
  local file=$1 from=$2 to=$3 message=$4
  count=$((count + 1))
  [ -z "${ONLY:-}" ] || [ "$ONLY" = "$count" ] || return 0
  rm -rf "$work" && mkdir -p "$work/rtl/eth" "$work/rtl/lib" "$work/tb/unit/eth" "$work/tb/ecp5"
  cp rtl/eth/*.sv "$work/rtl/eth/"
  cp rtl/lib/*.sv "$work/rtl/lib/"
  cp tb/unit/eth/run.sh tb/unit/eth/eth_test.py tb/unit/eth/tb_eth.sv tb/unit/eth/rgmii_phy_model.sv "$work/tb/unit/eth/"
  cp tb/ecp5/IDDRX1F.v tb/ecp5/ODDRX1F.v "$work/tb/ecp5/"
  grep -qF -- "$from" "$work/$file" || { echo "plant: '$from' not in $file"; missed=1; return; }
  python3 - "$work/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
PY
  if (cd "$work" && tb/unit/eth/run.sh build/eth/unit >"$work.$count.log" 2>&1); then
    echo "MISSED: $file: '$from' -> '$to'"
    missed=1
  elif ! grep -q -- "$message" "$work.$count.log" "$work/build/eth/unit/sim.log"; then
    echo "MISSED: $file: failed without '$message'"
    missed=1
  else
    echo "caught: $file: '$from' -> '$to' ($(cat "$work.$count.log" "$work/build/eth/unit/sim.log" | grep -m1 -- "$message" | sed 's/^ *//' | cut -c1-100))"
  fi
}

# buffer writes that meet a read the sender uses
plant rtl/eth/eth_rx_proc.sv "assign reply_we          = writer_write || copy_write;" \
  "assign reply_we          = writer_write || copy_write || reply_ready;" "reply buffer word"
plant rtl/eth/eth_tx_dgram.sv "writer_index} : {write_slot, payload_index};" \
  "writer_index} : {read_slot, read_index};" "datagram slot word"

# answer kind taken before the pseudo header sum has settled
plant rtl/eth/eth_rx_proc.sv "pseudo_ok   <= pseudo_sum == 16'hFFFF;" "pseudo_ok   <= 1'b1;" "answer kind not settled"

[ -n "${ONLY:-}" ] || echo "$count faults planted"
exit $missed
