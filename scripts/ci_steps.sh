#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh: run each CI step and count the results
# ===========================================================================
set -u
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

for step in "$@"; do
  echo "=== ${step}"
  if make --no-print-directory "${step}" > "build/ci/${step}.log" 2>&1; then
    echo "PASS ${step}"
    passed=$((passed + 1))
  else
    echo "FAIL ${step} (last lines of build/ci/${step}.log follow)"
    tail -n 25 "build/ci/${step}.log"
    failed=$((failed + 1))
    failed_steps+=("${step}")
  fi
done

echo "failed steps: ${failed_steps[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
