#!/bin/sh
# ============================================================================
# check_cases.sh : each bad floorplan case must fail its own check
# ============================================================================

database=$1
passed=0
failed=0
for case in tests/cases/*.tcl; do
  expect=$(sed -n 's/^# expect: //p' "$case")
  output=$(CHECK_DB=$database CHECK_CASE=$case ${PNR_RUN:-tools/pnr.sh} scripts/check_floorplan.tcl 2>&1)
  status=$?
  if [ $status -ne 0 ] && printf '%s\n' "$output" | grep -q -- "$expect"; then
    echo "ok   $case: $expect"
    passed=$((passed + 1))
  else
    echo "FAIL $case: expected '$expect', exit $status"
    printf '%s\n' "$output" | grep -E "PASS|FAIL|Error" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
