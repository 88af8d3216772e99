#!/bin/sh
# ============================================================================
# check_cases.sh : each bad layout case must fail its own check
# ============================================================================

# Arguments: the database, then a check script and its cases; by default
# every case under tests/cases against the floorplan check.
database=$1
check=${2:-scripts/check_floorplan.tcl}
if [ $# -gt 2 ]; then
  shift 2
  cases="$*"
else
  cases=$(ls tests/cases/*.tcl)
fi

passed=0
failed=0
for case in $cases; do
  expect=$(sed -n 's/^# expect: //p' "$case")
  output=$(CHECK_DB=$database CHECK_CASE=$case ${PNR_RUN:-tools/pnr.sh} $check 2>&1)
  status=$?
  if [ -n "$expect" ] && [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q -- "$expect"; then
    echo "ok   $case: $expect"
    passed=$((passed + 1))
  else
    echo "FAIL $case: expected '$expect', exit $status"
    printf '%s\n' "$output" | grep -E "PASS|FAIL|Error" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
