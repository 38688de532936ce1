#!/bin/bash
# runs each step of the landing test, goes on after a failure, and ends with the count
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
for step in "$@"; do
  echo "=== $step"
  start=$SECONDS
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "=== $step: $((SECONDS - start)) s"
done
for step in "${failures[@]}"; do
  echo "failed: $step"
done
echo "$passed passed, $failed failed"
((failed == 0))
