#!/bin/sh
# ============================================================================
# formal_cases.sh : the range proof must fail on each bad range check
# ============================================================================
#
# scripts/formal_cases.sh OUT_DIR
#   Each file under tests/cases/range_check replaces rtl/vmw_range.sv in a
#   copy of formal/; both proof tasks (k-induction on smtbmc z3, abc pdr) must
#   then end in FAIL. A PASS, an error or a time-out fails this script.

out=$1
sby=${SBY:-sby}
passed=0
failed=0
rm -rf "$out"
for case in tests/cases/range_check/*.sv; do
  name=$(basename "$case" .sv)
  dir=$out/$name
  mkdir -p "$dir/formal" "$dir/rtl"
  cp formal/range_check.sby formal/range_check.sv "$dir/formal/"
  cp "$case" "$dir/rtl/vmw_range.sv"
  for task in prove pdr; do
    (cd "$dir/formal" && timeout 1200 $sby -f --prefix "$dir/run" range_check.sby $task > "$dir/$task.log" 2>&1)
    status=$(cut -d' ' -f1 "$dir/run_$task/status" 2>/dev/null)
    if [ "$status" = FAIL ]; then
      echo "ok   $name, $task: proof fails"
      passed=$((passed + 1))
    else
      echo "FAIL $name, $task: expected FAIL, got '${status:-no status}'"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
