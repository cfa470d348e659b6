#!/usr/bin/env bash
# Runs make targets in parallel lanes and prints one line per target and a closing count.
# Usage: run_steps.sh LOGDIR "lane 1 targets" "lane 2 targets" ...
# Targets in one lane run in order. One whose predecessor failed is counted as failed, not skipped, unless the lane
# starts with the word "independent:".
set -u
logdir=$1
shift
mkdir -p "$logdir"
rm -f "$logdir"/*.result "$logdir"/*.log

run_lane() {
  local lane=$1
  local broken=""
  local position=0
  local chained=1
  for target in $2; do
    if [[ $target == independent: ]]; then
      chained=0
      continue
    fi
    position=$((position + 1))
    local key="$lane.$position.$target"
    local start=$SECONDS
    if [[ -n $broken ]]; then
      echo "not run: $broken failed before it" > "$logdir/$key.log"
      echo "FAIL $target (after $broken)" > "$logdir/$key.result"
      continue
    fi
    if make --no-print-directory "$target" > "$logdir/$key.log" 2>&1; then
      echo "PASS $target $((SECONDS - start)) s" > "$logdir/$key.result"
    else
      echo "FAIL $target $((SECONDS - start)) s" > "$logdir/$key.result"
      if ((chained)); then
        broken=$target
      fi
    fi
  done
}

lane=0
for targets in "$@"; do
  lane=$((lane + 1))
  run_lane "$lane" "$targets" &
done
wait

passed=0
failed=0
lane=0
for targets in "$@"; do
  lane=$((lane + 1))
  position=0
  for target in $targets; do
    if [[ $target == independent: ]]; then
      continue
    fi
    position=$((position + 1))
    key="$lane.$position.$target"
    result=$(cat "$logdir/$key.result" 2>/dev/null || echo "FAIL $target (no result)")
    echo "$result"
    if [[ $result != PASS* ]]; then
      failed=$((failed + 1))
      echo "---- last lines of $logdir/$key.log"
      tail -n 25 "$logdir/$key.log" 2>/dev/null
    else
      passed=$((passed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
