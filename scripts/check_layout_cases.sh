#!/bin/sh
# ============================================================================
# check_layout_cases.sh : each bad layout log must fail the layout check
# ============================================================================

# A case without a route log is a B0 round; its options file names the
# design and period that the check is run with.
passed=0
failed=0
for case in tests/cases/layout_*/; do
  expect=$(cat "$case/expect")
  options=
  if [ -f "$case/route.log" ]; then
    options="--route-log $case/route.log"
  fi
  if [ -f "$case/options" ]; then
    options="$options $(cat "$case/options")"
  fi
  output=$(python3 scripts/layout_check.py $options --eco-log "$case/eco.log" --pending "$case/pending" 2>&1)
  status=$?
  if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q -- "$expect"; then
    echo "ok   $case: $expect"
    passed=$((passed + 1))
  else
    echo "FAIL $case: expected '$expect', exit $status"
    printf '%s\n' "$output" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
