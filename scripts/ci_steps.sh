#!/usr/bin/env bash
# ===========================================================================
# ci_steps.sh -- run make targets in turn and count them
# ===========================================================================

set -u

passed=0
failed=0
summary=()

for step in "$@"; do
  echo "=== $step"
  start=$SECONDS
  if make --no-print-directory "$step"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  seconds=$((SECONDS - start))
  echo "=== $step: $result in $seconds s"
  summary+=("$(printf '%-20s %-5s %5d s' "$step" "$result" "$seconds")")
done

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
