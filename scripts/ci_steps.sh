#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with a count.
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci

for step in "$@"; do
  log="build/ci/${step//[^a-zA-Z0-9_-]/_}.log"
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "ci: $status $step ($(( $(date +%s) - start )) s, $log)"
  if [ "$status" = FAIL ]; then
    tail -n 30 "$log" | sed 's/^/    /'
  fi
done

for step in "${failures[@]}"; do
  echo "ci: failed step $step"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
