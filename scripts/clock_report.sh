#!/usr/bin/env bash
# ============================================================================
# clock_report.sh : clock report at the slow, typical and fast corners, both modes
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Layout: first argument, else CLOCK_DB, else the routed stage
db=${1:-${CLOCK_DB:-build/route/route.odb}}
out=${CLOCK_OUT:-build/clock_report}
threads=${THREADS:-2}
mkdir -p "$out"

# Layout tool: that of the flow, or CLOCK_TOOL (openroad, which needs a DEF)
if [ -n "${CLOCK_TOOL:-}" ]; then
  run=("$CLOCK_TOOL" -threads "$threads" -no_splash -exit)
else
  run=(tools/pnr.sh)
fi

if [ ! -f "$db" ]; then
  echo "clock_report: no layout $db"
  exit 1
fi

passed=0
failed=0
for mode in func scan_shift; do
  for corner in SS TT FF; do
    # ASAP7 sign-off holds register clock pins to 60 ps of slew at TT.
    pin_limit=
    if [ "$corner" = TT ]; then
      pin_limit=${CLOCK_PIN_SLEW_LIMIT_TT:-60}
    fi
    log="$out/${mode}_${corner}.log"
    spef_variable="CLOCK_SPEF_${corner}"
    pins="$out/${mode}_${corner}_pins.txt"
    rm -f "$pins"
    if CLOCK_DB="$db" CLOCK_CORNER="$corner" CLOCK_SDC="constraints/$mode.sdc" \
       CLOCK_SPEF="${!spef_variable:-}" CLOCK_PIN_REPORT="$pins" CLOCK_PIN_SLEW_LIMIT="$pin_limit" \
       THREADS=$threads "${run[@]}" scripts/clock_report.tcl > "$log" 2>&1 &&
       grep -q "^clock report: pass" "$log"; then
      result=pass
      passed=$((passed + 1))
    else
      result=FAIL
      failed=$((failed + 1))
    fi
    echo "== $mode $corner: $result ($log)"
    sed -n '/^clock report: corner/,$p' "$log"
  done
done

echo "clock_report: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
