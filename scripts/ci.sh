#!/usr/bin/env bash
# ============================================================================
# ci.sh : runs make steps in order and tabulates their results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Arguments: the summary file, then steps as NAME or NAME:NEEDED
summary=$1
shift

declare -A result
failed=0
printf '%-16s %-8s %8s\n' step result seconds > "$summary"

for entry in "$@"; do
  step=${entry%%:*}
  needs=
  if [ "$entry" != "$step" ]; then
    needs=${entry#*:}
  fi

  # A step whose input failed is not run, and counts as failed.
  if [ -n "$needs" ] && [ "${result[$needs]:-}" != pass ]; then
    result[$step]=skipped
    failed=1
    printf '%-16s %-8s %8s\n' "$step" skipped - | tee -a "$summary"
    continue
  fi

  echo "==== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    result[$step]=pass
  else
    result[$step]=FAIL
    failed=1
  fi
  seconds=$(( $(date +%s) - start ))
  printf '%-16s %-8s %8d\n' "$step" "${result[$step]}" "$seconds" | tee -a "$summary"
done

echo
cat "$summary"
exit $failed
