#!/usr/bin/env bash
# usage: flow/release.sh BUILD_DIR PART...
# runs each make target of the release, longest first, a few side by side, and keeps going past a
# failed part so that every part is reported
set -uo pipefail
cd "$(dirname "$0")/.."

dir=$1
shift
parts=("$@")
jobs=${RELEASE_JOBS:-4}

# the release record names a commit, so its tree must be the one that runs, into an empty build folder
commit=$(git rev-parse --short HEAD) || exit 1
changed=$(git status --porcelain --untracked-files=all) || exit 1
if [ -n "$changed" ]; then
  echo "release refused: the checkout at $commit has modified or untracked files"
  echo "$changed" | head -20
  exit 1
fi
if [ -n "$(ls -A build/ 2>/dev/null)" ]; then
  echo "release refused: the build folder is not empty"
  exit 1
fi

mkdir -p "$dir"
summary=$dir/parts.txt
: > "$summary"
echo "commit $commit, clean checkout, empty build folder" | tee "$dir/commit.txt"

run_part() {
  local part=$1 start=$SECONDS status
  make --no-print-directory "$part" > "$dir/$part.log" 2>&1
  status=$?
  echo "$part $status $((SECONDS - start))" >> "$summary"
}

start=$SECONDS
for part in "${parts[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  echo "start $part at $((SECONDS - start)) s"
  run_part "$part" &
done
wait

# parts that need the outputs of others
for part in ${RELEASE_FINAL:-}; do
  echo "start $part at $((SECONDS - start)) s"
  run_part "$part"
  parts+=("$part")
done

failed=0
printf '%-16s %-6s %8s\n' part result seconds
for part in "${parts[@]}"; do
  line=$(grep "^$part " "$summary") || { printf '%-16s %-6s\n' "$part" "none"; failed=1; continue; }
  read -r _ status seconds <<< "$line"
  result=pass
  [ "$status" -eq 0 ] || { result=FAIL; failed=1; }
  printf '%-16s %-6s %8s\n' "$part" "$result" "$seconds"
done
echo "release at $commit: $((SECONDS - start)) s, $([ $failed -eq 0 ] && echo 'every part passed' || echo 'failed')"
exit $failed
