# Sourced by tb/top/run.sh and tb/gate/run.sh, so both give a case's summary in the same form.
# case_summary NAME LOG prints the log's first 20 ERROR lines and its RESULT lines, and a FAIL
# line when the log has no result line for NAME. No grep here may end a caller that runs under
# set -e and pipefail when the log lacks the line it looks for, or when the log is missing.
case_summary() {
  local name=$1 log=$2
  grep -E '^ERROR' "$log" 2>/dev/null | head -20 || true
  grep -E '^RESULT' "$log" 2>/dev/null || true
  grep -q "^RESULT $name " "$log" 2>/dev/null || echo "RESULT $name FAIL (no result line, crash or time-out)"
}
