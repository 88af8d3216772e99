#!/bin/sh
# ============================================================================
# check_layout_cases.sh : each bad layout log must fail the layout check
# ============================================================================

passed=0
failed=0
for case in tests/cases/layout_*/; do
  expect=$(cat "$case/expect")
  output=$(python3 scripts/layout_check.py --route-log "$case/route.log" --eco-log "$case/eco.log" --pending "$case/pending" 2>&1)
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
