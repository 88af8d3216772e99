#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset check of the top-level controls
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# XCHECK_PLUSARGS=+skip_reset=noc (or core) must make this fail.
build=${XCHECK_DIR:-build/xcheck}
threads=${THREADS:-2}
seed=${SEED:-1}
plusargs=${XCHECK_PLUSARGS:-}
mkdir -p "$build"

# Sources
{
  echo rtl/vmw_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/vmw_pkg.sv$'
  ls tb/models/*.sv
  echo tb/xcheck_tb.sv
} > "$build/xcheck.f"

log="$build/xcheck.log"
THREADS=$threads tools/sim.sh --files "$build/xcheck.f" --top xcheck_tb --seed "$seed" $plusargs > "$log" 2>&1
status=$?
grep -E "xcheck_tb|rror" "$log" | head -40

if [ "$status" -eq 0 ] && grep -q "^xcheck_tb: PASS" "$log"; then
  echo "xcheck: 1 passed, 0 failed"
  exit 0
fi
echo "xcheck: 0 passed, 1 failed (exit $status, see $log)"
exit 1
