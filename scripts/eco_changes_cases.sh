#!/usr/bin/env bash
# ============================================================================
# eco_changes_cases.sh : the round-change check on spoiled copies of a round
# ============================================================================
# Usage: eco_changes_cases.sh START.def END.def WORK_DIR
# The check must pass on the round as built and fail on each case under
# tests/cases/eco_changes, each a sed script applied to the round's end.
set -uo pipefail
cd "$(dirname "$0")/.."
start=$1
end=$2
work=$3
mkdir -p "$work"
failed=0

if python3 scripts/eco_changes.py "$start" "$end" > "$work/clean.txt"; then
  echo "eco-changes-cases: the round as built passes"
else
  cat "$work/clean.txt"
  echo "eco-changes-cases: FAIL, the round as built does not pass"
  failed=1
fi

count=0
for case in tests/cases/eco_changes/*.sed; do
  name=$(basename "$case" .sed)
  sed -f "$case" "$end" > "$work/$name.def"
  if cmp -s "$end" "$work/$name.def"; then
    echo "eco-changes-cases: FAIL, $name changes nothing in $end"
    failed=1
    continue
  fi
  python3 scripts/eco_changes.py "$start" "$work/$name.def" > "$work/$name.txt"
  status=$?
  grep -E "^  |macros changed|eco_changes: " "$work/$name.txt" | sed "s/^/  $name: /"
  if [ "$status" -eq 1 ]; then
    echo "eco-changes-cases: $name fails the check, as it must"
  else
    echo "eco-changes-cases: FAIL, $name gives exit $status, not 1"
    failed=1
  fi

  # A changed macro must also fail the comparison of the final layouts
  case $name in
    *macro*)
      python3 scripts/eco_changes.py --macros-only "$start" "$work/$name.def" > "$work/$name.macros.txt"
      status=$?
      grep -E "macros changed|eco_changes: " "$work/$name.macros.txt" | sed "s/^/  $name, macros only: /"
      if [ "$status" -eq 1 ]; then
        echo "eco-changes-cases: $name fails the macros-only check, as it must"
      else
        echo "eco-changes-cases: FAIL, $name gives exit $status in the macros-only check, not 1"
        failed=1
      fi
      ;;
  esac
  rm -f "$work/$name.def"
  count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
  echo "eco-changes-cases: FAIL, no cases"
  failed=1
fi
[ "$failed" -eq 0 ] && echo "eco-changes-cases: PASS" || echo "eco-changes-cases: FAIL"
exit "$failed"
