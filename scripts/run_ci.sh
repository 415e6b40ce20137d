#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with the
# count of steps that passed and failed. Steps joined by "+" run side by
# side, each with its own log.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

for group in "$@"; do
  start=$(date +%s)
  IFS=+ read -r -a steps <<< "$group"
  echo "=== ${steps[*]}"
  pids=()
  for step in "${steps[@]}"; do
    make --no-print-directory "$step" > "build/ci/$step.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!steps[@]}"; do
    step=${steps[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
      result=PASS
    else
      failed=$((failed + 1))
      failures="$failures $step"
      result=FAIL
    fi
    tail -15 "build/ci/$step.log"
    echo "=== $step: $result in $(( $(date +%s) - start )) s"
  done
done

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
